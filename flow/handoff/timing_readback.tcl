# ----------------------------------------------------------------------------
# timing_readback.tcl  One mode's delivered SDC and SPEF at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/${design_name}_$mode.sdc"}]
set spef   [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : $spef_file}]
set result $work_dir/readback_${mode}_$corner.txt
file delete $result

read_corner_libs $corner
strict netlist {
    read_verilog $netlist
    link_design $design_name
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net or pin that the SPEF names and the netlist lacks is a warning of the
# reader, and a net that it leaves out shows in the annotation report
strict spef {
    read_spef -corner $corner $spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set missing 0
foreach {line count} [regexp -all -inline -line {^Found (\d+) .*$} $annotation] {
    incr missing $count
}
if {[regexp -all -line {^Found \d+} $annotation] != 2 || $missing} {
    error "spef: $missing drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_standalone $sdc {create_clock}
strict sdc {
    read_sdc $sdc
}

# The timer's own copy of what it read must hold the delivered file's lines,
# in whatever order it lists the library cells
write_sdc -no_timestamp -digits 4 $work_dir/readback_${mode}_$corner.sdc
set delivered [sdc_lines $sdc]
if {[lsort $delivered] ne [lsort [sdc_lines $work_dir/readback_${mode}_$corner.sdc]]} {
    error "sdc: the timer holds other constraints than $sdc"
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The early and late arrival of each reference register at this corner turn
# the port delays into plain numbers for the abstract. The paths are read
# once the arrivals are found.
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set references {}
foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} [join $delivered \n]] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach side {min max} {
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                dict set references $pin $side [sta::format_time $time 4]
            }
        }
    }
}
set handle [open $work_dir/reference_${mode}_$corner.tcl w]
puts $handle [list set references $references]
close $handle

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [dict get [worst_slacks] $corner]

# Endpoints that no constraint reaches are counted, not judged, and those
# at a clock gate's own pins apart. The shift SDC leaves the gates' test
# enable without a constant, so that OpenSTA passes their clock edge, and
# those pins then have no timed path.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set listing [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $listing -> unconstrained
set pins [regexp -all -inline -line {^  \S+$} $listing]
if {[llength $pins] != $unconstrained} {
    error "readback: [llength $pins] unconstrained endpoints listed of $unconstrained"
}
set at_gates 0
foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects [get_pins [string trim $pin]]] ref_name]]} {
        incr at_gates
    }
}

set line [format "%-8s %-3s setup %8s hold %8s untimed %6d gates %6d" $mode $corner [dict get $figures setup] \
              [dict get $figures hold] $unconstrained $at_gates]
set handle [open $result.partial w]
puts $handle $line
close $handle
file rename -force $result.partial $result
puts $line
puts "timing_readback: PASS $mode $corner: SPEF on every driver, SDC read back unchanged, setup [dict get $figures setup] ps, hold [dict get $figures hold] ps"

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
