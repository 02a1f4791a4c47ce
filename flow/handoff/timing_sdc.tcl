# ----------------------------------------------------------------------------
# timing_sdc.tcl  Standalone SDC of one mode on the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set mode $::env(HANDOFF_MODE)
set sdc  $handoff_dir/${design_name}_$mode.sdc

# The reference registers are chosen at SS, where the port budgets bind, as
# sign-off chooses them in its SS session
set_thread_count $::env(HANDOFF_THREADS)
read_corner_libs SS
read_db $from_dir/final.odb
read_spef -corner SS $spef_file

# ----------------------------------------------------------------------------
# Mode constraints as the flow reads them
# ----------------------------------------------------------------------------

# Constraint commands that the mode's files call, counted by name
set called {}
proc count_call {command args} {
    dict incr ::called [lindex $command 0]
}
foreach command $sdc_commands {
    trace add execution $command enter count_call
}

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
cd $root_dir
read_mode_sdc $mode
foreach command $sdc_commands {
    trace remove execution $command enter count_call
}
set original [worst_slacks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# Each clock's reference register with its early and late arrival
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                lappend times [sta::format_time $time 2]
            }
        }
    }
    dict set references $clock [list $label {*}$times]
}

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

write_sdc -no_timestamp -digits 4 $sdc.body

set rule "# [string repeat - 76]"
set handle [open $sdc.partial w]
puts $handle $rule
puts $handle [format "# %-26s %s" [file tail $sdc] "Constraints of the $mode mode, routed block"]
puts $handle $rule
puts $handle "#"
puts $handle "# Port delays count from a reference register near the mean arrival of its"
puts $handle "# clock. Its early and late arrivals at SS, in ps, are these:"
puts $handle "#"
puts $handle [format "#   %-9s %8s %8s  %s" clock early late register]
dict for {clock fields} $references {
    lassign $fields label early late
    puts $handle [format "#   %-9s %8s %8s  %s" $clock $early $late $label]
}
puts $handle "#"
puts -nonewline $handle [read [set body [open $sdc.body]]]
close $body
close $handle
file delete $sdc.body

# ----------------------------------------------------------------------------
# Checks of the written file
# ----------------------------------------------------------------------------

set written [check_standalone $sdc.partial [dict keys $called]]
file rename -force $sdc.partial $sdc
dict for {command count} $written {
    puts [format "  %-24s %6d" $command $count]
}
puts "timing_sdc: PASS $mode: [dict size $called] kinds of constraint of the mode's files written, no other command"

# Slack under the mode's own files, beside which the read-back is judged
set figures [dict get $original SS]
set handle [open $work_dir/original_$mode.txt w]
puts $handle [format "%-8s %-3s setup %8s hold %8s" $mode SS [dict get $figures setup] [dict get $figures hold]]
close $handle
