# ----------------------------------------------------------------------------
# report_timing.tcl  Slow-corner timing of one mode at placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode   $::env(TIMING_MODE)
set report $build_dir/timing/$mode.txt
file mkdir [file dirname $report]

load_views $build_dir/place.odb
read_mode_sdc $mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Each finding goes to a file; the summary fails on loops and clock faults in
# any mode, and on an endpoint or register that no mode times.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $build_dir/timing/$mode.check_setup

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns  [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 1]

set handle [open $report w]
puts $handle [format "%-8s setup_wns_ps %8s setup_tns_ps %10s hold_wns_ps %8s hold_tns_ps %10s" \
                  $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $handle

# Worst setup paths of the design with their start and end registers
set handle [open $report a]
puts $handle "\nWorst setup paths (slack ps, startpoint, endpoint)"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%8.1f  %-72s %s" [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $report
