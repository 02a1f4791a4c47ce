# ----------------------------------------------------------------------------
# backend.tcl  Corners, settings and procedures of the back-end stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set backend_dir     $root_dir/build/backend
set backend_threads 8
set_thread_count $backend_threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup at SS, hold at SS and FF, clock slew at TT; the SRAMs have one
# typical view, which serves every corner
set corner_libs [dict create \
    slow    $lib_dir \
    fast    $build_dir/lib_fast \
    typical $build_dir/lib_typical]
set corner_tags [dict create slow SS fast FF typical TT]

proc corner_libs {corner} {
    set tag [dict get $::corner_tags $corner]
    set libs {}
    foreach vt $::vt_tags {
        foreach group $::cell_groups {
            set base [string map [list * "[dict get $::vt_names $vt]_${tag}_nldm"] $group]
            lappend libs [dict get $::corner_libs $corner]/asap7sc7p5t_${base}.lib
        }
    }
    return [concat $libs $::macro_libs]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated as M5, where the tree mostly runs. The platform's
# estimate assumes a far more resistive layer and makes the tree deep and late.
set clock_wire_layer    M5
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size  20
set clock_cluster_um    30
set clock_max_slew_ps   70
set clock_leaf_reach_um 60

# Registers on port paths sit within this of their clock's mean arrival
set port_skew_ps 30

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin_ps             10
set hold_margin_ps              15

# Legalization, detailed routing and extraction took up to 11 ps of fast-corner
# hold from what global route estimated (run 07), so the last repair adds more
# where setup can spare it. Without that bound the LLR input paths gave their
# setup slack to hold buffers, down to +11 ps at SS.
set route_hold_margin_ps        25
set route_hold_setup_margin_ps  40

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Each gap takes filler of its neighbours' threshold implant
set filler_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
set rcx_rules    $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Libraries of the named corners, the database and the wire estimates
proc load_corners {database corners} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_min_layer-$::route_max_layer
    set_dont_use [concat $::dont_use_cells [list $::tap_cell]]
}

# The functional constraints with every mode control free, so that one repair
# covers the paths of all four modes: scan shift and capture through the scan
# muxes, reset bypass and BIST collars
proc read_all_modes {} {
    read_mode_sdc func
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins -of_objects [get_cells {*bist_sel$*}] -filter "direction == output"]
    set_max_transition -clock_path $::clock_max_slew_ps [all_clocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total slack of setup and hold at each loaded corner, in ps
proc slack_line {label} {
    set fields {}
    foreach scene [sta::scenes] {
        set setup_wns [sta::format_time [sta::worst_slack_scene $scene max] 1]
        set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
        set hold_wns  [sta::format_time [sta::worst_slack_scene $scene min] 1]
        set hold_tns  [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]
        lappend fields [format "%-7s setup %7s / %9s  hold %7s / %9s" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    return [format "%-14s %s" $label [join $fields "   "]]
}

# Registers that a timed port reaches or that reach a timed port
set timed_inputs  {llr_in_* scan_in* ring_in_* tap_tms tap_tdi}
set timed_outputs {llr_out_* scan_out* ring_out_* tap_tdo}

proc port_registers {} {
    set names {}
    foreach pin [get_fanout -from [get_ports $::timed_inputs] -endpoints_only -flat -trace_arcs enabled] {
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports $::timed_outputs] -startpoints_only -flat -trace_arcs enabled] {
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            lappend names [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return [lsort -unique $names]
}

# Insertion delay and skew of each clock, and how far its port registers lie
# from the mean arrival, at every loaded corner
proc report_clock_arrivals {} {
    set registers [port_registers]
    set arrivals  [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock [dict keys $arrivals] {
        foreach scene [sta::scenes] {
            set corner $scene
            set values {}
            set ported {}
            dict for {pin corners} [dict get $arrivals $clock] {
                if {![dict exists $corners $corner]} {
                    continue
                }
                set latency [expr {[dict get $corners $corner] * 1e12}]
                lappend values $latency
                set instance [get_full_name [get_cells -of_objects $pin]]
                if {[lsearch -sorted -exact $registers $instance] >= 0} {
                    lappend ported [list $latency $instance]
                }
            }
            if {![llength $values]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set worst 0.0
            set worst_name -
            foreach entry $ported {
                lassign $entry latency instance
                if {abs($latency - $mean) > $worst} {
                    set worst      [expr {abs($latency - $mean)}]
                    set worst_name $instance
                }
            }
            set verdict [expr {$worst > $::port_skew_ps ? "OVER" : "within"}]
            puts [format "clock %-8s %-7s sinks %6d  insertion mean %6.1f min %6.1f max %6.1f skew %6.1f ps  %4d port registers %s %5.1f ps of the mean (%s)" \
                      $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $ported] $verdict $worst $worst_name]
        }
    }
}
