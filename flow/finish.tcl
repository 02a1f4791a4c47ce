# ----------------------------------------------------------------------------
# finish.tcl  Filler, supplies, final database, DEF and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $build_dir/route.odb {slow fast}

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain filler only: decap cells placed after routing can break spacing to wires
filler_placement $filler_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
report_design_area
