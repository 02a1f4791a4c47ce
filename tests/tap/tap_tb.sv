// ----------------------------------------------------------------------------
// tap_tb.sv  Unit testbench of the TAP controller
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tap_tb;

  localparam real TCK_HALF = 20.0;

  // Instructions and states
  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL     = 4'b0010;
  localparam logic [3:0] IR_BYPASS        = 4'b1111;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;

  // Identification of the default and the second instance
  localparam logic [3:0]  OTHER_VERSION      = 4'hA;
  localparam logic [15:0] OTHER_PART         = 16'h5B2E;
  localparam logic [10:0] OTHER_MANUFACTURER = 11'h2C7;
  localparam logic [31:0] IDCODE_DEFAULT     = 32'h14C4_4001;
  localparam logic [31:0] IDCODE_OTHER       = {OTHER_VERSION, OTHER_PART, OTHER_MANUFACTURER, 1'b1};

  logic       tck       = 1'b0;
  logic       trst_n    = 1'b1;
  logic       tms       = 1'b1;
  logic       tdi       = 1'b0;
  logic       tdo;
  logic       other_tdo;
  logic       bist_start;
  logic [9:0] bist_mask;
  logic       other_start;
  logic [9:0] other_mask;

  tap_controller dut (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_mask  (bist_mask),
    .bist_busy  (1'b0),
    .bist_done  (1'b0),
    .bist_fail  (10'b0)
  );

  tap_controller #(
    .IDCODE_VERSION      (OTHER_VERSION),
    .IDCODE_PART         (OTHER_PART),
    .IDCODE_MANUFACTURER (OTHER_MANUFACTURER)
  ) other (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (other_tdo),
    .bist_start (other_start),
    .bist_mask  (other_mask),
    .bist_busy  (1'b0),
    .bist_done  (1'b0),
    .bist_fail  (10'b0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // One tck cycle
  // ==========================================================================

  // Registers 1 ns after the rising edge, so after the falling edge they can be compared with these
  logic [3:0]  instruction_at_rise;
  logic [10:0] control_at_rise;
  bit          tdo_sampled;
  bit          other_tdo_sampled;

  // Called 1 ns after a falling edge, and returns 1 ns after the next one
  task automatic clock(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF - 1.0);
    tdo_sampled       = tdo;
    other_tdo_sampled = other_tdo;
    tck = 1'b1;
    #1.0;
    instruction_at_rise = dut.instruction;
    control_at_rise     = {bist_mask, bist_start};
    #(TCK_HALF - 1.0);
    tck = 1'b0;
    #1.0;
  endtask

  task automatic moves(input logic [7:0] path, input int count);
    for (int i = 0; i < count; i++) begin
      clock(path[i], 1'b0);
    end
  endtask

  // From Run-Test/Idle to Update-IR, which the last call enters
  task automatic instruction_scan(input logic [3:0] code);
    moves(4'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i]);
    end
    clock(1'b1, 1'b0);
  endtask

  // From Run-Test/Idle to Update-DR, with the bits shifted out of both instances
  task automatic data_scan(input int length, input logic [31:0] data, output logic [31:0] shifted,
                           output logic [31:0] other_shifted);
    moves(3'b001, 3);
    shifted       = '0;
    other_shifted = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data[i]);
      shifted[i]       = tdo_sampled;
      other_shifted[i] = other_tdo_sampled;
    end
    clock(1'b1, 1'b0);
  endtask

  // Update-IR to a new instruction: the old one holds after the rising edge that enters Update-IR, the new
  // one is in place after the falling edge in it
  task automatic load_instruction(input logic [3:0] old_code, input logic [3:0] code, input string label);
    instruction_scan(code);
    check(instruction_at_rise == old_code,
          $sformatf("%s: instruction %b after the rising edge into Update-IR, expected the old %b", label,
                    instruction_at_rise, old_code));
    check(dut.instruction == code,
          $sformatf("%s: instruction %b after the falling edge in Update-IR, expected %b", label, dut.instruction,
                    code));
    clock(1'b0, 1'b0);
  endtask

  // Update-DR of BIST_CTRL, checked on both edges in the same way
  task automatic write_control(input logic [10:0] old_value, input logic [10:0] value, input string label);
    logic [31:0] shifted;
    logic [31:0] other_shifted;
    data_scan(11, {21'b0, value}, shifted, other_shifted);
    check(shifted[10:0] == old_value,
          $sformatf("%s: BIST_CTRL captured %b, expected %b", label, shifted[10:0], old_value));
    check(control_at_rise == old_value,
          $sformatf("%s: BIST_CTRL %b after the rising edge into Update-DR, expected the old %b", label,
                    control_at_rise, old_value));
    check({bist_mask, bist_start} == value && dut.bist_control == value,
          $sformatf("%s: BIST_CTRL %b after the falling edge in Update-DR, expected %b", label,
                    {bist_mask, bist_start}, value));
    clock(1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin : watchdog
    #200000.0;
    $display("FAIL: watchdog");
    $display("TAP UNIT FAIL");
    $finish;
  end

  initial begin : main
    logic [31:0] shifted;
    logic [31:0] other_shifted;

    // trst_n resets with tck stopped
    #2.0;
    trst_n = 1'b0;
    #13.0;
    check(dut.state == TEST_LOGIC_RESET && dut.instruction == IR_IDCODE && dut.bist_control == '0 && tdo === 1'b0,
          "trst_n with tck stopped did not reset the controller, IR, BIST_CTRL and tdo");
    trst_n = 1'b1;
    #5.0;

    // IDCODE from Test-Logic-Reset, in both instances
    clock(1'b0, 1'b0);
    data_scan(32, 32'h0, shifted, other_shifted);
    check(shifted == IDCODE_DEFAULT, $sformatf("default IDCODE %h, expected %h", shifted, IDCODE_DEFAULT));
    check(other_shifted == IDCODE_OTHER, $sformatf("IDCODE with parameters %h, expected %h", other_shifted,
                                                   IDCODE_OTHER));
    clock(1'b0, 1'b0);

    // Update-IR and Update-DR on the falling edge
    load_instruction(IR_IDCODE, IR_BIST_CTRL, "IDCODE to BIST_CTRL");
    write_control(11'b0, {10'h2A5, 1'b1}, "first write");
    write_control({10'h2A5, 1'b1}, {10'h15A, 1'b0}, "second write");
    write_control({10'h15A, 1'b0}, {10'h3C3, 1'b1}, "third write");
    check(other_start == 1'b1 && other_mask == 10'h3C3, "second instance BIST_CTRL differs from the first");

    // Test-Logic-Reset through tms, entered on the third rising edge from Run-Test/Idle
    clock(1'b1, 1'b0);
    clock(1'b1, 1'b0);
    clock(1'b1, 1'b0);
    check(dut.state == TEST_LOGIC_RESET, "three TMS 1 from Run-Test/Idle did not reach Test-Logic-Reset");
    check(control_at_rise == {10'h3C3, 1'b1} && instruction_at_rise == IR_BIST_CTRL,
          $sformatf("Test-Logic-Reset acted on the rising edge (BIST_CTRL %b, IR %b)", control_at_rise,
                    instruction_at_rise));
    check(dut.bist_control == '0 && bist_start == 1'b0 && bist_mask == '0,
          $sformatf("BIST_CTRL %b after the falling edge in Test-Logic-Reset, expected 0", dut.bist_control));
    check(dut.instruction == IR_IDCODE,
          $sformatf("IR %b after the falling edge in Test-Logic-Reset, expected IDCODE", dut.instruction));
    clock(1'b1, 1'b0);
    clock(1'b1, 1'b0);
    check(dut.bist_control == '0 && dut.instruction == IR_IDCODE,
          "BIST_CTRL not 0 or IR not IDCODE after five TMS 1");

    // The cleared register reads back 0 and takes a new value
    clock(1'b0, 1'b0);
    load_instruction(IR_IDCODE, IR_BIST_CTRL, "IDCODE to BIST_CTRL after Test-Logic-Reset");
    write_control(11'b0, {10'h0F0, 1'b1}, "write after Test-Logic-Reset");

    // Update-IR to BYPASS and back, both on the falling edge
    load_instruction(IR_BIST_CTRL, IR_BYPASS, "BIST_CTRL to BYPASS");
    data_scan(4, 32'h0000_000B, shifted, other_shifted);
    check(shifted[3:0] == 4'b0110, $sformatf("BYPASS shifted %b, expected 0110", shifted[3:0]));
    check(dut.bist_control == {10'h0F0, 1'b1}, "an Update-DR of BYPASS changed BIST_CTRL");
    clock(1'b0, 1'b0);
    load_instruction(IR_BYPASS, IR_BIST_CTRL, "BYPASS to BIST_CTRL");

    // trst_n clears BIST_CTRL at once, with tck stopped low
    #5.0;
    trst_n = 1'b0;
    #1.0;
    check(dut.bist_control == '0 && dut.instruction == IR_IDCODE && dut.state == TEST_LOGIC_RESET,
          "trst_n did not clear BIST_CTRL and IR without a tck edge");
    #10.0;
    trst_n = 1'b1;

    $display("tap_unit: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("TAP UNIT PASS");
    end else begin
      $display("TAP UNIT FAIL");
    end
    $finish;
  end

endmodule
