# ----------------------------------------------------------------------------
# vt_check.tcl  Timing, limits and leakage of a database at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_modes.tcl]

set corner $::env(VT_CHECK_CORNER)
set folder $::env(VT_CHECK_FROM)
set result $::env(VT_CHECK_RESULT)

load_modes $folder/final.odb $folder/final.spef $corner

# Leakage of the standard cells and of the macros at the loaded corner, in W
proc leakage_figures {} {
    set report [file join $::scratch_dir vt_power.[pid].txt]
    report_power -scene [lindex [sta::scenes] 0] -digits 5 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    file delete $report

    set total ""
    set macro ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total $value
        }
        if {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro $value
        }
    }
    if {$total eq "" || $macro eq ""} {
        error "vt: report_power gave no leakage lines"
    }
    return [list [expr {$total - $macro}] $macro]
}

# ----------------------------------------------------------------------------
# Slack per mode
# ----------------------------------------------------------------------------

set lines [list [format "%-22s %s" corner $corner] [format "%-22s %s" database $folder/final.odb]]
foreach mode $vt_modes {
    set scene [sta::find_scene $mode]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set hold  [sta::format_time [sta::worst_slack_scene $scene min] 2]
    set near  [endpoint_slacks $mode max 70]
    set under_50 [llength [lmap slack $near { expr {$slack < 50 ? 1 : [continue]} }]]
    lappend lines [format "%-22s %-8s %10s" setup_ps $mode $setup]
    lappend lines [format "%-22s %-8s %10s" hold_ps $mode $hold]
    lappend lines [format "%-22s %-8s %10d" setup_under_50ps $mode $under_50]
    lappend lines [format "%-22s %-8s %10d" setup_under_70ps $mode [llength $near]]
}

# ----------------------------------------------------------------------------
# Limits and leakage
# ----------------------------------------------------------------------------

# value, limit, slack and violators; slew in ps, capacitance in fF
dict for {kind figures} [limit_checks] {
    lappend lines [format "%-22s %s" max_$kind [join $figures " "]]
}

lassign [leakage_figures] cells macros
lappend lines [format "%-22s %.4e" leakage_cells_w $cells]
lappend lines [format "%-22s %.4e" leakage_macros_w $macros]

set handle [open $result.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $result.partial $result
puts [join $lines \n]
