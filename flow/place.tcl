# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_views $build_dir/pdn.odb
read_mode_sdc func

# Mode controls are released so that placement and repair see the paths of
# every mode: nets that the functional mode holds constant (scan enable, test
# mode, BIST select) switch in the others
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {*bist_sel$*}] -filter "direction == output"]

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# A fanout bound makes the repair build trees on the scan enable and other
# wide nets rather than long chains of slew buffers
set_max_fanout 40 [current_design]

estimate_parasitics -placement
repair_design
report_design_area

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/place.odb
