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

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# With the kit's model, OpenSTA passes no rising edge through a clock gate
# whose test enable is constant 1, and the registers behind it go untimed. A
# port case that reaches a gate's test enable is therefore moved to the other
# loads of the port's buffer tree, so the gate stays open without a constant.
proc held_gates {} {
    set held {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            dict set held [get_full_name $pin] 1
        }
    }
    return $held
}

proc tree_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set cell [$instance liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set output [get_pins -of_objects $instance -filter "direction == output"]
            lappend loads [list $pin [get_nets -of_objects $output] $output [$cell is_inverter]]
        } else {
            lappend loads [list $pin {} {} 0]
        }
    }
    return $loads
}

proc gates_below {net} {
    set name [get_full_name $net]
    if {[dict exists $::gate_counts $name]} {
        return [dict get $::gate_counts $name]
    }
    set count 0
    foreach load [tree_loads $net] {
        lassign $load pin below
        if {[dict exists $::held [get_full_name $pin]]} {
            incr count
        } elseif {$below ne ""} {
            incr count [gates_below $below]
        }
    }
    dict set ::gate_counts $name $count
    return $count
}

# Case pins for the loads of a net: the output of a buffer whose tree reaches
# no gate, or else the load pin itself, gates left out
proc tree_cases {net value} {
    set cases {}
    foreach load [tree_loads $net] {
        lassign $load pin below output inverts
        if {[dict exists $::held [get_full_name $pin]]} {
            continue
        }
        if {$below eq ""} {
            lappend cases [list $value [get_full_name $pin]]
            continue
        }
        set level [expr {$inverts ? 1 - $value : $value}]
        if {[gates_below $below]} {
            lappend cases {*}[tree_cases $below $level]
        } else {
            lappend cases [list $level [get_full_name $output]]
        }
    }
    return $cases
}

set held [held_gates]
set gate_counts {}
set opened {}
if {[dict size $held]} {
    foreach port [get_ports -quiet * -filter "direction == input"] {
        set name  [get_full_name $port]
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value ni {0 1}} {
            continue
        }
        set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
        if {![gates_below $net]} {
            continue
        }
        set cases [tree_cases $net $value]
        unset_case_analysis [get_ports $name]
        foreach case $cases {
            set_case_analysis [lindex $case 0] [get_pins [lindex $case 1]]
        }
        dict set opened $name [llength $cases]
    }
    set left [dict size [held_gates]]
    if {$left} {
        error "sdc: $left clock gates of the $mode mode keep a constant test enable"
    }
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
dict for {port count} $opened {
    puts $handle "# The case on $port is set instead on $count pins of its buffer tree,"
    puts $handle "# all but the test enables of [dict size $held] clock gates, because OpenSTA passes"
    puts $handle "# no rising edge through a gate whose test enable is constant. The gates"
    puts $handle "# are open in this mode all the same."
    puts $handle "#"
}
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

# Slack of the constraints as written, beside which the read-back is judged
set figures [dict get $original SS]
set handle [open $work_dir/original_$mode.txt w]
puts $handle [format "%-8s %-3s setup %8s hold %8s" $mode SS [dict get $figures setup] [dict get $figures hold]]
close $handle
