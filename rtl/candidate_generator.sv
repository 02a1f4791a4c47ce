// ----------------------------------------------------------------------------
// candidate_generator.sv  Test patterns and metrics, one per cycle
// ----------------------------------------------------------------------------
module candidate_generator (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [23:0]      hard_decision,
  input  logic [4:0][23:0] lrp_select,
  input  logic [4:0][4:0]  lrp_magnitude,
  output logic             slot_valid,
  output logic             slot_first,
  output logic             slot_last,
  output logic             candidate_valid,
  output logic [23:0]      candidate_pattern,
  output logic [7:0]       candidate_metric
);

  logic        running;
  logic [4:0]  pattern_index;
  logic [23:0] hard;
  logic [23:0] flip;
  logic [4:0]  term [5];
  logic        pattern_valid;

  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [23:0] stage_pattern;
  logic [5:0]  stage_sum_low;
  logic [5:0]  stage_sum_high;

  // Pattern counter
  // Starts can be exactly 32 cycles apart, so a load may come in the cycle of
  // the previous codeword's last pattern and restarts the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      pattern_index <= '0;
    end else if (load) begin
      running       <= 1'b1;
      pattern_index <= '0;
    end else if (running) begin
      running       <= pattern_index != 5'd31;
      pattern_index <= pattern_index + 5'd1;
    end
  end

  // Own copy of the hard decision
  always_ff @(posedge clk) begin
    if (load) begin
      hard <= hard_decision;
    end
  end

  // Flipped positions and metric terms
  always_comb begin
    flip = '0;
    for (int j = 0; j < 5; j++) begin
      flip    = flip | (pattern_index[j] ? lrp_select[j] : 24'd0);
      term[j] = pattern_index[j] ? lrp_magnitude[j] : 5'd0;
    end
  end

  // Stage 1: pattern and partial sums
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    stage_first    <= pattern_index == 5'd0;
    stage_last     <= pattern_index == 5'd31;
    stage_pattern  <= hard ^ flip;
    stage_sum_low  <= 6'(term[0]) + 6'(term[1]) + 6'(term[2]);
    stage_sum_high <= 6'(term[3]) + 6'(term[4]);
  end

  // Stage 2: constraint check and metric
  constraint_checker u_checker (
    .pattern       (stage_pattern),
    .pattern_valid (pattern_valid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_first        <= stage_first;
    slot_last         <= stage_last;
    candidate_valid   <= pattern_valid;
    candidate_pattern <= stage_pattern;
    candidate_metric  <= 8'(stage_sum_low) + 8'(stage_sum_high);
  end

endmodule
