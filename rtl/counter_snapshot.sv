// ----------------------------------------------------------------------------
// counter_snapshot.sv  Status counter copy into the ring domain
// ----------------------------------------------------------------------------

module counter_snapshot (
  // Clock side
  input  logic        clk,
  input  logic [31:0] codewords_in,
  input  logic [31:0] codewords_out,
  input  logic [31:0] codewords_dropped,
  input  logic [31:0] codewords_empty,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic [31:0] snapshot_in,
  output logic [31:0] snapshot_out,
  output logic [31:0] snapshot_dropped,
  output logic [31:0] snapshot_empty
);

  logic         request;
  logic         asked;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         load;
  logic [127:0] held;

  // ==========================================================================
  // Ring side: asks for the next copy as soon as the last one is taken
  // ==========================================================================

  // The ring side owns the request, so a ring reset of at least four ring_clk cycles lets the handshake settle
  // at request = acknowledge = 0. The first request after reset takes no copy, because the held word may be old.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      asked   <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
      asked   <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_in      <= '0;
      snapshot_out     <= '0;
      snapshot_dropped <= '0;
      snapshot_empty   <= '0;
    end else if (asked && acknowledge_sync == request) begin
      snapshot_in      <= held[31:0];
      snapshot_out     <= held[63:32];
      snapshot_dropped <= held[95:64];
      snapshot_empty   <= held[127:96];
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Clock side: copies the counters on each new request
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // No reset: the acknowledge follows the request, and the held copy changes only with the acknowledge
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign load = request_sync ^ acknowledge;

  always_ff @(posedge clk) begin
    if (load) begin
      held <= {codewords_empty, codewords_dropped, codewords_out, codewords_in};
    end
  end

endmodule
