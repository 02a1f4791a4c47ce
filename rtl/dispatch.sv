// ----------------------------------------------------------------------------
// dispatch.sv  Round-robin codeword dispatch to the engines
// ----------------------------------------------------------------------------

module dispatch #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,

  // Buffer read
  output logic               read_enable,
  input  logic               read_issue,
  input  logic               read_valid,
  input  logic [120:0]       read_word,

  // Configuration in use
  input  logic [3:0]         config_scale,
  input  logic [4:0]         config_sat,
  input  logic [4:0]         config_list_size,

  // Engine starts
  input  logic [ENGINES-1:0] engine_ready,
  output logic [ENGINES-1:0] start,
  output logic [119:0]       start_llr,
  output logic               start_sof,
  output logic [3:0]         start_scale,
  output logic [4:0]         start_sat,
  output logic [4:0]         start_list_size,
  output logic               idle
);

  localparam int SPACING = 32;

  logic [ENGINES-1:0] next_engine;
  logic [ENGINES-1:0] issue_target;
  logic [ENGINES-1:0] cooled;
  logic [4:0]         cooldown [ENGINES];

  // An engine takes a start 32 cycles after its previous one; the read is issued two cycles ahead of the start
  assign read_enable = |(next_engine & cooled);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_engine <= ENGINES'(1);
    end else if (read_issue) begin
      next_engine <= {next_engine[ENGINES-2:0], next_engine[ENGINES-1]};
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_cooldown
    always_ff @(posedge clk) begin
      if (rst || restart) begin
        cooldown[e] <= '0;
        cooled[e]   <= 1'b1;
      end else if (read_issue && next_engine[e]) begin
        cooldown[e] <= 5'(SPACING - 1);
        cooled[e]   <= 1'b0;
      end else if (!cooled[e]) begin
        cooldown[e] <= cooldown[e] - 5'd1;
        cooled[e]   <= (cooldown[e] == 5'd1);
      end
    end
  end

  // Start pipeline, aligned with the buffer's read data capture
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      issue_target <= '0;
      start        <= '0;
    end else begin
      issue_target <= read_issue ? next_engine : '0;
      start        <= issue_target;
    end
  end

  // Configuration sampled at dispatch
  always_ff @(posedge clk) begin
    if (|issue_target) begin
      start_scale     <= config_scale;
      start_sat       <= config_sat;
      start_list_size <= config_list_size;
    end
  end

  assign start_llr = read_word[119:0];
  assign start_sof = read_word[120];
  assign idle      = ~(|issue_target) & ~(|start);

  // Start only into an engine that can take it
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((start & ~engine_ready) == '0)
        else $error("dispatch: start to an engine that is not ready");
      assert (read_valid == (|start))
        else $error("dispatch: read data and start out of step");
    end
  end

endmodule
