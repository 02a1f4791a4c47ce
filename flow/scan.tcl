# ----------------------------------------------------------------------------
# scan.tcl  Port buffers and legalization after chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $backend_dir/scan_stitched.odb slow
read_all_modes

# ----------------------------------------------------------------------------
# Supplies of the lockup latches
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer and nothing else, so its load and
# drive are one known cell; clock ports keep their trees
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Electrical repair of the chain and port nets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [slack_line scan]
report_design_area

write_db $build_dir/scan.odb
