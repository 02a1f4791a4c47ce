// ----------------------------------------------------------------------------
// engine.sv  List decode engine with fixed schedule
// ----------------------------------------------------------------------------
module engine #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [119:0] start_llr,
  input  logic         start_sof,
  input  logic [3:0]   start_scale,
  input  logic [4:0]   start_sat,
  input  logic [4:0]   start_list_size,
  output logic         ready,
  output logic         idle,
  output logic         result_valid,
  output logic         result_sof,
  output logic         result_empty,
  output logic [143:0] result_llr,
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  logic [1:0]        start_delay;
  logic [4:0]        dispatch_count;
  logic [4:0]        start_countdown;
  logic [1:0]        in_flight;

  logic              front_sof;
  logic              front_bank;
  logic [3:0]        front_row;
  logic [13:0]       front_tag;
  logic              middle_sof;
  logic              middle_bank;
  logic [3:0]        middle_row;
  logic [13:0]       middle_tag;

  logic [23:0]       hard_decision;
  logic [4:0][23:0]  lrp_select;
  logic [4:0][4:0]   lrp_magnitude;

  logic              slot_valid;
  logic              slot_first;
  logic              slot_last;
  logic              candidate_valid;
  logic [23:0]       candidate_pattern;
  logic [7:0]        candidate_metric;

  logic [15:0]       entry_valid;
  logic [15:0][7:0]  entry_metric;
  logic [15:0][23:0] entry_pattern;

  logic              read_slot;
  logic [3:0]        read_index;
  logic [33:0]       read_word;
  logic [13:0]       read_tag;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // Configuration, held from the start pulse
  // The list bank toggle is bit 0 of the dispatch count, and the list row is
  // the rest, so the toggle flips on every start.
  always_ff @(posedge clk) begin
    if (start) begin
      front_sof  <= start_sof;
      front_bank <= dispatch_count[0];
      front_row  <= dispatch_count[4:1];
      front_tag  <= {start_scale, start_sat, start_list_size};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_count  <= '0;
      start_countdown <= '0;
      start_delay     <= '0;
    end else begin
      start_delay <= {start_delay[0], start};
      if (start) begin
        dispatch_count  <= dispatch_count + 5'd1;
        start_countdown <= 5'd31;
      end else if (start_countdown != 5'd0) begin
        start_countdown <= start_countdown - 5'd1;
      end
    end
  end

  assign ready = start_countdown == 5'd0;

  // Second copy of the configuration
  // The front copy is replaced by the next start, so the codeword's settings
  // move here 16 cycles after its start and stay until the list is written.
  always_ff @(posedge clk) begin
    if (start_countdown == 5'd16) begin
      middle_sof  <= front_sof;
      middle_bank <= front_bank;
      middle_row  <= front_row;
      middle_tag  <= front_tag;
    end
  end

  // Codewords in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else if (start && !result_valid) begin
      in_flight <= in_flight + 2'd1;
    end else if (!start && result_valid) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  assign idle = in_flight == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (ready)
        else $error("engine %0d started less than 32 cycles after its last start", INDEX);
    end
  end

  // ==========================================================================
  // Candidate search
  // ==========================================================================

  lrp_finder u_lrp_finder (
    .clk           (clk),
    .rst           (rst),
    .load          (start),
    .llr           (start_llr),
    .hard_decision (hard_decision),
    .lrp_select    (lrp_select),
    .lrp_magnitude (lrp_magnitude)
  );

  candidate_generator u_candidate_generator (
    .clk               (clk),
    .rst               (rst),
    .load              (start_delay[1]),
    .hard_decision     (hard_decision),
    .lrp_select        (lrp_select),
    .lrp_magnitude     (lrp_magnitude),
    .slot_valid        (slot_valid),
    .slot_first        (slot_first),
    .slot_last         (slot_last),
    .candidate_valid   (candidate_valid),
    .candidate_pattern (candidate_pattern),
    .candidate_metric  (candidate_metric)
  );

  metric_sorter u_metric_sorter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_first        (slot_first),
    .candidate_valid   (candidate_valid),
    .candidate_pattern (candidate_pattern),
    .candidate_metric  (candidate_metric),
    .entry_valid       (entry_valid),
    .entry_metric      (entry_metric),
    .entry_pattern     (entry_pattern)
  );

  // ==========================================================================
  // List store and combiner
  // ==========================================================================

  list_store u_list_store (
    .clk           (clk),
    .rst           (rst),
    .list_ready    (slot_valid & slot_last),
    .entry_valid   (entry_valid),
    .entry_metric  (entry_metric),
    .entry_pattern (entry_pattern),
    .write_bank    (middle_bank),
    .write_row     (middle_row),
    .write_sof     (middle_sof),
    .write_tag     (middle_tag),
    .read_slot     (read_slot),
    .read_index    (read_index),
    .read_word     (read_word),
    .read_tag      (read_tag),
    .bist_sel      (bist_sel),
    .bist_clear    (bist_clear),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail)
  );

  llr_combiner u_llr_combiner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .read_word    (read_word),
    .scale        (read_tag[13:10]),
    .saturation   (read_tag[9:5]),
    .list_size    (read_tag[4:0]),
    .result_valid (result_valid),
    .result_sof   (result_sof),
    .result_empty (result_empty),
    .result_llr   (result_llr)
  );

endmodule
