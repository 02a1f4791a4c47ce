--- a/tb/mildura_ldec_tb.sv
+++ b/tb/mildura_ldec_tb.sv
@@ -57,6 +57,13 @@
   localparam int         FAULT_ENGINE   = 3;
   localparam int         FAULT_BANK     = 1;
 
+  // Mask-hold case, run with the faults of the fault run. Every macro fails there, so a run's fail mask is
+  // its own mask, and the accepted and rejected masks differ in every bit.
+  localparam logic [9:0] HOLD_FIRST     = 10'h0FC;
+  localparam logic [9:0] HOLD_ACCEPTED  = 10'h0A6;
+  localparam logic [9:0] HOLD_REJECTED  = 10'h359;
+  localparam int         MARCH_CYCLES   = 256 * 10;
+
   localparam int TAP_RESET      = 0;
   localparam int TAP_IDLE       = 1;
   localparam int TAP_SELECT_DR  = 2;
@@ -1489,7 +1496,8 @@
   endtask
 
   task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
-    bit bit_out;
+    bit          bit_out;
+    logic [10:0] written;
     if (tap_state == TAP_RESET) begin
       tap_moves(1'b0, 1);
     end
@@ -1503,9 +1511,17 @@
       data_out[i] = bit_out;
     end
     tap_moves(2'b01, 2);
+
+    // The mask loads only while start is 0, so a write while start is 1 changes start alone
     if (tap_ir_now == IR_BIST_CTRL) begin
+      written = tap_control_now;
       for (int i = 0; i < length; i++) begin
-        tap_control_now = {data_in[i], tap_control_now[10:1]};
+        written = {data_in[i], written[10:1]};
+      end
+      if (tap_control_now[0]) begin
+        tap_control_now[0] = written[0];
+      end else begin
+        tap_control_now = written;
       end
     end
   endtask
@@ -1631,7 +1647,14 @@
     trst_n          = 1'b1;
   endtask
 
+  // Later cases of a run go on from the state that the earlier ones left
+  bit bench_started = 1'b0;
+
   task automatic startup();
+    if (bench_started) begin
+      return;
+    end
+    bench_started = 1'b1;
     ring_idle();
     #12.0;
     trst_n      = 1'b1;
@@ -2875,13 +2898,77 @@
     quiet_tail();
   endtask
 
+  // A run queued while BIST runs fires at the end of that run, and samples the mask in clk at that edge
+  // without a synchronizer. BIST_CTRL written again with start 1 before then must keep the mask of the
+  // write that set start, so the queued run reports the accepted mask as failing and not the other.
+  task automatic test_bist_mask_hold();
+    string       fault;
+    string       bank;
+    logic [10:0] previous;
+    logic [11:0] status;
+    real         started;
+    real         rewritten;
+    real         finished;
+    if (!$value$plusargs("bist_fault=%s", fault)) begin
+      fault = "";
+    end
+    if (!$value$plusargs("bank_fault=%s", bank)) begin
+      bank = "";
+    end
+    check(fault == FAULT_LIST, $sformatf("bist_mask_hold: run with +bist_fault=%s, not '%s'", FAULT_LIST, fault));
+    check(bank == BANK_FAULT, $sformatf("bist_mask_hold: run with +bank_fault=%s, not '%s'", BANK_FAULT, bank));
+    startup();
+
+    // First run
+    bist_control(HOLD_FIRST, 1'b0, previous);
+    bist_control(HOLD_FIRST, 1'b1, previous);
+    started = $realtime;
+
+    // Start cleared and set again, then a rewrite with start 1
+    bist_control(HOLD_REJECTED, 1'b0, previous);
+    check(previous == {HOLD_FIRST, 1'b1},
+          $sformatf("bist_mask_hold: BIST_CTRL %b before start was cleared, expected the first run's", previous));
+    bist_control(HOLD_ACCEPTED, 1'b1, previous);
+    check(previous == {HOLD_FIRST, 1'b0},
+          $sformatf("bist_mask_hold: BIST_CTRL %b after start was cleared, expected the first mask", previous));
+    bist_control(HOLD_REJECTED, 1'b1, previous);
+    check(previous == {HOLD_ACCEPTED, 1'b1},
+          $sformatf("bist_mask_hold: BIST_CTRL %b after start was set, expected the accepted mask", previous));
+    rewritten = $realtime;
+    check(rewritten - started < MARCH_CYCLES * clk_period,
+          $sformatf("bist_mask_hold: rewrite %0.1f ns after the start, later than the first run ends",
+                    rewritten - started));
+
+    // The queued run reports on the accepted mask
+    bist_wait(HOLD_ACCEPTED, HOLD_ACCEPTED, "bist_mask_hold queued run", status);
+    finished = $realtime;
+    check(finished - started > 2 * MARCH_CYCLES * clk_period,
+          $sformatf("bist_mask_hold: done %0.1f ns after the first start, too early for two runs",
+                    finished - started));
+    bist_control(HOLD_REJECTED, 1'b0, previous);
+    check(previous == {HOLD_ACCEPTED, 1'b1},
+          $sformatf("bist_mask_hold: BIST_CTRL %b after the queued run, expected the accepted mask", previous));
+
+    // The rejected mask, written with start 0 held, tests its own macros
+    bist_control(HOLD_REJECTED, 1'b1, previous);
+    check(previous == {HOLD_ACCEPTED, 1'b0},
+          $sformatf("bist_mask_hold: BIST_CTRL %b after start was cleared, expected the accepted mask", previous));
+    bist_wait(HOLD_REJECTED, HOLD_REJECTED, "bist_mask_hold rejected mask on its own", status);
+    $display("bist_mask_hold: rewrite with start 1 at %0.1f ns into the run kept mask %b, queued run done at %0.1f ns",
+             rewritten - started, HOLD_ACCEPTED, finished - started);
+    quiet_tail();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
 
   initial begin : main
-    int  seed;
-    real watchdog_ns;
+    int    seed;
+    real   watchdog_ns;
+    string cases [$];
+    int    first;
+    int    checks_before;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2910,21 +2997,45 @@
     join_none
 
     $display("test %s, clk period %0.3f ns", test_name, clk_period);
-    case (test_name)
-      "workload":       test_workload();
-      "jitter":         test_jitter();
-      "burst":          test_burst();
-      "overflow":       test_overflow();
-      "config":         test_config();
-      "empty":          test_empty();
-      "reset_alone":    test_reset_alone();
-      "reset_together": test_reset_together();
-      "ring":           test_ring();
-      "tap":            test_tap();
-      "bist":           test_bist();
-      "bist_fault":     test_bist_fault();
-      default:          fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Cases separated by commas
+    first = 0;
+    for (int k = 0; k <= test_name.len(); k++) begin
+      if (k == test_name.len() || test_name[k] == ",") begin
+        cases.push_back(test_name.substr(first, k - 1));
+        first = k + 1;
+      end
+    end
+
+    // Later cases start after a Test-Logic-Reset through TMS, which clears BIST_CTRL
+    foreach (cases[i]) begin
+      if (i > 0) begin
+        tap_align();
+        tap_moves(5'b11111, 5);
+        $display("case %s after Test-Logic-Reset at %0.1f ns", cases[i], $realtime);
+      end
+      checks_before = check_count;
+      case (cases[i])
+        "workload":       test_workload();
+        "jitter":         test_jitter();
+        "burst":          test_burst();
+        "overflow":       test_overflow();
+        "config":         test_config();
+        "empty":          test_empty();
+        "reset_alone":    test_reset_alone();
+        "reset_together": test_reset_together();
+        "ring":           test_ring();
+        "tap":            test_tap();
+        "bist":           test_bist();
+        "bist_fault":     test_bist_fault();
+        "bist_mask_hold": test_bist_mask_hold();
+        default:          fail($sformatf("unknown test %s", cases[i]));
+      endcase
+      if (cases.size() > 1) begin
+        check(check_count > checks_before, $sformatf("case %s made no check", cases[i]));
+        $display("case %s: %0d checks, %0d errors so far", cases[i], check_count - checks_before, error_count);
+      end
+    end
 
     $display("test %s: %0d checks, %0d output beats, %0d errors, %0.1f ns simulated", test_name, check_count,
              bench_outputs, error_count, $realtime);
--- a/tests/tap/tap_tb.sv
+++ b/tests/tap/tap_tb.sv
@@ -146,7 +146,8 @@
   endtask
 
   // Update-DR of BIST_CTRL, checked on both edges in the same way
-  task automatic write_control(input logic [10:0] old_value, input logic [10:0] value, input string label);
+  task automatic write_control(input logic [10:0] old_value, input logic [10:0] value, input logic [10:0] expected,
+                               input string label);
     logic [31:0] shifted;
     logic [31:0] other_shifted;
     data_scan(11, {21'b0, value}, shifted, other_shifted);
@@ -155,9 +156,9 @@
     check(control_at_rise == old_value,
           $sformatf("%s: BIST_CTRL %b after the rising edge into Update-DR, expected the old %b", label,
                     control_at_rise, old_value));
-    check({bist_mask, bist_start} == value && dut.bist_control == value,
+    check({bist_mask, bist_start} == expected && dut.bist_control == expected,
           $sformatf("%s: BIST_CTRL %b after the falling edge in Update-DR, expected %b", label,
-                    {bist_mask, bist_start}, value));
+                    {bist_mask, bist_start}, expected));
     clock(1'b0, 1'b0);
   endtask
 
@@ -195,9 +196,13 @@
 
     // Update-IR and Update-DR on the falling edge
     load_instruction(IR_IDCODE, IR_BIST_CTRL, "IDCODE to BIST_CTRL");
-    write_control(11'b0, {10'h2A5, 1'b1}, "first write");
-    write_control({10'h2A5, 1'b1}, {10'h15A, 1'b0}, "second write");
-    write_control({10'h15A, 1'b0}, {10'h3C3, 1'b1}, "third write");
+    write_control(11'b0, {10'h2A5, 1'b1}, {10'h2A5, 1'b1}, "start set with a mask");
+
+    // The mask loads only while start, as held before the update, is 0
+    write_control({10'h2A5, 1'b1}, {10'h15A, 1'b1}, {10'h2A5, 1'b1}, "mask rewritten with start 1");
+    write_control({10'h2A5, 1'b1}, {10'h0C3, 1'b0}, {10'h2A5, 1'b0}, "start cleared with another mask");
+    write_control({10'h2A5, 1'b0}, {10'h1E1, 1'b0}, {10'h1E1, 1'b0}, "mask written with start 0");
+    write_control({10'h1E1, 1'b0}, {10'h3C3, 1'b1}, {10'h3C3, 1'b1}, "start set with another mask");
     check(other_start == 1'b1 && other_mask == 10'h3C3, "second instance BIST_CTRL differs from the first");
 
     // Test-Logic-Reset through tms, entered on the third rising edge from Run-Test/Idle
@@ -217,10 +222,10 @@
     check(dut.bist_control == '0 && dut.instruction == IR_IDCODE,
           "BIST_CTRL not 0 or IR not IDCODE after five TMS 1");
 
-    // The cleared register reads back 0 and takes a new value
+    // The cleared register reads back 0, and the cleared start lets the next write load the mask
     clock(1'b0, 1'b0);
     load_instruction(IR_IDCODE, IR_BIST_CTRL, "IDCODE to BIST_CTRL after Test-Logic-Reset");
-    write_control(11'b0, {10'h0F0, 1'b1}, "write after Test-Logic-Reset");
+    write_control(11'b0, {10'h0F0, 1'b1}, {10'h0F0, 1'b1}, "write after Test-Logic-Reset");
 
     // Update-IR to BYPASS and back, both on the falling edge
     load_instruction(IR_BIST_CTRL, IR_BYPASS, "BIST_CTRL to BYPASS");
@@ -239,6 +244,12 @@
     #10.0;
     trst_n = 1'b1;
 
+    // Start was 1 before trst_n, and the first write after it loads the mask
+    #5.0;
+    clock(1'b0, 1'b0);
+    load_instruction(IR_IDCODE, IR_BIST_CTRL, "IDCODE to BIST_CTRL after trst_n");
+    write_control(11'b0, {10'h24B, 1'b1}, {10'h24B, 1'b1}, "write after trst_n");
+
     $display("tap_unit: %0d passed, %0d failed", passed, failed);
     if (failed == 0 && passed > 0) begin
       $display("TAP UNIT PASS");
--- a/tests/netlist/bist_netlist_tb.sv
+++ b/tests/netlist/bist_netlist_tb.sv
@@ -12,6 +12,10 @@
   localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
   localparam logic [31:0] IDCODE         = 32'h14C4_4001;
   localparam logic [9:0]  ALL_MACROS     = 10'h3FF;
+  localparam logic [9:0]  HOLD_FIRST     = 10'h0FC;
+  localparam logic [9:0]  HOLD_ACCEPTED  = 10'h0A6;
+  localparam logic [9:0]  HOLD_REJECTED  = 10'h359;
+  localparam real         MARCH_NS       = 256 * 10 * 0.943;
   localparam int          STATUS_POLLS   = 200;
   localparam real         RESET_NS       = 100.0;
   localparam real         WATCHDOG_NS    = 200000.0;
@@ -34,6 +38,7 @@
   wire [15:0]   scan_out;
 
   logic [9:0]   expected_fail;
+  bit           mask_hold;
   int           errors;
 
   mildura_ldec dut (
@@ -150,6 +155,17 @@
     tap_moves(8'b01, 2);
   endtask
 
+  // BIST_CTRL write that checks the value it shifts out
+  task automatic control_write(input logic [10:0] value, input logic [10:0] expected);
+    logic [31:0] previous;
+    tap_dr(11, {21'b0, value}, previous);
+    $display("bist_netlist_tb: BIST_CTRL written %03h, read %03h at %0t ps", value, previous[10:0], $time);
+    if (previous[10:0] !== expected) begin
+      $display("bist_netlist_tb: FAIL BIST_CTRL read %03h, expected %03h", previous[10:0], expected);
+      errors++;
+    end
+  endtask
+
   // ----------------------------------------------------------------------------
   // Sequence
   // ----------------------------------------------------------------------------
@@ -158,11 +174,13 @@
     logic [31:0] value;
     logic [11:0] status;
     bit          finished;
+    realtime     started;
 
     errors = 0;
     if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
       $fatal(1, "bist_netlist_tb: +expect_fail=<mask> is required");
     end
+    mask_hold = $test$plusargs("mask_hold");
 
     // Resets
     rst_n      = 1'b0;
@@ -198,10 +216,24 @@
       errors++;
     end
 
-    // Start, every macro
+    // Start, every macro, or a run queued during a run and then a rewrite with start 1 that must leave the
+    // accepted mask in place
     tap_ir(IR_BIST_CTRL);
-    tap_dr(11, {21'b0, ALL_MACROS, 1'b1}, value);
-    $display("bist_netlist_tb: BIST_CTRL written %03h at %0t ps", {ALL_MACROS, 1'b1}, $time);
+    if (!mask_hold) begin
+      tap_dr(11, {21'b0, ALL_MACROS, 1'b1}, value);
+      $display("bist_netlist_tb: BIST_CTRL written %03h at %0t ps", {ALL_MACROS, 1'b1}, $time);
+    end else begin
+      control_write({HOLD_FIRST, 1'b1}, 11'h000);
+      started = $realtime;
+      control_write({HOLD_REJECTED, 1'b0}, {HOLD_FIRST, 1'b1});
+      control_write({HOLD_ACCEPTED, 1'b1}, {HOLD_FIRST, 1'b0});
+      control_write({HOLD_REJECTED, 1'b1}, {HOLD_ACCEPTED, 1'b1});
+      if ($realtime - started >= MARCH_NS) begin
+        $display("bist_netlist_tb: FAIL rewrite %0.1f ns after the start, later than the first run ends",
+                 $realtime - started);
+        errors++;
+      end
+    end
 
     // Status until done
     tap_ir(IR_BIST_STATUS);
@@ -223,6 +255,17 @@
       errors++;
     end
 
+    // Two runs, and the accepted mask still held
+    if (mask_hold) begin
+      if ($realtime - started <= 2 * MARCH_NS) begin
+        $display("bist_netlist_tb: FAIL done %0.1f ns after the first start, too early for two runs",
+                 $realtime - started);
+        errors++;
+      end
+      tap_ir(IR_BIST_CTRL);
+      control_write({HOLD_ACCEPTED, 1'b0}, {HOLD_ACCEPTED, 1'b1});
+    end
+
     $display("bist_netlist_tb: final status %03h, fail mask %b, expected %b", status, status[11:2], expected_fail);
     $display("bist_netlist_tb: %s", errors == 0 ? "PASS" : "FAIL");
     $finish;
--- a/tests/netlist/bist_netlist.py
+++ b/tests/netlist/bist_netlist.py
@@ -19,14 +19,18 @@
 MACROS = ["u_buffer.u_bank0", "u_buffer.u_bank1"] + [
     f"g_engine[{engine}].u_engine.u_list_store.u_list{bank}" for engine in range(4) for bank in range(2)]
 
-# Name, plusargs, expected fail mask (macro 1 is buffer bank 1)
+# The mask-hold run's queued run tests macro 1 and its rejected mask macro 8
+HOLD_FAULTS = [FAULT_MACRO, MACROS[8]]
+
+# Name, plusargs, expected fail mask, faulty macros
 RUNS = [
-    ("no_fault",  [],                                0b0000000000),
-    ("one_fault", [f"+bist_fault={FAULT_MACRO}"],    0b0000000010),
+    ("no_fault",  [],                                                     0b0000000000, []),
+    ("one_fault", [f"+bist_fault={FAULT_MACRO}"],                         0b0000000010, [FAULT_MACRO]),
+    ("mask_hold", ["+mask_hold", f"+bist_fault={','.join(HOLD_FAULTS)}"], 0b0000000010, HOLD_FAULTS),
 ]
 
 
-def run_bist(binary, work, name, plusargs, expected, seed):
+def run_bist(binary, work, name, plusargs, expected, faults, seed):
     """One BIST run: True when the bench passes with the expected fail mask, and the fail mask read."""
     command = [str(binary), f"+expect_fail={expected:03x}", "+verilator+rand+reset+2",
                f"+verilator+seed+{seed}"] + plusargs
@@ -43,12 +47,12 @@
     faulty = [line for line in result.stdout.splitlines() if "stuck at 1" in line]
     for line in faulty:
         print(f"bist_netlist: fault model {line.strip()}")
-    wanted_faults = 1 if plusargs else 0
     problems = []
-    if len(faulty) != wanted_faults:
-        problems.append(f"{len(faulty)} memory instances faulty, expected {wanted_faults}")
-    if faulty and FAULT_MACRO not in faulty[0]:
-        problems.append(f"fault landed in {faulty[0]}")
+    if len(faulty) != len(faults):
+        problems.append(f"{len(faulty)} memory instances faulty, expected {len(faults)}")
+    for macro in faults:
+        if not any(f"{macro}.u_macro" in line for line in faulty):
+            problems.append(f"no fault landed in {macro}")
     final = re.search(r"final status ([0-9a-f]{3})", result.stdout)
     if final is None:
         problems.append("no final status read")
@@ -65,18 +69,22 @@
 
 
 def write_result(path, outcomes):
-    """Per macro: its fail bit in each run and its verdict, then the injected fault and whether it was flagged."""
-    names = [name for name, _, _ in RUNS]
+    """Per macro: its fail bit in each run and its verdict, then the injected faults and what each run reported."""
+    names = [name for name, _, _, _ in RUNS]
     lines = ["# Memory BIST (March C-) of the final netlist through the TAP; fail bit per run",
              f"# bit  {'macro':46s}  {'  '.join(f'{name:9s}' for name in names)}  result"]
     for bit, macro in enumerate(MACROS):
         bits = [None if mask is None else mask >> bit & 1 for _, mask in outcomes]
-        wanted = [expected >> bit & 1 for _, _, expected in RUNS]
+        wanted = [expected >> bit & 1 for _, _, expected, _ in RUNS]
         marks = "  ".join(f"{'unread' if value is None else ('fail' if value else 'pass'):9s}" for value in bits)
         lines.append(f"{bit:5d}  {macro:46s}  {marks}  {'PASS' if bits == wanted else 'FAIL'}")
     fault_mask = outcomes[names.index("one_fault")][1]
     flagged = fault_mask is not None and fault_mask >> MACROS.index(FAULT_MACRO) & 1
     lines.append(f"# injected fault: {FAULT_MACRO} in run one_fault, {'flagged' if flagged else 'not flagged'}")
+    hold_mask = outcomes[names.index("mask_hold")][1]
+    hold_text = "unread" if hold_mask is None else f"{hold_mask:010b}"
+    lines.append(f"# mask hold: faults in {', '.join(HOLD_FAULTS)}; queued run fail mask {hold_text}, "
+                 f"{'as' if outcomes[names.index('mask_hold')][0] else 'not as'} expected")
     lines.append(f"# result {'PASS' if all(passed for passed, _ in outcomes) else 'FAIL'}")
     path.parent.mkdir(parents=True, exist_ok=True)
     path.write_text("\n".join(lines) + "\n")
@@ -106,7 +114,8 @@
         sys.exit(f"bist_netlist: no macro {', '.join(missing)} in {netlist_file}")
     binary = build(HERE / "bist_netlist_tb.sv", "bist_netlist_tb", simulated, work)
 
-    outcomes = [run_bist(binary, work, name, plusargs, expected, arguments.seed) for name, plusargs, expected in RUNS]
+    outcomes = [run_bist(binary, work, name, plusargs, expected, faults, arguments.seed)
+                for name, plusargs, expected, faults in RUNS]
     passed = [run_passed for run_passed, _ in outcomes]
     if result:
         write_result(result, outcomes)
