# ----------------------------------------------------------------------------
# repair.tcl  Setup and hold repair on the built tree at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $backend_dir/cts_chains.odb {slow fast}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_all_modes
estimate_parasitics -placement
puts [slack_line "tree"]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
puts [slack_line "setup"]

repair_timing -hold -hold_margin $hold_margin_ps
puts [slack_line "hold"]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [slack_line "repaired"]
report_clock_arrivals
report_design_area

write_db $backend_dir/cts_repaired.odb
