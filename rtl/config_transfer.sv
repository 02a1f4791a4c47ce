// ----------------------------------------------------------------------------
// config_transfer.sv  Ring configuration copy into the clk domain
// ----------------------------------------------------------------------------

module config_transfer (
  // Ring side
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [3:0] ring_scale,
  input  logic [4:0] ring_sat,
  input  logic [4:0] ring_list_size,

  // Clock side
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] config_scale,
  output logic [4:0] config_sat,
  output logic [4:0] config_list_size,
  output logic       config_landed
);

  localparam logic [3:0] SCALE_DEFAULT     = 4'd8;
  localparam logic [4:0] SAT_DEFAULT       = 5'd31;
  localparam logic [4:0] LIST_SIZE_DEFAULT = 5'd16;

  logic        request;
  logic [13:0] held;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        acknowledge;
  logic        arrival;

  // ==========================================================================
  // Ring side: a new transfer starts as soon as the last one is acknowledged
  // ==========================================================================

  // A reset here changes the held word on a ring_clk edge; the clk side has sampled any earlier request
  // within four clk cycles, which is less than one ring_clk period, so no sample is in progress.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      held    <= {SCALE_DEFAULT, SAT_DEFAULT, LIST_SIZE_DEFAULT};
    end else if (acknowledge_sync == request) begin
      request <= ~request;
      held    <= {ring_scale, ring_sat, ring_list_size};
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Clock side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge has no reset and follows the request, so a clk reset alone never breaks a transfer
  // in progress. The ring reset sets its value.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign arrival = request_sync ^ acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_scale     <= SCALE_DEFAULT;
      config_sat       <= SAT_DEFAULT;
      config_list_size <= LIST_SIZE_DEFAULT;
      config_landed    <= 1'b0;
    end else if (arrival) begin
      config_scale     <= held[13:10];
      config_sat       <= held[9:5];
      config_list_size <= held[4:0];
      config_landed    <= 1'b1;
    end
  end

endmodule
