# ----------------------------------------------------------------------------
# timing_abstract_compare.tcl  Port slack of the netlist or the abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set model  [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/${design_name}_$corner.lib"}]
set result $work_dir/wrapper_${view}_$corner.txt
file delete $result

read_corner_libs $corner
if {$view eq "abstract"} {
    strict liberty {
        read_liberty -corner $corner $model
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The abstract sits in a wrapper whose ports lead straight to its pins, so
# both views are timed at the same ports
if {$view eq "netlist"} {
    strict netlist {
        read_verilog $netlist
        link_design $design_name
    }
    strict spef {
        read_spef -corner $corner $spef_file
    }
} else {
    set cell [sta::find_liberty_cell $design_name]
    if {$cell eq "NULL"} {
        error "liberty: $model has no cell $design_name"
    }
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        regsub {\[.*} [$port bus_name] {} name
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[lindex $bits 0]:[lindex $bits end]\] "
        }
        lappend names $name
        lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    }
    $ports finish

    set wrapper $work_dir/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design_name u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle

    strict wrapper {
        read_verilog $wrapper
        link_design ${design_name}_wrapper
    }
}

# ----------------------------------------------------------------------------
# Port constraints as plain numbers
# ----------------------------------------------------------------------------

# The functional constraints as the abstract was written, without driving
# cells. A port delay that counts from a reference register gets that
# register's arrival in the block at this corner instead: the late one for
# -max, the early one for -min, added at inputs and taken off at outputs.
source $work_dir/reference_func_$corner.tcl
set functional $handoff_dir/${design_name}_func.sdc
set numbers    $work_dir/wrapper_${view}_$corner.sdc
set handle [open $numbers w]
foreach line [sdc_lines $functional] {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind delay middle pin rest]} {
        set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
        set arrival [dict get $references $pin $side]
        set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s %s" $command $delay $middle $rest]
    } elseif {[string match "set_driving_cell*" $line]} {
        continue
    } elseif {$view eq "abstract" && [string match "*get_pins*" $line]} {
        continue
    } elseif {$view eq "abstract" && [string match "current_design *" $line]} {
        set line "current_design ${design_name}_wrapper"
    }
    puts $handle $line
}
close $handle

strict sdc {
    read_sdc $numbers
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slack of every port with a port delay, for a rising and a falling edge at
# the port: late is setup at an input and the longest clock-to-output at an
# output, early is hold and the shortest. The SDC's derates stay in place, as
# the chip times the block.
set timed {}
foreach line [sdc_lines $numbers] {
    if {[regexp {^set_(input|output)_delay .* \[get_ports \{([^\}]+)\}\]$} $line -> kind port]} {
        dict set timed $port $kind
    }
}

set lines {}
dict for {port kind} $timed {
    foreach {label side} {late max early min} {
        foreach transition {rise fall} {
            set slack [get_property [get_ports $port] slack_${side}_$transition]
            set slack [expr {abs($slack) > 1e20 ? "untimed" : [format %.3f $slack]}]
            lappend lines "$view $corner $port $kind $label $transition $slack"
        }
    }
}

foreach {group side} {llr_in_* from llr_out_* to ring_in_* from ring_out_* to {tap_tms tap_tdi} from tap_tdo to} {
    foreach delay {max min} {
        report_checks -$side [get_ports $group] -path_delay $delay -format full_clock_expanded -digits 2
    }
}

set handle [open $result.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $result.partial $result
puts "timing_abstract_compare: $view $corner: [dict size $timed] ports"
