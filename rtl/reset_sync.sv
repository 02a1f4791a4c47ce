// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer and synchronous reset pipe
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst
);

  logic [1:0] release_stage;
  logic       reset_pipe1;
  logic       reset_pipe2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n_sync = test_mode ? rst_n_pin : release_stage[1];

  // Two plain flops make assertion synchronous as well, so logic flops need no asynchronous reset
  always_ff @(posedge clk) begin
    reset_pipe1 <= ~rst_n_sync;
    reset_pipe2 <= reset_pipe1;
  end

  assign rst = reset_pipe2;

endmodule
