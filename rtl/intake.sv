// ----------------------------------------------------------------------------
// intake.sv  LLR capture flops and codeword drop rule
// ----------------------------------------------------------------------------

module intake (
  input  logic         clk,
  input  logic         rst,

  // West-edge pins
  input  logic         llr_in_valid,
  input  logic         llr_in_sof,
  input  logic [119:0] llr_in_data,

  // Intake state
  input  logic         intake_open,
  input  logic         buffer_full,

  // Buffer write
  output logic         write_valid,
  output logic [120:0] write_word,

  // Counter events
  output logic         accepted,
  output logic         dropped
);

  logic         capture_valid;
  logic         capture_sof;
  logic [119:0] capture_data;
  logic         capture_live;
  logic         arrival;
  logic         accept;
  logic         drop;
  logic         drop_until_sof;

  // Capture flops at the pins
  // Nothing but a buffer may sit in front of these flops, so reset gating is applied after them through capture_live.
  always_ff @(posedge clk) begin
    capture_valid <= llr_in_valid;
    capture_sof   <= llr_in_sof;
    capture_data  <= llr_in_data;
  end

  always_ff @(posedge clk) begin
    capture_live <= ~rst;
  end

  // Drop rule
  assign arrival = capture_valid & capture_live;
  assign accept  = arrival & intake_open & ~buffer_full & (~drop_until_sof | capture_sof);
  assign drop    = arrival & ~accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_until_sof <= 1'b1;
    end else if (drop) begin
      drop_until_sof <= 1'b1;
    end else if (accept) begin
      drop_until_sof <= 1'b0;
    end
  end

  // Buffer write
  assign write_valid = accept;
  assign write_word  = {capture_sof, capture_data};

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      accepted <= accept;
      dropped  <= drop;
    end
  end

endmodule
