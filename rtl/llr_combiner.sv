// ----------------------------------------------------------------------------
// llr_combiner.sv  Per-position metric differences, scaled and saturated
// ----------------------------------------------------------------------------
module llr_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_slot,
  input  logic [3:0]   read_index,
  input  logic [33:0]  read_word,
  input  logic [3:0]   scale,
  input  logic [4:0]   saturation,
  input  logic [4:0]   list_size,
  output logic         result_valid,
  output logic         result_sof,
  output logic         result_empty,
  output logic [143:0] result_llr
);

  logic        scaled_slot;
  logic        scaled_first;
  logic        scaled_last;
  logic        scaled_used;
  logic        scaled_sof;
  logic [23:0] scaled_pattern;
  logic [8:0]  scaled_low;
  logic [8:0]  scaled_high;
  logic [10:0] scaled_metric;

  logic [23:0] hit_zero;
  logic [23:0] hit_one;
  logic [23:0] load_zero;
  logic [23:0] load_one;
  logic [23:0] found_zero;
  logic [23:0] found_one;
  logic [10:0] minimum_zero [24];
  logic [10:0] minimum_one  [24];
  logic        list_sof;
  logic        list_empty;
  logic        combine;

  logic [10:0] difference_up   [24];
  logic [10:0] difference_down [24];
  logic        difference_valid;
  logic        difference_sof;
  logic        difference_empty;
  logic [7:0]  magnitude [24];
  logic [23:0] negative;

  // ==========================================================================
  // Scaled metric of each list entry
  // ==========================================================================

  // The metric is at most 80, so seven bits carry it and the product of a
  // 4-bit scale fits eleven bits. Scaling before the minimum keeps one
  // multiplier per engine instead of one per position.
  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_slot <= 1'b0;
    end else begin
      scaled_slot <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    scaled_first   <= read_index == 4'd0;
    scaled_last    <= read_index == 4'd15;
    scaled_used    <= read_word[32] && ({1'b0, read_index} < list_size);
    scaled_sof     <= read_word[33];
    scaled_pattern <= read_word[23:0];
    scaled_low     <= read_word[30:24] * scale[1:0];
    scaled_high    <= read_word[30:24] * scale[3:2];
  end

  assign scaled_metric = 11'(scaled_low) + {scaled_high, 2'b00};

  // ==========================================================================
  // First hit per position and bit value
  // ==========================================================================

  // The list is sorted by ascending metric, so the first used entry with a
  // given bit value holds that value's minimum.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      hit_zero[i]  = scaled_slot & scaled_used & !scaled_pattern[i];
      hit_one[i]   = scaled_slot & scaled_used &  scaled_pattern[i];
      load_zero[i] = hit_zero[i] & (scaled_first | !found_zero[i]);
      load_one[i]  = hit_one[i]  & (scaled_first | !found_one[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found_zero <= '0;
      found_one  <= '0;
      combine    <= 1'b0;
    end else begin
      if (scaled_slot) begin
        found_zero <= (scaled_first ? 24'd0 : found_zero) | hit_zero;
        found_one  <= (scaled_first ? 24'd0 : found_one)  | hit_one;
      end
      combine <= scaled_slot & scaled_last;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_slot && scaled_first) begin
      list_sof   <= scaled_sof;
      list_empty <= !scaled_used;
    end
  end

  // Minimum registers, clock-gated by their loads
  for (genvar i = 0; i < 24; i++) begin : g_position
    logic        zero_clk;
    logic        one_clk;
    logic [10:0] held_zero;
    logic [10:0] held_one;

    clock_gate u_gate_zero (
      .clk         (clk),
      .enable      (load_zero[i]),
      .test_enable (scan_en),
      .gated_clk   (zero_clk)
    );

    clock_gate u_gate_one (
      .clk         (clk),
      .enable      (load_one[i]),
      .test_enable (scan_en),
      .gated_clk   (one_clk)
    );

    always_ff @(posedge zero_clk) begin
      held_zero <= scaled_metric;
    end

    always_ff @(posedge one_clk) begin
      held_one <= scaled_metric;
    end

    assign minimum_zero[i] = held_zero;
    assign minimum_one[i]  = held_one;
  end

  // ==========================================================================
  // Difference
  // ==========================================================================

  // A position that only one bit value reaches gets magnitude 255, which any
  // saturation value clips to the saturation itself.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      difference_up[i]   = minimum_one[i]  - minimum_zero[i];
      difference_down[i] = minimum_zero[i] - minimum_one[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= combine;
    end
  end

  always_ff @(posedge clk) begin
    difference_sof   <= list_sof;
    difference_empty <= list_empty;
    for (int i = 0; i < 24; i++) begin
      if (found_zero[i] && found_one[i]) begin
        negative[i]  <= minimum_one[i] < minimum_zero[i];
        magnitude[i] <= (minimum_one[i] < minimum_zero[i]) ? difference_down[i][10:3] : difference_up[i][10:3];
      end else begin
        negative[i]  <= found_one[i];
        magnitude[i] <= (found_zero[i] || found_one[i]) ? 8'd255 : 8'd0;
      end
    end
  end

  // ==========================================================================
  // Saturation and sign
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_sof   <= difference_sof;
    result_empty <= difference_empty;
    for (int i = 0; i < 24; i++) begin
      result_llr[6*i +: 6] <= negative[i] ? -saturate(magnitude[i], saturation) : saturate(magnitude[i], saturation);
    end
  end

  function automatic logic [5:0] saturate(logic [7:0] value, logic [4:0] limit);
    return (value > 8'(limit)) ? 6'(limit) : 6'(value);
  endfunction

endmodule
