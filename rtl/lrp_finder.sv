// ----------------------------------------------------------------------------
// lrp_finder.sv  Five least reliable positions of a codeword
// ----------------------------------------------------------------------------
module lrp_finder (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [119:0]     llr,
  output logic [23:0]      hard_decision,
  output logic [4:0][23:0] lrp_select,
  output logic [4:0][4:0]  lrp_magnitude
);

  logic [119:0] magnitude_next;
  logic [119:0] magnitude;
  logic [23:0]  bit4;
  logic [23:0]  bit3;
  logic [23:0]  bit2;
  logic [23:0]  bit1;
  logic [23:0]  bit0;
  logic [23:0]  alive;
  logic [9:0]   phase;
  logic         upper_phase;
  logic         lower_phase;

  logic [23:0]  upper_zero;
  logic         upper_any;
  logic [23:0]  upper_set;
  logic [23:0]  upper_group [4];
  logic [23:0]  upper_result;
  logic [2:0]   upper_value;
  logic [23:0]  survivor;
  logic [2:0]   survivor_value;

  logic [23:0]  lower_group [4];
  logic [23:0]  lower_first [4];
  logic [1:0]   lower_value;
  logic [23:0]  winner;

  // ==========================================================================
  // Magnitude and hard decision
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      magnitude_next[5*i +: 5] = llr[5*i+4] ? 5'(-llr[5*i +: 5]) : llr[5*i +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      magnitude <= magnitude_next;
      for (int i = 0; i < 24; i++) begin
        hard_decision[i] <= llr[5*i+4];
      end
    end
  end

  // Bit planes of the magnitudes
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      bit4[i] = magnitude[5*i+4];
      bit3[i] = magnitude[5*i+3];
      bit2[i] = magnitude[5*i+2];
      bit1[i] = magnitude[5*i+1];
      bit0[i] = magnitude[5*i];
    end
  end

  // ==========================================================================
  // Search sequence
  // ==========================================================================

  // Each position takes two cycles. The upper cycle keeps the remaining
  // positions with the smallest magnitude bits 4 to 2, and the lower cycle
  // narrows them on bits 1 and 0 and takes the lowest index.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= load ? 10'd1 : {phase[8:0], 1'b0};
    end
  end

  always_comb begin
    upper_phase = phase[0] | phase[2] | phase[4] | phase[6] | phase[8];
    lower_phase = phase[1] | phase[3] | phase[5] | phase[7] | phase[9];
  end

  // Upper cycle: bit 4, then bits 3 and 2 together
  always_comb begin
    upper_zero     = alive & ~bit4;
    upper_any      = |upper_zero;
    upper_set      = upper_any ? upper_zero : alive;
    upper_group[0] = upper_set & ~bit3 & ~bit2;
    upper_group[1] = upper_set & ~bit3 &  bit2;
    upper_group[2] = upper_set &  bit3 & ~bit2;
    upper_group[3] = upper_set &  bit3 &  bit2;

    if (|upper_group[0]) begin
      upper_result = upper_group[0];
      upper_value  = {!upper_any, 2'd0};
    end else if (|upper_group[1]) begin
      upper_result = upper_group[1];
      upper_value  = {!upper_any, 2'd1};
    end else if (|upper_group[2]) begin
      upper_result = upper_group[2];
      upper_value  = {!upper_any, 2'd2};
    end else begin
      upper_result = upper_group[3];
      upper_value  = {!upper_any, 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (upper_phase) begin
      survivor       <= upper_result;
      survivor_value <= upper_value;
    end
  end

  // Lower cycle: bits 1 and 0, then the lowest index
  // The lowest index is taken in each group before the group is chosen, so
  // the index search runs beside the group test instead of after it.
  always_comb begin
    lower_group[0] = survivor & ~bit1 & ~bit0;
    lower_group[1] = survivor & ~bit1 &  bit0;
    lower_group[2] = survivor &  bit1 & ~bit0;
    lower_group[3] = survivor &  bit1 &  bit0;
    for (int g = 0; g < 4; g++) begin
      lower_first[g] = lower_group[g] & ~(lower_group[g] - 24'd1);
    end

    if (|lower_group[0]) begin
      winner      = lower_first[0];
      lower_value = 2'd0;
    end else if (|lower_group[1]) begin
      winner      = lower_first[1];
      lower_value = 2'd1;
    end else if (|lower_group[2]) begin
      winner      = lower_first[2];
      lower_value = 2'd2;
    end else begin
      winner      = lower_first[3];
      lower_value = 2'd3;
    end
  end

  // ==========================================================================
  // Remaining positions and results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      alive <= '1;
    end else if (lower_phase) begin
      alive <= alive & ~winner;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      if (phase[2*j+1]) begin
        lrp_select[j]    <= winner;
        lrp_magnitude[j] <= {survivor_value, lower_value};
      end
    end
  end

endmodule
