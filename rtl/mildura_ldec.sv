// ----------------------------------------------------------------------------
// mildura_ldec.sv  Soft-output list decoder block top level
// ----------------------------------------------------------------------------

module mildura_ldec #(
  parameter int          ENGINES             = 4,
  parameter logic [6:0]  NODE_ID             = 7'd5,
  parameter logic [3:0]  IDCODE_VERSION      = 4'h1,
  parameter logic [15:0] IDCODE_PART         = 16'h4C44,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         llr_in_valid,
  input  logic         llr_in_sof,
  input  logic [119:0] llr_in_data,
  output logic         llr_out_valid,
  output logic         llr_out_sof,
  output logic         llr_out_empty,
  output logic [143:0] llr_out_data,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int MACROS = 2 + 2 * ENGINES;

  // Resets
  logic rst;
  logic ring_rst;

  // The logic uses the synchronous resets only
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_n_sync;
  logic ring_rst_n_sync;
  /* verilator lint_on UNUSEDSIGNAL */

  // Intake and buffer
  logic         write_valid;
  logic [120:0] write_word;
  logic         buffer_full;
  logic         buffer_empty;
  logic         intake_open;
  logic         read_enable;
  logic         read_issue;
  logic         read_valid;
  logic [120:0] read_word;
  logic         count_in;
  logic         count_drop;

  // Dispatch and engines
  logic [ENGINES-1:0]        engine_start;
  logic [ENGINES-1:0]        engine_ready;
  logic [ENGINES-1:0]        engine_idle;
  logic [119:0]              start_llr;
  logic                      start_sof;
  logic [3:0]                start_scale;
  logic [4:0]                start_sat;
  logic [4:0]                start_list_size;
  logic                      dispatch_idle;
  logic [ENGINES-1:0]        result_valid;
  logic [ENGINES-1:0]        result_sof;
  logic [ENGINES-1:0]        result_empty;
  logic [ENGINES-1:0][143:0] result_llr;

  // Configuration and counters
  logic [3:0]  ring_scale;
  logic [4:0]  ring_sat;
  logic [4:0]  ring_list_size;
  logic [3:0]  config_scale;
  logic [4:0]  config_sat;
  logic [4:0]  config_list_size;
  logic        config_landed;
  logic [31:0] codewords_in;
  logic [31:0] codewords_out;
  logic [31:0] codewords_dropped;
  logic [31:0] codewords_empty;
  logic [31:0] snapshot_in;
  logic [31:0] snapshot_out;
  logic [31:0] snapshot_dropped;
  logic [31:0] snapshot_empty;

  // BIST
  logic               bist_start;
  logic [MACROS-1:0]  bist_mask;
  logic               bist_busy;
  logic               bist_done;
  logic [MACROS-1:0]  bist_fail_report;
  logic [MACROS-1:0]  macro_fail;
  logic               bist_restart;
  logic               bist_drained;
  logic               bist_sel;
  logic               bist_clear;
  logic [ENGINES+1:0] bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_wdata;
  logic               bist_check;
  logic               bist_expect;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync),
    .rst        (rst)
  );

  reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync),
    .rst        (ring_rst)
  );

  // ==========================================================================
  // Intake and buffer
  // ==========================================================================

  assign intake_open = config_landed & ~bist_busy;

  intake u_intake (
    .clk          (clk),
    .rst          (rst),
    .llr_in_valid (llr_in_valid),
    .llr_in_sof   (llr_in_sof),
    .llr_in_data  (llr_in_data),
    .intake_open  (intake_open),
    .buffer_full  (buffer_full),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .accepted     (count_in),
    .dropped      (count_drop)
  );

  codeword_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .restart     (bist_restart),
    .write_valid (write_valid),
    .write_word  (write_word),
    .full        (buffer_full),
    .read_enable (read_enable),
    .read_issue  (read_issue),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .empty       (buffer_empty),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce[1:0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[1:0])
  );

  // ==========================================================================
  // Dispatch and engines
  // ==========================================================================

  dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk              (clk),
    .rst              (rst),
    .restart          (bist_restart),
    .read_enable      (read_enable),
    .read_issue       (read_issue),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .config_scale     (config_scale),
    .config_sat       (config_sat),
    .config_list_size (config_list_size),
    .engine_ready     (engine_ready),
    .start            (engine_start),
    .start_llr        (start_llr),
    .start_sof        (start_sof),
    .start_scale      (start_scale),
    .start_sat        (start_sat),
    .start_list_size  (start_list_size),
    .idle             (dispatch_idle)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    engine #(
      .INDEX (e)
    ) u_engine (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .start           (engine_start[e]),
      .start_llr       (start_llr),
      .start_sof       (start_sof),
      .start_scale     (start_scale),
      .start_sat       (start_sat),
      .start_list_size (start_list_size),
      .ready           (engine_ready[e]),
      .idle            (engine_idle[e]),
      .result_valid    (result_valid[e]),
      .result_sof      (result_sof[e]),
      .result_empty    (result_empty[e]),
      .result_llr      (result_llr[e]),
      .bist_sel        (bist_sel),
      .bist_clear      (bist_clear),
      .bist_ce         (bist_ce[2+e]),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_wdata      (bist_wdata),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_fail       (macro_fail[2+2*e +: 2])
    );
  end

  output_merge #(
    .ENGINES (ENGINES)
  ) u_merge (
    .clk          (clk),
    .rst          (rst),
    .result_valid (result_valid),
    .result_sof   (result_sof),
    .result_empty (result_empty),
    .result_llr   (result_llr),
    .out_valid    (llr_out_valid),
    .out_sof      (llr_out_sof),
    .out_empty    (llr_out_empty),
    .out_data     (llr_out_data)
  );

  // ==========================================================================
  // Counters, ring node and crossings
  // ==========================================================================

  status_counters u_counters (
    .clk               (clk),
    .rst               (rst),
    .count_in          (count_in),
    .count_out         (llr_out_valid),
    .count_drop        (count_drop),
    .count_empty       (llr_out_valid & llr_out_empty),
    .codewords_in      (codewords_in),
    .codewords_out     (codewords_out),
    .codewords_dropped (codewords_dropped),
    .codewords_empty   (codewords_empty)
  );

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scale            (ring_scale),
    .sat              (ring_sat),
    .list_size        (ring_list_size),
    .snapshot_in      (snapshot_in),
    .snapshot_out     (snapshot_out),
    .snapshot_dropped (snapshot_dropped),
    .snapshot_empty   (snapshot_empty)
  );

  config_transfer u_config (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_scale       (ring_scale),
    .ring_sat         (ring_sat),
    .ring_list_size   (ring_list_size),
    .clk              (clk),
    .rst              (rst),
    .config_scale     (config_scale),
    .config_sat       (config_sat),
    .config_list_size (config_list_size),
    .config_landed    (config_landed)
  );

  counter_snapshot u_snapshot (
    .clk               (clk),
    .codewords_in      (codewords_in),
    .codewords_out     (codewords_out),
    .codewords_dropped (codewords_dropped),
    .codewords_empty   (codewords_empty),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .snapshot_in       (snapshot_in),
    .snapshot_out      (snapshot_out),
    .snapshot_dropped  (snapshot_dropped),
    .snapshot_empty    (snapshot_empty)
  );

  // ==========================================================================
  // Test access and BIST
  // ==========================================================================

  tap_controller #(
    .MACROS              (MACROS),
    .IDCODE_VERSION      (IDCODE_VERSION),
    .IDCODE_PART         (IDCODE_PART),
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .bist_start (bist_start),
    .bist_mask  (bist_mask),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail_report)
  );

  assign bist_drained = buffer_empty & dispatch_idle & (&engine_idle) & ~llr_out_valid;

  bist_sequencer #(
    .ENGINES (ENGINES)
  ) u_bist (
    .clk         (clk),
    .rst         (rst),
    .start_level (bist_start),
    .start_mask  (bist_mask),
    .drained     (bist_drained),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail_report (bist_fail_report),
    .restart     (bist_restart),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .macro_fail  (macro_fail)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
