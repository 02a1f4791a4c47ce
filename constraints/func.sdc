# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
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

# Functional use keeps scan shift off and every clock gate under its enable
set_case_analysis 0 [get_ports scan_en]
# Functional use keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

# The register is found by its name; a QN output carries the inverted state
set bist_sel_pin   [get_pins -of_objects [get_cells {*bist_sel$*}] -filter "direction == output"]
set bist_sel_value [expr {[get_property $bist_sel_pin lib_pin_name] eq "QN" ? 1 : 0}]

# The BIST select flop in the sequencer stays low while the decoder owns the SRAMs
set_case_analysis $bist_sel_value $bist_sel_pin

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
