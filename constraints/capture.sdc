# ----------------------------------------------------------------------------
# capture.sdc  Scan capture mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 943   [get_ports clk]
create_clock -name ring_clk -period 8000  [get_ports ring_clk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# Capture takes the functional paths, so scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers so the tester controls reset directly
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports, derates, resets and tck crossings
# ----------------------------------------------------------------------------

source constraints/common.tcl

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Configuration reaches clk by a toggle handshake through a synchronizer, data held
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation; the synchronizer takes either edge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Counter snapshots reach ring_clk by a toggle handshake through a synchronizer, data held
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation; the synchronizer takes either edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
