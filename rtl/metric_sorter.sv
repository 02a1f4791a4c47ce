// ----------------------------------------------------------------------------
// metric_sorter.sv  Sorted 16-entry candidate list
// ----------------------------------------------------------------------------
module metric_sorter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              slot_valid,
  input  logic              slot_first,
  input  logic              candidate_valid,
  input  logic [23:0]       candidate_pattern,
  input  logic [7:0]        candidate_metric,
  output logic [15:0]       entry_valid,
  output logic [15:0][7:0]  entry_metric,
  output logic [15:0][23:0] entry_pattern
);

  logic        insert;
  logic [15:0] kept_valid;
  logic [15:0] insert_at;
  logic [15:0] entry_enable;

  // Insertion point
  // The first slot of a codeword starts from an empty list, so the previous
  // list stays readable until the cycle in which it is replaced.
  always_comb begin
    insert     = slot_valid & candidate_valid;
    kept_valid = slot_first ? 16'b0 : entry_valid;
    for (int k = 0; k < 16; k++) begin
      insert_at[k]    = !kept_valid[k] || (entry_metric[k] > candidate_metric);
      entry_enable[k] = insert & insert_at[k];
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (slot_valid) begin
      entry_valid <= insert ? {kept_valid[14:0], 1'b1} : kept_valid;
    end
  end

  // Entry data, shifted down behind the insertion point
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  metric;
    logic [23:0] pattern;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (k == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        metric  <= candidate_metric;
        pattern <= candidate_pattern;
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        metric  <= insert_at[k-1] ? entry_metric[k-1]  : candidate_metric;
        pattern <= insert_at[k-1] ? entry_pattern[k-1] : candidate_pattern;
      end
    end

    assign entry_metric[k]  = metric;
    assign entry_pattern[k] = pattern;
  end

endmodule
