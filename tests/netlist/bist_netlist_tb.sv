// ----------------------------------------------------------------------------
// bist_netlist_tb.sv  Memory BIST through the TAP on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE         = 32'h14C4_4001;
  localparam logic [9:0]  ALL_MACROS     = 10'h3FF;
  localparam int          STATUS_POLLS   = 200;
  localparam real         RESET_NS       = 100.0;
  localparam real         WATCHDOG_NS    = 200000.0;

  logic         clk;
  logic         ring_clk;
  logic         tck;
  logic         rst_n;
  logic         ring_rst_n;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  wire          llr_out_valid;
  wire          llr_out_sof;
  wire          llr_out_empty;
  wire [143:0]  llr_out_data;
  wire          ring_out_valid;
  wire [31:0]   ring_out_data;
  wire [15:0]   scan_out;

  logic [9:0]   expected_fail;
  int           errors;

  mildura_ldec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .llr_in_valid   (1'b0),
    .llr_in_sof     (1'b0),
    .llr_in_data    (120'b0),
    .llr_out_valid  (llr_out_valid),
    .llr_out_sof    (llr_out_sof),
    .llr_out_empty  (llr_out_empty),
    .llr_out_data   (llr_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // clk at 943 ps as 471 ps high and 472 ps low; the three clocks start at
  // unrelated phases
  initial begin
    clk = 1'b0;
    #0.317;
    forever begin
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.9;
    forever begin
      #4.0 ring_clk = ~ring_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever begin
      #20.0 tck = ~tck;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("bist_netlist_tb: FAIL watchdog at %0t", $time);
    $fatal(1, "bist_netlist_tb: watchdog");
  end

  // ----------------------------------------------------------------------------
  // TAP
  // ----------------------------------------------------------------------------

  // Called with tck low: TMS and TDI are set, TDO is sampled at the rising
  // edge, and the task returns after the falling edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    @(negedge tck);
  endtask

  task automatic tap_moves(input logic [7:0] moves, input int count);
    bit ignored;
    for (int i = 0; i < count; i++) begin
      tap_step(moves[i], 1'b0, ignored);
    end
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    bit         tdo;
    tap_moves(8'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_moves(8'b01, 2);
    if (captured !== IR_CAPTURE) begin
      $display("bist_netlist_tb: FAIL IR capture %b, expected %b", captured, IR_CAPTURE);
      errors++;
    end
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_moves(8'b001, 3);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_moves(8'b01, 2);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [11:0] status;
    bit          finished;

    errors = 0;
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      $fatal(1, "bist_netlist_tb: +expect_fail=<mask> is required");
    end

    // Resets
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    #(RESET_NS);
    trst_n     = 1'b1;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    $display("bist_netlist_tb: resets released at %0t ps", $time);

    // Test-Logic-Reset by TMS as well, then Run-Test/Idle
    @(negedge tck);
    tap_moves(8'b0001_1111, 6);

    tap_ir(IR_IDCODE);
    tap_dr(32, 32'h0, value);
    $display("bist_netlist_tb: IDCODE %08h", value);
    if (value !== IDCODE) begin
      $display("bist_netlist_tb: FAIL IDCODE %08h, expected %08h", value, IDCODE);
      errors++;
    end

    tap_ir(IR_BIST_STATUS);
    tap_dr(12, 32'h0, value);
    status = value[11:0];
    $display("bist_netlist_tb: status before start %03h (fail %b done %b busy %b)", status, status[11:2],
             status[1], status[0]);
    if (status[1] !== 1'b0 || status[0] !== 1'b0) begin
      $display("bist_netlist_tb: FAIL BIST busy or done before its start");
      errors++;
    end

    // Start, every macro
    tap_ir(IR_BIST_CTRL);
    tap_dr(11, {21'b0, ALL_MACROS, 1'b1}, value);
    $display("bist_netlist_tb: BIST_CTRL written %03h at %0t ps", {ALL_MACROS, 1'b1}, $time);

    // Status until done
    tap_ir(IR_BIST_STATUS);
    finished = 1'b0;
    for (int poll = 0; poll < STATUS_POLLS && !finished; poll++) begin
      tap_dr(12, 32'h0, value);
      status = value[11:0];
      $display("bist_netlist_tb: status %03h (fail %b done %b busy %b) at %0t ps", status, status[11:2],
               status[1], status[0], $time);
      finished = status[1] === 1'b1;
    end

    if (!finished) begin
      $display("bist_netlist_tb: FAIL done not seen in %0d reads", STATUS_POLLS);
      errors++;
    end else if (status[0] !== 1'b0 || status[11:2] !== expected_fail) begin
      $display("bist_netlist_tb: FAIL final status %03h, expected fail mask %b with done 1 and busy 0", status,
               expected_fail);
      errors++;
    end

    $display("bist_netlist_tb: final status %03h, fail mask %b, expected %b", status, status[11:2], expected_fail);
    $display("bist_netlist_tb: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
