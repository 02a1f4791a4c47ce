# ----------------------------------------------------------------------------
# vt_modes.tcl  Four-mode timing session at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

# backend.tcl sets the back-end's own thread count; the swap stage runs on
# the count that make gives it
set_thread_count $::env(VT_THREADS)

set vt_modes {func shift capture bist}

# Reports parsed by the procedures below
set scratch_dir [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]

# One scene per mode, all on the named corner's libraries and one extracted
# parasitics file. The mean-arrival helper of the SDCs keeps one list of
# referenced ports for the whole session, so it is cleared before each mode.
proc load_modes {database spef corner} {
    source $::platform_dir/liberty_suppressions.tcl
    set libs [corner_libs $corner]
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $database
    read_spef -name $corner $spef

    set ::clock_tree_built 1
    foreach mode $::vt_modes {
        set_mode $mode
        define_scene $mode -mode $mode -liberty $libs -spef $corner
        sta::set_cmd_scene [sta::find_scene $mode]
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        read_mode_sdc $mode
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slack of each endpoint of a mode under the given bound, in ps
proc endpoint_slacks {mode side bound} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -scenes [sta::find_scene $mode] -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

# Worst pin and violator count of the slew, capacitance and fanout limits
# over the modes, from the checker's own reports: {kind {value limit slack violators}}
proc limit_checks {} {
    set figures [dict create]
    foreach kind {slew capacitance fanout} {
        foreach violators {0 1} {
            set report [file join $::scratch_dir vt_limits.[pid].txt]
            if {$violators} {
                report_check_types -max_$kind -violators -no_line_splits > $report
            } else {
                report_check_types -max_$kind -no_line_splits > $report
            }
            set handle [open $report]
            set lines [split [read $handle] \n]
            close $handle
            file delete $report

            set rows {}
            foreach line $lines {
                if {[regexp {^\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> limit value slack]} {
                    lappend rows [list $value $limit $slack]
                }
            }
            if {$violators} {
                dict lappend figures $kind [llength $rows]
            } elseif {[llength $rows]} {
                dict set figures $kind [lindex $rows 0]
            } else {
                dict set figures $kind {- - -}
            }
        }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Cell flavours
# ----------------------------------------------------------------------------

# Threshold tag of a standard cell (SL, L or R), empty for any other master
proc flavour {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base tag]} {
        return $tag
    }
    return ""
}

proc flavour_name {master_name tag} {
    regsub {_(SL|L|R)$} $master_name _$tag
}

# A pin on a clock network in any mode marks the whole cell
proc on_clock_network {cell} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        foreach mode $::vt_modes {
            sta::set_cmd_scene [sta::find_scene $mode]
            if {[sta::is_clock $pin]} {
                return 1
            }
        }
    }
    return 0
}
