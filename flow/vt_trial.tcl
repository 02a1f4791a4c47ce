# ----------------------------------------------------------------------------
# vt_trial.tcl  What holds each low-threshold cell that the swap left
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_modes.tcl]

set vt_dir [expr {[info exists ::env(VT_TRIAL_FROM)] ? $::env(VT_TRIAL_FROM) : "$root_dir/build/vt"}]
set result $::env(VT_TRIAL_RESULT)

# The swap's guard; see vt_swap.tcl
set guard_ps 40

load_modes $vt_dir/final.odb $vt_dir/final.spef slow

set db [ord::get_db]
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

proc flavour {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base tag]} {
        return $tag
    }
    return ""
}

proc flavour_name {master_name tag} {
    regsub {_(SL|L|R)$} $master_name _$tag
}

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

# Standard cells still SLVT or LVT, off the clock network, as in vt_held.tcl
set held {}
foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    set master_name [[$instance getMaster] getName]
    set tag [flavour $master_name]
    if {$tag ni {SL L} || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
        continue
    }
    if {[on_clock_network $cell]} {
        continue
    }
    lappend held [list $cell $instance]
}
if {![llength $held]} {
    error "vt_trial: no low-threshold cell off the clock network in $vt_dir/final.odb"
}
if {[info exists ::env(VT_TRIAL_LIMIT)]} {
    set held [lrange $held 0 [expr {$::env(VT_TRIAL_LIMIT) - 1}]]
}
puts "vt_trial: [llength $held] held cells"

# ----------------------------------------------------------------------------
# Checks, with the swap's rule
# ----------------------------------------------------------------------------

# Each endpoint's floor is the guard, or its own slack where that is lower
set floors [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $guard_ps -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $floors $endpoint] || $slack < [dict get $floors $endpoint]} {
        dict set floors $endpoint $slack
    }
}

proc limit_violators {} {
    set pins {}
    foreach kind {slew capacitance} {
        set report [file join $::scratch_dir vt_trial.[pid].txt]
        report_check_types -max_$kind -violators -no_line_splits > $report
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
                lappend pins [list $kind $name]
            }
        }
        close $handle
        file delete $report
    }
    return $pins
}

if {[llength [limit_violators]]} {
    error "vt_trial: $vt_dir/final.odb already breaks a slew or capacitance limit"
}

# The first thing that a swap breaks: {kind detail slack}, kind one of
# through (a path through the cell), beside (a path that does not pass the
# cell, slowed by its input load), limit, or none
proc first_break {cell} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -slack_max $::guard_ps -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set floor [expr {[dict exists $::floors $endpoint] ? [dict get $::floors $endpoint] : $::guard_ps}]
        set slack [get_property $path slack]
        if {$slack >= $floor - 1e-3} {
            continue
        }
        if {$worst eq "" || $slack - $floor < [lindex $worst 0]} {
            set worst [list [expr {$slack - $floor}] $path $endpoint $slack]
        }
    }
    if {$worst ne ""} {
        lassign $worst deficit path endpoint slack
        set own [lmap pin [get_pins -of_objects $cell] {get_full_name $pin}]
        set kind beside
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] in $own} {
                set kind through
                break
            }
        }
        return [list $kind $endpoint [format %.2f $slack]]
    }
    set pins [limit_violators]
    if {[llength $pins]} {
        return [list limit [join [lindex $pins 0] :] -]
    }
    return [list none - -]
}

proc worst_through {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

# ----------------------------------------------------------------------------
# One swap at a time
# ----------------------------------------------------------------------------

# An SLVT cell tries RVT and then LVT; an LVT cell tries RVT
set rows {}
set counts [dict create]
set index 0
foreach entry $held {
    lassign $entry cell instance
    set master_name [[$instance getMaster] getName]
    set tag [flavour $master_name]
    set before [worst_through $cell]
    set outcome {}
    foreach target [expr {$tag eq "SL" ? {R L} : {R}}] {
        set twin [$db findMaster [flavour_name $master_name $target]]
        if {$twin eq "NULL"} {
            lappend outcome [list $target nopair - -]
            continue
        }
        $instance swapMaster $twin
        set after [worst_through $cell]
        set break [first_break $cell]
        $instance swapMaster [$db findMaster $master_name]
        lappend outcome [list $target {*}$break $after]
        if {[lindex $break 0] eq "none"} {
            break
        }
    }
    set first [lindex $outcome 0]
    dict incr counts $tag,[lindex $first 1]
    lappend rows [list [$instance getName] $master_name $before $outcome]
    incr index
    if {$index % 100 == 0} {
        puts "vt_trial: $index of [llength $held] cells, [expr {[clock seconds] - $start_time}] s"
    }
}

# Each trial swaps back what it tried
if {[llength [limit_violators]]} {
    error "vt_trial: the trials left a limit broken"
}

# ----------------------------------------------------------------------------
# Leakage of the held cells at SS
# ----------------------------------------------------------------------------

# Liberty leakage from report_power at SS with default activity, as held and
# with every held cell on its RVT twin, summed over the held cells (mW)
proc held_leakage {} {
    set report [file join $::scratch_dir vt_trial_power.[pid].txt]
    report_power -scene [sta::find_scene func] -instances [lmap entry $::held {lindex $entry 0}] -digits 9 > $report
    set handle [open $report]
    set total 0.0
    set rows 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*[-\d.eE+]+\s+[-\d.eE+]+\s+([-\d.eE+]+)\s+[-\d.eE+]+\s+\S+} $line -> leakage]} {
            set total [expr {$total + $leakage}]
            incr rows
        }
    }
    close $handle
    file delete $report
    if {$rows != [llength $::held]} {
        error "vt_trial: report_power gave $rows rows for [llength $::held] cells"
    }
    return [expr {$total * 1e3}]
}

set leakage_held [held_leakage]
set masters [dict create]
foreach entry $held {
    set instance [lindex $entry 1]
    set master_name [[$instance getMaster] getName]
    dict set masters [$instance getName] $master_name
    set twin [$db findMaster [flavour_name $master_name R]]
    if {$twin ne "NULL"} {
        $instance swapMaster $twin
    }
}
set leakage_rvt [held_leakage]
foreach entry $held {
    set instance [lindex $entry 1]
    $instance swapMaster [$db findMaster [dict get $masters [$instance getName]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set labels {through "a path through the cell falls under its floor"
            beside  "a path beside the cell, through its input load, falls under its floor"
            limit   "a slew or capacitance limit breaks"
            nopair  "no twin of the next flavour"
            none    "nothing breaks: swappable alone"}
set lines {}
lappend lines "# Generated by flow/vt_trial.tcl from $vt_dir/final.odb, SS, four modes"
lappend lines "# Each held cell is swapped alone to RVT (SLVT cells then to LVT), checked with the swap's rule"
lappend lines "# (every endpoint at least $guard_ps ps or its own slack before, no new slew or capacitance"
lappend lines "# violator), and swapped back"
lappend lines ""
lappend lines "Held cells: [llength $held]"
lappend lines ""
lappend lines "First try (to RVT), what breaks"
lappend lines [format "  %-70s %6s %6s" "" SLVT LVT]
foreach {kind label} $labels {
    set slvt [expr {[dict exists $counts SL,$kind] ? [dict get $counts SL,$kind] : 0}]
    set lvt  [expr {[dict exists $counts L,$kind] ? [dict get $counts L,$kind] : 0}]
    lappend lines [format "  %-70s %6d %6d" $label $slvt $lvt]
}
set slvt_to_lvt 0
foreach row $rows {
    if {[llength [lindex $row 3]] == 2 && [lindex $row 3 1 1] eq "none"} {
        incr slvt_to_lvt
    }
}
lappend lines ""
lappend lines "SLVT cells that could go to LVT alone: $slvt_to_lvt"
# Slack that the first try costs the worst path through the cell
set losses {}
foreach row $rows {
    set after [lindex $row 3 0 4]
    if {[lindex $row 2] ne "-" && $after ne "-"} {
        lappend losses [expr {[lindex $row 2] - $after}]
    }
}
if {[llength $losses]} {
    set losses [lsort -real $losses]
    set count [llength $losses]
    set below [llength [lmap loss $losses {expr {$loss < 10 ? $loss : [continue]}}]]
    lappend lines ""
    lappend lines [format "Slack lost through the cell on the first try, ps: minimum %.1f, median %.1f, maximum %.1f; under 10 ps: %d of %d" \
                       [lindex $losses 0] [lindex $losses [expr {$count / 2}]] [lindex $losses end] $below $count]
}

lappend lines ""
lappend lines [format "Leakage of the held cells at SS (report_power, default activity): %.5f mW; all on RVT: %.5f mW" \
                   $leakage_held $leakage_rvt]
lappend lines ""
lappend lines "Cells: instance, master, worst slack through it (ps); per try: flavour, what breaks, endpoint,"
lappend lines "that endpoint's slack, worst slack through the cell after the swap (ps)"
foreach row [lsort -index 2 -real [lmap row $rows {expr {[lindex $row 2] eq "-" ? [continue] : $row}}]] {
    lassign $row name master_name before outcome
    lappend lines [format "  %-40s %-24s %8s" $name $master_name $before]
    foreach try $outcome {
        lappend lines [format "      -> %-2s %-8s %-64s %8s %8s" {*}$try]
    }
}
foreach row $rows {
    if {[lindex $row 2] eq "-"} {
        lassign $row name master_name before outcome
        lappend lines [format "  %-40s %-24s %8s" $name $master_name untimed]
        foreach try $outcome {
            lappend lines [format "      -> %-2s %-8s %-64s %8s %8s" {*}$try]
        }
    }
}

set handle [open $result w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 20] \n]
puts "vt_trial: [expr {[clock seconds] - $start_time}] s"
