# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold slack through route-stage hold buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set database  $::env(HOLD_DATABASE)
set spef      $::env(HOLD_SPEF)
set reference $::env(HOLD_REFERENCE)
set corner    $::env(HOLD_CORNER)
set mode      $::env(HOLD_MODE)
set output    $::env(HOLD_OUTPUT)

foreach file [list $database $spef $reference] {
    if {![file readable $file]} {
        error "hold_buffers: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Hold buffers of the global route repair
# ----------------------------------------------------------------------------

# repair_timing names its hold buffers hold<n> at every stage, so those of the
# clock tree stage are told apart by their presence in its database
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set earlier [dict create]
foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set earlier [$inst getName] 1
    }
}
odb::dbDatabase_destroy $reference_db

# ----------------------------------------------------------------------------
# Corner libraries, database and parasitics
# ----------------------------------------------------------------------------

set corner_dirs [dict create slow $lib_dir fast $build_dir/lib_fast typical $build_dir/lib_typical]
set corner_tags [dict create slow SS fast FF typical TT]
if {![dict exists $corner_tags $corner]} {
    error "hold_buffers: unknown corner $corner"
}

set libraries {}
foreach vt $vt_tags {
    foreach group $cell_groups {
        set base [string map [list * "[dict get $vt_names $vt]_[dict get $corner_tags $corner]_nldm"] $group]
        lappend libraries [dict get $corner_dirs $corner]/asap7sc7p5t_${base}.lib
    }
}
lappend libraries {*}$macro_libs

source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
    if {![file readable $library]} {
        error "hold_buffers: $corner library $library is missing"
    }
    read_liberty $library
}
read_db $database

# Every placed cell but filler and taps needs a timing view of this corner
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
set unlinked {}
foreach master $masters {
    if {![string match FILLER* $master] && ![string match TAPCELL* $master] && [get_lib_cells -quiet */$master] eq ""} {
        lappend unlinked $master
    }
}
if {[llength $unlinked]} {
    error "hold_buffers: no $corner view of [llength $unlinked] masters, such as [lindex $unlinked 0]"
}

set buffers {}
foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $earlier $name]} {
        lappend buffers $name
    }
}
if {![llength $buffers]} {
    error "hold_buffers: no hold buffers in $database that $reference lacks"
}
set members [dict create]
foreach name $buffers {
    dict set members $name 1
}

read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "hold_buffers: $spef leaves nets of $database without parasitics: $annotation"
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Unrelated clock pairs warn on every path search
sta::suppress_msg 1010
set ::clock_tree_built 1
read_mode_sdc $mode

set hold_wns  [sta::worst_slack_cmd min]
set setup_wns [sta::worst_slack_cmd max]
if {abs($hold_wns) > 1e-6} {
    error "hold_buffers: no hold check timed in $mode at $corner"
}

# ----------------------------------------------------------------------------
# Slack, delay and surroundings of each buffer
# ----------------------------------------------------------------------------

proc value {pin property} {
    set value [get_property $pin $property]
    return [expr {$value eq "INF" || abs($value) > 1e20 ? "-" : [format %.3f $value]}]
}

set llr_ports  [lmap port [get_ports llr_in_*] { get_full_name $port }]
set scan_ports [lmap port [get_ports {scan_in* scan_out*}] { get_full_name $port }]

set handle [open $output.partial w]
puts $handle [join [list "#" $corner $mode [file normalize $database] [file normalize $spef] \
                        [format %.3f [expr {$hold_wns * 1e12}]] [format %.3f [expr {$setup_wns * 1e12}]] \
                        [llength $buffers]] \t]
foreach name $buffers {
    set cell   [get_cells $name]
    set master [get_property [get_property $cell liberty_cell] name]
    if {![get_property [get_property $cell liberty_cell] is_buffer]} {
        error "hold_buffers: $name is a $master, not a buffer"
    }
    set buffer_input  [get_pins $name/A]
    set buffer_output [get_pins $name/Y]

    # Early arrivals of both pins give the derated cell delay of each edge
    set delays {}
    foreach edge {rise fall} {
        set at_input  [value $buffer_input arrival_min_$edge]
        set at_output [value $buffer_output arrival_min_$edge]
        lappend delays [expr {$at_input eq "-" || $at_output eq "-" ? "-" : [format %.3f [expr {$at_output - $at_input}]]}]
    }

    set downstream {}
    foreach other [get_fanout -from $buffer_output -flat -only_cells -trace_arcs all] {
        set other_name [get_full_name $other]
        if {$other_name ne $name && [dict exists $members $other_name]} {
            lappend downstream $other_name
        }
    }

    set ends {}
    foreach pin [get_fanout -from $buffer_output -flat -endpoints_only -trace_arcs all] {
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0} {
            lappend ends [expr {$pin_name in $scan_ports ? "scan_port" : "port"}]
        } else {
            set end_cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fakeram* $end_cell]} {
                lappend ends macro
            } elseif {[string match DLL* $end_cell] || [get_property $pin lib_pin_name] eq "SI"} {
                lappend ends scan_pin
            } else {
                lappend ends register
            }
        }
    }

    set starts {}
    foreach pin [get_fanin -to $buffer_input -flat -startpoints_only -trace_arcs all] {
        set pin_name [get_full_name $pin]
        if {$pin_name in $llr_ports} {
            lappend starts llr_port
        } elseif {$pin_name in $scan_ports} {
            lappend starts scan_port
        }
    }

    puts $handle [join [list $name $master \
                            [value $buffer_output slack_min_rise] [value $buffer_output slack_min_fall] {*}$delays \
                            [value $buffer_input slew_min] [value $buffer_output slew_min] \
                            [join [lsort -unique $starts] ,] [join [lsort -unique $ends] ,] [llength $ends] \
                            [join $downstream ,]] \t]
}
close $handle
file rename -force $output.partial $output

puts [format "hold_buffers: %s %s  %d hold buffers  hold WNS %.2f ps  setup WNS %.2f ps" \
          $corner $mode [llength $buffers] [expr {$hold_wns * 1e12}] [expr {$setup_wns * 1e12}]]
