// ----------------------------------------------------------------------------
// status_counters.sv  Codeword in, out, drop and empty counters
// ----------------------------------------------------------------------------

module status_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_in,
  input  logic        count_out,
  input  logic        count_drop,
  input  logic        count_empty,
  output logic [31:0] codewords_in,
  output logic [31:0] codewords_out,
  output logic [31:0] codewords_dropped,
  output logic [31:0] codewords_empty
);

  localparam int SEGMENTS = 4;

  logic [3:0]        event_count;
  logic [3:0][31:0]  value;
  logic [3:0][3:0]   segment_full;
  logic [3:0][3:0]   segment_carry;

  assign event_count = {count_empty, count_drop, count_out, count_in};

  // Each 8-bit segment steps when every lower segment is all ones, so no carry ripples through 32 bits
  for (genvar c = 0; c < 4; c++) begin : g_counter
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      assign segment_full[c][s] = &value[c][8*s +: 8];

      if (s == 0) begin : g_first
        assign segment_carry[c][s] = event_count[c];
      end else begin : g_upper
        assign segment_carry[c][s] = event_count[c] & (&segment_full[c][s-1:0]);
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          value[c][8*s +: 8] <= '0;
        end else if (segment_carry[c][s]) begin
          value[c][8*s +: 8] <= value[c][8*s +: 8] + 8'd1;
        end
      end
    end
  end

  assign codewords_in      = value[0];
  assign codewords_out     = value[1];
  assign codewords_dropped = value[2];
  assign codewords_empty   = value[3];

endmodule
