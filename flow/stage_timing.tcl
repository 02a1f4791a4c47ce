# ----------------------------------------------------------------------------
# stage_timing.tcl  One mode's timing on a stage's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set folder $build_dir/stage_timing
file mkdir $folder

# Sign-off holds the clock pins' slew at the typical corner
set clock_slew_limit_ps 60

# The worst slew at a register or SRAM clock pin over the loaded corners
proc report_clock_pin_slew {} {
    set worst 0.0
    set worst_pin -
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $::clock_slew_limit_ps} {
            incr over
        }
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [format "clock pin slew at %s: worst %.1f ps (%s), %d pins over %d ps" \
                [join [sta::scenes] ", "] $worst $worst_pin $over $::clock_slew_limit_ps]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Placed stages are estimated, the routed one extracted; the final database
# gets its extracted parasitics at each corner, at SS and FF or as named
if {$stage eq "final"} {
    set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
    load_corners $build_dir/final.odb $corners
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
} elseif {$stage eq "route"} {
    load_corners $build_dir/route.odb {slow fast}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
} else {
    load_corners $build_dir/$stage.odb {slow fast}
    estimate_parasitics -placement
}

set ::clock_tree_built [expr {$stage ne "scan"}]
read_mode_sdc $mode

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set label [expr {[info exists ::env(TIMING_CORNERS)] ? "${stage}_${mode}_[join $corners _]" : "${stage}_$mode"}]
set lines [list [slack_line "$stage $mode"]]
if {$::clock_tree_built} {
    lappend lines "$stage $mode [report_clock_pin_slew]"
}
set handle [open $folder/$label.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$::clock_tree_built} {
    report_clock_arrivals
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
