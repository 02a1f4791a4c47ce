# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk and ring_clk from one waveform, so chain hops between them are timed
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------

# Shift selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers so the tester controls reset directly
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports, derates, resets and tck crossings
# ----------------------------------------------------------------------------

source constraints/common.tcl
