# ----------------------------------------------------------------------------
# vt_held.tcl  Low-threshold cells left by the swap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_modes.tcl]

set vt_dir [expr {[info exists ::env(VT_HELD_FROM)] ? $::env(VT_HELD_FROM) : "$root_dir/build/vt"}]
set result $::env(VT_HELD_RESULT)

# The swap's guard; see vt_swap.tcl
set guard_ps 40

load_modes $vt_dir/final.odb $vt_dir/final.spef slow

set db [ord::get_db]
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

# Standard cells still SLVT or LVT; the clock network stays as built
set held {}
set clock_cells 0
foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    set master_name [[$instance getMaster] getName]
    set tag [flavour $master_name]
    if {$tag ni {SL L} || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
        continue
    }
    if {[on_clock_network $cell]} {
        incr clock_cells
        continue
    }
    lappend held [list $cell $instance $master_name $tag]
}
if {![llength $held]} {
    error "vt_held: no low-threshold cell off the clock network in $vt_dir/final.odb"
}
if {[info exists ::env(VT_HELD_LIMIT)]} {
    set held [lrange $held 0 [expr {$::env(VT_HELD_LIMIT) - 1}]]
}
puts "vt_held: [llength $held] held cells, $clock_cells on the clock network"

# ----------------------------------------------------------------------------
# Worst setup path through each
# ----------------------------------------------------------------------------

set worst_paths [dict create]
foreach entry $held {
    lassign $entry cell instance
    set worst ""
    set endpoint "-"
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
    }
    dict set worst_paths [$instance getName] [list $worst $endpoint]
}
puts "vt_held: worst paths, [expr {[clock seconds] - $start_time}] s"

# ----------------------------------------------------------------------------
# Checks of a trial swap, with the swap's rule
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
        set report [file join $::scratch_dir vt_held.[pid].txt]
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
    error "vt_held: $vt_dir/final.odb already breaks a slew or capacitance limit"
}

# The first thing that a swap breaks: {kind endpoint slack}, kind one of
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
# One trial swap at a time
# ----------------------------------------------------------------------------

# An SLVT cell tries RVT and then LVT, an LVT cell RVT; each is swapped back
set trials [dict create]
set index 0
foreach entry $held {
    lassign $entry cell instance master_name tag
    set before [worst_through $cell]
    set outcome {}
    foreach target [expr {$tag eq "SL" ? {R L} : {R}}] {
        set twin [$db findMaster [flavour_name $master_name $target]]
        if {$twin eq "NULL"} {
            lappend outcome [list $target nopair - - -]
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
    dict set trials [$instance getName] [list $before $outcome]
    incr index
    if {$index % 100 == 0} {
        puts "vt_held: $index of [llength $held] trials, [expr {[clock seconds] - $start_time}] s"
    }
}

if {[llength [limit_violators]]} {
    error "vt_held: the trials left a limit broken"
}

# ----------------------------------------------------------------------------
# Leakage of the held cells at SS
# ----------------------------------------------------------------------------

# Liberty leakage from report_power with default activity, summed over the
# held cells, in mW
proc held_leakage {} {
    set report [file join $::scratch_dir vt_held_power.[pid].txt]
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
        error "vt_held: report_power gave $rows rows for [llength $::held] cells"
    }
    return [expr {$total * 1e3}]
}

set leakage_held [held_leakage]
foreach entry $held {
    lassign $entry cell instance master_name
    set twin [$db findMaster [flavour_name $master_name R]]
    if {$twin ne "NULL"} {
        $instance swapMaster $twin
    }
}
set leakage_rvt [held_leakage]
foreach entry $held {
    lassign $entry cell instance master_name
    $instance swapMaster [$db findMaster $master_name]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count_of {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set lines {}
lappend lines "# Generated by flow/vt_held.tcl from $vt_dir/final.odb, SS, four modes"
lappend lines ""
lappend lines "Low-threshold cells off the clock network: [llength $held]; clock network cells: $clock_cells"

# Worst slack through the cells
set buckets {{untimed "" ""} {{under 40} -1e30 40} {{40 to 45} 40 45} {{45 to 50} 45 50}
             {{50 to 100} 50 100} {{100 and above} 100 1e30}}
lappend lines ""
lappend lines "Worst setup slack through the cell (ps)"
lappend lines [format "  %-16s %6s %6s %6s" range SLVT LVT total]
foreach bucket $buckets {
    lassign $bucket label low high
    set counts [dict create]
    foreach entry $held {
        set slack [lindex [dict get $worst_paths [[lindex $entry 1] getName]] 0]
        if {$low eq "" ? $slack eq "" : ($slack ne "" && $slack >= $low && $slack < $high)} {
            dict incr counts [lindex $entry 3]
        }
    }
    lappend lines [format "  %-16s %6d %6d %6d" $label [count_of $counts SL] [count_of $counts L] \
                       [expr {[count_of $counts SL] + [count_of $counts L]}]]
}

# Endpoint groups with bit indices folded
set groups [dict create]
dict for {name figures} $worst_paths {
    lassign $figures slack endpoint
    set group [regsub -all {\[\d+\]} $endpoint {[*]}]
    set group [regsub {\$_\w+/\w+$} $group ""]
    dict lappend groups $group $slack
}
set ranked {}
dict for {group slacks} $groups {
    set timed [lmap slack $slacks {expr {$slack eq "" ? [continue] : $slack}}]
    set worst [expr {[llength $timed] ? [format %.2f [tcl::mathfunc::min {*}$timed]] : "-"}]
    lappend ranked [list $group [llength $slacks] $worst]
}
lappend lines ""
lappend lines "Endpoint groups of the worst paths, largest first"
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 14] {
    lappend lines [format "  %-64s %5d %8s" {*}$entry]
}

# Trials by what broke first
set labels {through "a path through the cell falls under its floor"
            beside  "a path beside the cell, through its input load, falls under its floor"
            limit   "a slew or capacitance limit breaks"
            nopair  "no twin of the next flavour"
            none    "nothing breaks: swappable alone"}
set counts [dict create]
set slvt_to_lvt 0
set losses {}
foreach entry $held {
    lassign $entry cell instance master_name tag
    lassign [dict get $trials [$instance getName]] before outcome
    dict incr counts $tag,[lindex $outcome 0 1]
    if {[llength $outcome] == 2 && [lindex $outcome 1 1] eq "none"} {
        incr slvt_to_lvt
    }
    set after [lindex $outcome 0 4]
    if {$before ne "-" && $after ne "-"} {
        lappend losses [expr {$before - $after}]
    }
}
lappend lines ""
lappend lines "Each cell swapped alone to RVT and back, checked with the swap's rule (every endpoint at"
lappend lines "least $guard_ps ps or its own slack before, no new slew or capacitance violator)"
lappend lines [format "  %-70s %6s %6s" "what breaks first" SLVT LVT]
foreach {kind label} $labels {
    lappend lines [format "  %-70s %6d %6d" $label [count_of $counts SL,$kind] [count_of $counts L,$kind]]
}
lappend lines "  SLVT cells that could go to LVT alone: $slvt_to_lvt"
if {[llength $losses]} {
    set losses [lsort -real $losses]
    set count [llength $losses]
    set below [llength [lmap loss $losses {expr {$loss < 10 ? $loss : [continue]}}]]
    lappend lines [format "  slack lost through the cell, ps: minimum %.1f, median %.1f, maximum %.1f; under 10 ps: %d of %d" \
                       [lindex $losses 0] [lindex $losses [expr {$count / 2}]] [lindex $losses end] $below $count]
}

lappend lines ""
lappend lines [format "Leakage of the held cells at SS (report_power, default activity): %.5f mW; all on RVT: %.5f mW" \
                   $leakage_held $leakage_rvt]

# Cells, worst first, each with its trials
lappend lines ""
lappend lines "Cells: instance, master, worst slack through it (ps), its endpoint; per trial: flavour, what"
lappend lines "breaks, endpoint, that endpoint's slack, worst slack through the cell after the swap (ps)"
set ordered {}
foreach entry $held {
    set name [[lindex $entry 1] getName]
    lassign [dict get $worst_paths $name] slack endpoint
    lappend ordered [list $name [lindex $entry 2] [expr {$slack eq "" ? 1e30 : $slack}] $endpoint]
}
foreach row [lsort -real -index 2 $ordered] {
    lassign $row name master_name slack endpoint
    set shown [expr {$slack > 1e29 ? "untimed" : [format %.2f $slack]}]
    lappend lines [format "  %-44s %-26s %8s  %s" $name $master_name $shown $endpoint]
    foreach trial [lindex [dict get $trials $name] 1] {
        lappend lines [format "      -> %-2s %-8s %-64s %8s %8s" {*}$trial]
    }
}

set handle [open $result w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 40] \n]
puts "vt_held: [expr {[clock seconds] - $start_time}] s"
