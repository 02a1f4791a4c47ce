# ----------------------------------------------------------------------------
# timing_clocks.tcl  Clock insertion and skew at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set corner $::env(HANDOFF_CORNER)
set result $work_dir/clocks_$corner.txt
file delete $result

set_thread_count $::env(HANDOFF_THREADS)
read_corner_libs $corner
read_db $from_dir/final.odb
read_spef -corner $corner $spef_file
strict sdc {
    read_sdc $handoff_dir/${design_name}_func.sdc
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture from a timed input or launch to a timed output
set timed_inputs  {llr_in_* scan_in* ring_in_* tap_tms tap_tdi}
set timed_outputs {llr_out_* scan_out* ring_out_* tap_tdo}

set port_registers {}
foreach pin [get_fanout -from [get_ports $timed_inputs] -endpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports $timed_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Each register's latency lies midway between its early and late arrival, as
# the port budgets count it; the SRAMs' clock pins are left out
source /opt/signoff/sdc.tcl
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc figures {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set lines {}
foreach clock {clk ring_clk tck} {
    if {![dict exists $arrivals $clock]} {
        error "clocks: $clock reaches no register"
    }
    set all    {}
    set ported {}
    dict for {pin corners} [dict get $arrivals $clock] {
        set latency [expr {[dict get $corners $corner] * 1e12}]
        lappend all $latency
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ported $latency
        }
    }
    if {![llength $ported]} {
        error "clocks: $clock has no port register"
    }
    set mean [lindex [figures $all] 2]
    set apart [tcl::mathfunc::max {*}[lmap latency $ported { expr {abs($latency - $mean)} }]]
    lappend lines [format "%s %s all %d %.1f %.1f %.1f %.1f" $clock $corner {*}[figures $all]]
    lappend lines [format "%s %s port %d %.1f %.1f %.1f %.1f %.1f" $clock $corner {*}[figures $ported] $apart]
}

set handle [open $result.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $result.partial $result
puts [join $lines \n]
