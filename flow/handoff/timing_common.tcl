# ----------------------------------------------------------------------------
# timing_common.tcl  Corners and checks of the timing views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set from_dir    [file normalize $::env(HANDOFF_FROM)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir    $handoff_dir/timing
set spef_file   $handoff_dir/$design_name.spef
set netlist     $work_dir/$design_name.v
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The flow unpacks each corner's cell views beside its databases; the SRAMs
# have one typical view, which serves every corner
set corner_dirs [dict create SS $from_dir/lib FF $from_dir/lib_fast TT $from_dir/lib_typical]

proc corner_libs {corner} {
    set libs {}
    foreach vt $::vt_tags {
        foreach group $::cell_groups {
            set base [string map [list * "[dict get $::vt_names $vt]_${corner}_nldm"] $group]
            lappend libs [dict get $::corner_dirs $corner]/asap7sc7p5t_${base}.lib
        }
    }
    return [concat $libs $::macro_libs]
}

# Cell views of the named corners, one scene each
proc read_corner_libs {corners} {
    if {[info commands suppress_message] ne ""} {
        source $::platform_dir/liberty_suppressions.tcl
    } else {
        suppress_msg 1212
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            if {![file readable $lib]} {
                error "no cell view $lib"
            }
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Warnings as errors
# ----------------------------------------------------------------------------

# Runs a script and fails on any warning that it raises, whether from Tcl
# commands or from the timer's readers
proc strict {label script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        error "$label: $result"
    }
    set warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $text]
    if {$warnings} {
        error "$label: $warnings warnings"
    }
    return $result
}

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

# Lines of an SDC file, without comments and blank lines
proc sdc_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return [lsearch -all -inline -not -regexp $lines {^#|^$}]
}

set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_case_analysis
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_timing_derate set_driving_cell
    set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_sense set_logic_zero set_logic_one
}
set sdc_queries {current_design get_ports get_pins get_clocks get_cells get_nets get_lib_cells list}

# Only constraint commands and object queries may stand in the file, so a
# source, a procedure or a variable fails; each required kind of constraint
# must be there. Returns the count of each command.
proc check_standalone {sdc required} {
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    set ::standalone_counts {}
    foreach command [concat $::sdc_commands $::sdc_queries] {
        $reader alias $command count_standalone $command
    }
    set status [catch {$reader invokehidden source $sdc} message]
    interp delete $reader
    if {$status} {
        error "sdc: [file tail $sdc] holds more than constraints: $message"
    }
    foreach command $required {
        if {![dict exists $::standalone_counts $command]} {
            error "sdc: [file tail $sdc] lacks the mode's $command"
        }
    }
    return $::standalone_counts
}

proc count_standalone {command args} {
    dict incr ::standalone_counts $command
    return $command
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------

# Worst setup and hold slack in ps at each loaded corner
proc worst_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        dict set figures $scene setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
        dict set figures $scene hold  [sta::format_time [sta::worst_slack_scene $scene min] 2]
    }
    return $figures
}
