# ----------------------------------------------------------------------------
# vt_swap.tcl  Threshold swap by setup slack on the ECO database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_modes.tcl]

set eco_dir $root_dir/build/eco
set vt_dir  $root_dir/build/vt

# Every path through a swapped cell keeps this much setup slack at SS
set guard_ps 40

# Passes over the candidates, each a share of the remaining candidates tried
# in one batch and its floor.  A failing batch puts back the cells that its
# failing paths name, which are then not offered that flavour again in the
# pass; later passes offer them again in smaller batches, so that a cell put
# back beside another is tried once more with fewer neighbours swapped.
set passes {{0.5 1000} {0.25 100}}

# A cell's delay is assumed to fall by this share when it is swapped back
set revert_gain 0.3

load_modes $eco_dir/final.odb $eco_dir/final.spef slow

set db    [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Allowed pairs
# ----------------------------------------------------------------------------

# Pairs whose footprints differ are left out
set allowed [dict create]
set pairs_out {}
set handle [open $vt_dir/lef_pairs.txt]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set verdict [lrange $line 2 end]
    if {$verdict eq "equal"} {
        dict set allowed [lindex $line 0] [lindex $line 1] 1
    } else {
        lappend pairs_out $line
    }
}
close $handle
if {![dict size $allowed]} {
    error "vt: no allowed pair in lef_pairs.txt"
}

# ----------------------------------------------------------------------------
# Cells left alone
# ----------------------------------------------------------------------------

# First matching class wins; RTL register names mark the synchronizers
proc left_alone_class {cell instance} {
    set master [$instance getMaster]
    set master_name [$master getName]
    set name [$instance getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        return filler
    }
    if {[string match TAPCELL* $master_name]} {
        return tap
    }
    if {[string match TIE* $master_name]} {
        return tie
    }
    if {[string match ICG* $master_name]} {
        return clock_gate
    }
    if {[string match scan_lockup_* $name]} {
        return lockup_latch
    }
    if {[regexp {\.sync_stage[12]([^0-9]|$)} $name]} {
        return synchronizer
    }
    if {[regexp {u_reset_\w+\.(release_stage|reset_pipe)} $name]} {
        return reset_synchronizer
    }
    if {[$master isSequential]} {
        return sequential
    }
    if {[on_clock_network $cell]} {
        return clock_tree
    }
    if {[flavour $master_name] eq ""} {
        return other
    }
    return ""
}

# Candidates keep their timing pins for the slack queries
set left_alone [dict create]
set candidates {}
set outputs [dict create]
foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    set class [left_alone_class $cell $instance]
    if {$class ne ""} {
        dict incr left_alone $class
    } elseif {[flavour [[$instance getMaster] getName]] ne "R"} {
        lappend candidates $instance
        dict set outputs [$instance getName] [get_pins -of_objects $cell -filter "direction == output"]
    }
}
puts "vt: [llength $candidates] candidates; left alone: $left_alone"

# ----------------------------------------------------------------------------
# Starting figures
# ----------------------------------------------------------------------------

# Worst slack of each endpoint under the guard, over the modes, in ps
proc endpoints_under_guard {} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $::guard_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    return $worst
}

set start_endpoints [endpoints_under_guard]
set start_limits    [limit_checks]
set start_setup     [dict create]
foreach mode $vt_modes {
    dict set start_setup $mode [sta::format_time [sta::worst_slack_scene [sta::find_scene $mode] max] 2]
}
puts "vt: start setup $start_setup; [dict size $start_endpoints] endpoints under $guard_ps ps; limits $start_limits"

# ----------------------------------------------------------------------------
# Swap and check procedures
# ----------------------------------------------------------------------------

# Worst setup slack over the cell's outputs in every mode, in ps; a cell on
# no timed path ranks first
proc instance_slack {instance} {
    set worst 1e30
    foreach pin [dict get $::outputs [$instance getName]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap_to {instance tag} {
    set master_name [[$instance getMaster] getName]
    $instance swapMaster [$::db findMaster [flavour_name $master_name $tag]]
}

# Paths that fell under the guard, or under their own start where that was
# already lower, and slew or capacitance limits newly broken
proc violations {} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -slack_max $::guard_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set floor $::guard_ps
        if {[dict exists $::start_endpoints $endpoint]} {
            set floor [dict get $::start_endpoints $endpoint]
        }
        if {[get_property $path slack] < $floor - 1e-3} {
            lappend paths $path
        }
    }
    set pins {}
    foreach kind {slew capacitance} {
        set report [file join $::scratch_dir vt_violators.[pid].txt]
        report_check_types -max_$kind -violators -no_line_splits > $report
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
                lappend pins $name
            }
        }
        close $handle
        file delete $report
    }
    return [list $paths [lsort -unique $pins]]
}

# Cells of the batch to swap back for one failing path: those on the path
# with the largest delay first, until their assumed gain covers the deficit;
# failing that, batch cells that load the path's nets
proc path_culprits {path batch} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set floor $::guard_ps
    if {[dict exists $::start_endpoints $endpoint]} {
        set floor [dict get $::start_endpoints $endpoint]
    }
    set deficit [expr {$floor - [get_property $path slack]}]

    set on_path {}
    set loads {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
        if {$instance ne "NULL" && $instance ne ""} {
            set name [$instance getName]
            if {[dict exists $batch $name] && $previous ne "" && [get_property $pin direction] eq "output"} {
                lappend on_path [list [expr {$arrival - $previous}] $name]
            }
        }
        # Every net of the path, the one from an input port included
        if {[get_property $pin direction] eq "output" || $previous eq ""} {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set cell [sta::sta_to_db_inst [get_cells -of_objects $load]]
                if {$cell ne "NULL" && [dict exists $batch [$cell getName]]} {
                    lappend loads [$cell getName]
                }
            }
        }
        set previous $arrival
    }

    set culprits {}
    set gain 0.0
    foreach entry [lsort -real -decreasing -index 0 $on_path] {
        lassign $entry delay name
        lappend culprits $name
        set gain [expr {$gain + $::revert_gain * $delay}]
        if {$gain > $deficit} {
            break
        }
    }
    if {![llength $culprits]} {
        set culprits [lsort -unique $loads]
    }
    return $culprits
}

# Cells of the batch to swap back for a broken limit: the net's driver and
# the drivers of its inputs
proc limit_culprits {pin_name batch} {
    set culprits {}
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
        return {}
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        lappend culprits [[sta::sta_to_db_inst $cell] getName]
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                lappend culprits [[sta::sta_to_db_inst [get_cells -of_objects $upstream]] getName]
            }
        }
    }
    return [lmap name [lsort -unique $culprits] { expr {[dict exists $batch $name] ? $name : [continue]} }]
}

# ----------------------------------------------------------------------------
# Batches from the most slack down
# ----------------------------------------------------------------------------

# In each pass RVT is tried first for every candidate; LVT then for the SLVT
# cells that RVT failed. A cell that fails a flavour is not offered it again
# in the same pass.
set original [dict create]
foreach instance $candidates {
    dict set original [$instance getName] [[$instance getMaster] getName]
}
set round 0
set pass 0

foreach pass_setting $passes {
    lassign $pass_setting batch_share batch_floor
    incr pass
    set failed [dict create]
    foreach target {R L} {
        while {1} {
            set ranked {}
            foreach instance $candidates {
                set name [$instance getName]
                set master_name [[$instance getMaster] getName]
                set tag [flavour $master_name]
                if {$tag eq $target || $tag eq "R" || [dict exists $failed $name,$target]} {
                    continue
                }
                if {![dict exists $allowed $master_name [flavour_name $master_name $target]]} {
                    continue
                }
                set slack [instance_slack $instance]
                if {$slack >= $guard_ps} {
                    lappend ranked [list $slack $instance]
                }
            }
            if {![llength $ranked]} {
                break
            }
            incr round
            set ranked [lsort -real -decreasing -index 0 $ranked]
            set count [expr {min([llength $ranked], max($batch_floor, int($batch_share * [llength $ranked])))}]

            set batch [dict create]
            foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
                set instance [lindex $entry 1]
                dict set batch [$instance getName] [list $instance [[$instance getMaster] getName]]
                swap_to $instance $target
            }

            set reverted 0
            while {1} {
                lassign [violations] paths pins
                if {![llength $paths] && ![llength $pins]} {
                    break
                }
                set culprits {}
                foreach path $paths {
                    lappend culprits {*}[path_culprits $path $batch]
                }
                foreach pin $pins {
                    lappend culprits {*}[limit_culprits $pin $batch]
                }
                set culprits [lsort -unique $culprits]
                if {![llength $culprits]} {
                    # Nothing of the batch on or beside what broke: the whole
                    # batch goes back, which restores the round's start
                    if {![dict size $batch]} {
                        error "vt: [llength $paths] paths and [llength $pins] limits broken with no swapped cell to blame"
                    }
                    puts [format "vt: pass %d round %2d: %d paths and %d limits broken name no cell of the batch; its %d cells go back" \
                              $pass [expr {$round}] [llength $paths] [llength $pins] [dict size $batch]]
                    set culprits [dict keys $batch]
                }
                foreach name $culprits {
                    lassign [dict get $batch $name] instance master_name
                    $instance swapMaster [$db findMaster $master_name]
                    dict unset batch $name
                    dict set failed $name,$target 1
                    incr reverted
                }
            }
            set top [lindex $ranked 0 0]
            puts [format "vt: pass %d round %2d to %s: %5d tried from %8s ps down to %6.1f, %5d kept, %5d reverted, %4d s" \
                      $pass $round $target $count [expr {$top > 1e29 ? "untimed" : [format %.1f $top]}] \
                      [lindex $ranked [expr {$count - 1}] 0] [dict size $batch] $reverted [expr {[clock seconds] - $start_time}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Final check in every mode
# ----------------------------------------------------------------------------

lassign [violations] paths pins
if {[llength $paths] || [llength $pins]} {
    error "vt: [llength $paths] paths and [llength $pins] limits broken after the swap"
}

# ----------------------------------------------------------------------------
# Changes and summary
# ----------------------------------------------------------------------------

set swapped [dict create SL,L 0 SL,R 0 L,R 0]
set changes {}
foreach instance $candidates {
    set name [$instance getName]
    set before [dict get $original $name]
    set after  [[$instance getMaster] getName]
    if {$before ne $after} {
        dict incr swapped [flavour $before],[flavour $after]
        lappend changes [format "%-60s %-28s %s" $name $before $after]
    }
}
set handle [open $vt_dir/vt_changes.txt w]
puts $handle "# Generated by flow/vt_swap.tcl: instance, master before, master after"
puts $handle [join $changes \n]
close $handle

# Shares count every cell that carries a threshold implant, filler and taps
# excepted
set shares [dict create SL 0 L 0 R 0]
foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    set tag [flavour $master_name]
    if {$tag ne "" && ![string match FILLER* $master_name] && ![string match DECAP* $master_name] \
            && ![string match TAPCELL* $master_name]} {
        dict incr shares $tag
    }
}
set counted [tcl::mathop::+ {*}[dict values $shares]]

set lines {}
lappend lines "# Generated by flow/vt_swap.tcl"
lappend lines ""
lappend lines "Swapped cells"
foreach {key label} {SL,L "SLVT to LVT" SL,R "SLVT to RVT" L,R "LVT to RVT"} {
    lappend lines [format "  %-22s %7d" $label [dict get $swapped $key]]
}
lappend lines ""
lappend lines "Cells left alone"
foreach class {clock_tree clock_gate synchronizer reset_synchronizer lockup_latch sequential macro tap tie filler other} {
    lappend lines [format "  %-22s %7d" $class [expr {[dict exists $left_alone $class] ? [dict get $left_alone $class] : 0}]]
}
lappend lines ""
lappend lines "Pairs left out: [llength $pairs_out]"
foreach line $pairs_out {
    lappend lines "  $line"
}
lappend lines ""
lappend lines "Threshold shares of $counted cells (filler and taps excepted)"
foreach {tag label} {SL SLVT L LVT R RVT} {
    lappend lines [format "  %-22s %7d %6.1f%%" $label [dict get $shares $tag] [expr {100.0 * [dict get $shares $tag] / $counted}]]
}
lappend lines ""
lappend lines [format "Swap passes %d, rounds %d, %d s" $pass $round [expr {[clock seconds] - $start_time}]]
set handle [open $vt_dir/vt_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Database, DEF and parasitics
# ----------------------------------------------------------------------------

write_db  $vt_dir/final.odb
write_def $vt_dir/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $vt_dir/final.spef
