# ----------------------------------------------------------------------------
# timing_abstract_ports.tcl  Early and late port figures of the netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set corner $::env(HANDOFF_CORNER)
set model  $work_dir/model_$corner.lib
set result $work_dir/ports_$corner.txt
file delete $result

read_corner_libs $corner
strict netlist {
    read_verilog $netlist
    link_design $design_name
}
strict spef {
    read_spef -corner $corner $spef_file
}

# ----------------------------------------------------------------------------
# Constraints with the port delays at zero
# ----------------------------------------------------------------------------

# The functional constraints with their derates, but each port delay at 0 on
# its own clock edge, no uncertainty and no driving cell or load, so that a
# path gives the figure at the block's pins directly
set measured $work_dir/ports_func_$corner.sdc
set handle [open $measured w]
set delayed {}
foreach line [sdc_lines $handoff_dir/${design_name}_func.sdc] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?.* \[get_ports \{([^\}]+)\}\]$} \
             $line -> kind clock fall port]} {
        if {![dict exists $delayed $port]} {
            puts $handle "set_${kind}_delay 0 -clock \[get_clocks {$clock}\]$fall \[get_ports {$port}\]"
            dict set delayed $port $kind
        }
        continue
    }
    if {[regexp {^(set_clock_uncertainty|set_driving_cell|set_load) } $line]} {
        continue
    }
    puts $handle $line
}
close $handle

strict sdc {
    read_sdc $measured
}

proc picoseconds {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

set lines {}

# ----------------------------------------------------------------------------
# Inputs, with derates
# ----------------------------------------------------------------------------

# Setup is the latest data less the earliest clock plus the register's setup
# time, and hold the latest clock plus the hold time less the earliest data.
# Paths bounded by set_max_delay are no register checks and are left out.
set worst {}
foreach port [dict keys [dict filter $delayed value input]] {
    foreach data {rise fall} {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -${data}_from [get_ports $port] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {![$end is_check]} {
                    continue
                }
                set edge  [$end target_clk_edge]
                set clock [sta::get_name [$edge clock]]
                set arrival [$end data_arrival_time]
                set clock_delay [$end target_clk_delay]
                set margin [$end margin]
                if {$check eq "setup"} {
                    set value [expr {$arrival + $margin - $clock_delay}]
                } else {
                    set value [expr {$clock_delay + $margin - $arrival}]
                }
                set key [list $port $check $data $clock [edge_name [$edge transition]]]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
        }
    }
}
dict for {key value} $worst {
    lappend lines "input [join $key { }] [picoseconds $value]"
}

# ----------------------------------------------------------------------------
# Outputs, nominal, at each load of the model's table
# ----------------------------------------------------------------------------

# The chip derates the clock-to-output arcs as cell delays, so they are
# measured without derates
unset_timing_derate

set handle [open $model]
set text [read $handle]
close $handle
set templates [regexp -all -inline {lu_table_template\(\S+\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text]
if {[llength $templates] != 2} {
    error "abstract: $model has no single load table template"
}
set loads [lmap load [split [lindex $templates 1] ,] { string trim $load }]

# OpenSTA times a load set after the parasitics wrongly until they are read
# again, so the SPEF is read once more at each load
set outputs [dict keys [dict filter $delayed value output]]
foreach load $loads {
    set_load $load [get_ports $outputs]
    strict spef {
        read_spef -corner $corner $spef_file
    }
    set figures {}
    foreach transition {rise fall} {
        foreach {label side pick} {late max max early min min} {
            set ends [find_timing_paths -${transition}_to [get_ports $outputs] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 10]
            foreach end $ends {
                if {![$end is_output_delay]} {
                    continue
                }
                set port [get_full_name [[$end path] pin]]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
                    error "abstract: no launching clock on the path to $port"
                }
                set launch [edge_name $mark]
                set delay [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $launch]}]
                set key [list $port $label $transition $clock $launch]
                if {[dict exists $figures $key]} {
                    set delay [tcl::mathfunc::$pick $delay [dict get $figures $key]]
                }
                dict set figures $key $delay
            }
        }
    }
    dict for {key delay} $figures {
        lassign $key port label transition
        set slew [get_property [get_ports $port] slew_[expr {$label eq "late" ? "max" : "min"}]_$transition]
        lappend lines "output [join $key { }] $load [picoseconds $delay] [format %.4f $slew]"
    }
}

set handle [open $result.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $result.partial $result
puts "timing_abstract_ports: [dict size $worst] input figures, [llength $outputs] outputs at [llength $loads] loads"
