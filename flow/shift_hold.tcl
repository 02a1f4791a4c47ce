# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift, where clk and ring_clk are one
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $backend_dir/cts_repaired.odb {slow fast}
set ::clock_tree_built 1

# In shift the tester drives clk and ring_clk from one waveform, so the
# crossings between them have a hold check here that the other modes, which
# take the clocks as asynchronous, leave out
read_mode_sdc shift
set_max_transition -clock_path $clock_max_slew_ps [all_clocks]
estimate_parasitics -placement

puts [slack_line "shift tree"]
repair_timing -hold -hold_margin $hold_margin_ps
puts [slack_line "shift hold"]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [slack_line "shift"]
report_design_area

write_db $build_dir/cts.odb
