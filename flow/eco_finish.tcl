# ----------------------------------------------------------------------------
# eco_finish.tcl  Filler, supplies, database and parasitics of the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set eco_dir $root_dir/build/eco

load_corners $eco_dir/route.odb {slow fast}

# ----------------------------------------------------------------------------
# Filler and supplies
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Database, DEF and parasitics
# ----------------------------------------------------------------------------

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
report_design_area
