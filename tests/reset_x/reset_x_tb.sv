// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 100fs

module reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD      = 0.943;
  localparam real RING_PERIOD     = 8.0;
  localparam real TCK_PERIOD      = 40.0;
  localparam int  RST_CYCLES      = 8;
  localparam int  RING_RST_CYCLES = 8;
  localparam real TRST_LENGTH     = 10.0;
  localparam int  ACTED_EDGE      = 3;
  localparam int  IDLE_RING       = 200;
  localparam int  OUTPUT_WAIT     = 300;
  localparam real SAMPLE_DELAY    = 0.1;
  localparam int  REPORT_LIMIT    = 20;

  localparam logic [6:0]  NODE_ID       = 7'd5;
  localparam logic [7:0]  ADDR_SCALE    = 8'h00;
  localparam logic [15:0] SCALE_DEFAULT = 16'd8;
  localparam logic [31:0] IDCODE        = 32'h14C4_4001;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         tck            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         trst_n         = 1'b1;
  logic         llr_in_valid   = 1'b0;
  logic         llr_in_sof     = 1'b0;
  logic [119:0] llr_in_data    = '0;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  logic         tap_tms        = 1'b1;
  logic         tap_tdi        = 1'b0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;

  wire          llr_out_valid;
  wire          llr_out_sof;
  wire          llr_out_empty;
  wire  [143:0] llr_out_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire          tap_tdo;
  wire  [15:0]  scan_out;

  mildura_ldec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_sof     (llr_in_sof),
    .llr_in_data    (llr_in_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_sof    (llr_out_sof),
    .llr_out_empty  (llr_out_empty),
    .llr_out_data   (llr_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks, each started at its own phase so that no edges coincide
  // ==========================================================================

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #2.9;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures      = 0;
  int checks        = 0;
  int output_beats  = 0;
  int ring_beats    = 0;
  bit clk_checked   = 1'b0;
  bit ring_checked  = 1'b0;
  bit tck_checked   = 1'b0;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Unknown samples per output, with the last time seen
  localparam int OUTPUTS = 8;

  typedef enum int {
    LLR_OUT_VALID,
    LLR_OUT_SOF,
    LLR_OUT_EMPTY,
    LLR_OUT_DATA,
    SCAN_OUT,
    RING_OUT_VALID,
    RING_OUT_DATA,
    TAP_TDO
  } output_index_t;

  string   output_names[OUTPUTS] = '{"llr_out_valid", "llr_out_sof", "llr_out_empty", "llr_out_data", "scan_out",
                                     "ring_out_valid", "ring_out_data", "tap_tdo"};
  int      unknown_count[OUTPUTS];
  realtime unknown_last[OUTPUTS];
  string   unknown_value[OUTPUTS];

  task automatic expect_known(output_index_t index, bit unknown, string value);
    checks++;
    if (unknown) begin
      unknown_count[index]++;
      unknown_last[index]  = $realtime;
      unknown_value[index] = value;
      fail($sformatf("%s is unknown (%s)", output_names[index], value));
    end
  endtask

  task automatic check_clk_outputs();
    expect_known(LLR_OUT_VALID, $isunknown(llr_out_valid), $sformatf("%b", llr_out_valid));
    expect_known(LLR_OUT_SOF,   $isunknown(llr_out_sof),   $sformatf("%b", llr_out_sof));
    expect_known(LLR_OUT_EMPTY, $isunknown(llr_out_empty), $sformatf("%b", llr_out_empty));
    expect_known(SCAN_OUT,      $isunknown(scan_out),      $sformatf("%b", scan_out));
    if (llr_out_valid === 1'b1) begin
      expect_known(LLR_OUT_DATA, $isunknown(llr_out_data), $sformatf("%h", llr_out_data));
    end
  endtask

  task automatic check_ring_outputs();
    expect_known(RING_OUT_VALID, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
    if (ring_out_valid === 1'b1) begin
      expect_known(RING_OUT_DATA, $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
    end
  endtask

  // Each domain is checked after every edge of its clock from the third rising edge after its reset pin falls
  initial begin
    @(negedge rst_n);
    repeat (ACTED_EDGE) @(posedge clk);
    clk_checked = 1'b1;
    $display("clk domain checked from %0t", $realtime);
    forever begin
      #(SAMPLE_DELAY);
      check_clk_outputs();
      @(clk);
    end
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (ACTED_EDGE) @(posedge ring_clk);
    ring_checked = 1'b1;
    $display("ring_clk domain checked from %0t", $realtime);
    forever begin
      #(SAMPLE_DELAY);
      check_ring_outputs();
      @(ring_clk);
    end
  end

  initial begin
    @(negedge trst_n);
    repeat (ACTED_EDGE) @(posedge tck);
    tck_checked = 1'b1;
    $display("tck domain checked from %0t", $realtime);
    forever begin
      #(SAMPLE_DELAY);
      expect_known(TAP_TDO, $isunknown(tap_tdo), $sformatf("%b", tap_tdo));
      @(tck);
    end
  end

  // Output beats
  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    if (llr_out_valid === 1'b1) begin
      output_beats++;
    end
  end

  always @(posedge ring_clk) begin
    #(SAMPLE_DELAY);
    if (ring_out_valid === 1'b1) begin
      ring_beats++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Resets at their minimum lengths, overlapping, from an unknown start state
  initial begin
    fork
      begin
        #5.2;
        rst_n = 1'b0;
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        #6.1;
        ring_rst_n = 1'b0;
        #(RING_RST_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        #7.3;
        trst_n = 1'b0;
        #(TRST_LENGTH);
        trst_n = 1'b1;
      end
    join
  end

  // All LLRs zero: candidates flip LRPs 0 to 4, so results 0 to 4 are 0 and the rest are +31 at default settings
  function automatic logic [143:0] zero_codeword_result();
    logic [143:0] result;
    for (int i = 0; i < 24; i++) begin
      result[6*i +: 6] = (i < 5) ? 6'd0 : 6'd31;
    end
    return result;
  endfunction

  task automatic send_codeword();
    int           waited;
    logic [143:0] expected;
    expected = zero_codeword_result();
    @(negedge clk);
    llr_in_valid = 1'b1;
    llr_in_sof   = 1'b1;
    llr_in_data  = '0;
    @(negedge clk);
    llr_in_valid = 1'b0;
    llr_in_sof   = 1'b0;
    waited = 0;
    while (llr_out_valid !== 1'b1 && waited < OUTPUT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (llr_out_valid !== 1'b1) begin
      fail($sformatf("no output beat within %0d cycles of the codeword", OUTPUT_WAIT));
    end else begin
      $display("codeword out after %0d cycles: sof %b empty %b", waited + 1, llr_out_sof, llr_out_empty);
      if (llr_out_sof !== 1'b1 || llr_out_empty !== 1'b0 || llr_out_data !== expected) begin
        fail($sformatf("output beat sof %b empty %b data %h, expected sof 1 empty 0 data %h",
                       llr_out_sof, llr_out_empty, llr_out_data, expected));
      end
    end
    repeat (OUTPUT_WAIT) @(negedge clk);
  endtask

  task automatic read_scale();
    logic [31:0] expected;
    expected = {1'b0, NODE_ID, ADDR_SCALE, SCALE_DEFAULT};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, NODE_ID, ADDR_SCALE, 16'h0000};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== expected) begin
      fail($sformatf("ring read: valid %b data %h, expected valid 1 data %h", ring_out_valid, ring_out_data, expected));
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // TAP steps: tms changes on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(input logic tms, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic read_idcode();
    logic        tdo;
    logic [31:0] shifted;
    tap_step(1'b0, tdo);
    tap_step(1'b1, tdo);
    tap_step(1'b0, tdo);
    tap_step(1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, tdo);
      shifted[i] = tdo;
    end
    tap_step(1'b1, tdo);
    tap_step(1'b0, tdo);
    repeat (5) begin
      tap_step(1'b1, tdo);
    end
    if (shifted !== IDCODE) begin
      fail($sformatf("IDCODE read %h, expected %h", shifted, IDCODE));
    end
  endtask

  initial begin
    @(posedge ring_rst_n);
    repeat (ACTED_EDGE + 2 + IDLE_RING) @(posedge ring_clk);
    $display("idle after reset: %0d checks, %0d failures", checks, failures);

    send_codeword();
    read_scale();
    read_idcode();

    if (!clk_checked || !ring_checked || !tck_checked) begin
      fail("a reset never reached its third clock edge");
    end
    if (output_beats != 1) begin
      fail($sformatf("%0d output beats, expected 1", output_beats));
    end
    if (ring_beats != 1) begin
      fail($sformatf("%0d ring output beats, expected 1", ring_beats));
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("%s unknown in %0d samples, last at %0.3f ns (%s)", output_names[i], unknown_count[i],
                 unknown_last[i], unknown_value[i]);
      end
    end
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
