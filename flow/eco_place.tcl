# ----------------------------------------------------------------------------
# eco_place.tcl  ECO cone insertion and placement on the release database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set eco_dir $root_dir/build/eco

load_corners $build_dir/final.odb {slow fast}
set ::clock_tree_built 1
read_all_modes
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Filler goes first, so that new cells find room; the router then tracks
# every net whose pins change from here on
remove_fillers
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone edits
# ----------------------------------------------------------------------------

set eco_cells       {}
set eco_changed     {}
set eco_cell_index  [dict create]

proc eco_pin_net {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no instance $instance in the release database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $instance/$pin drives no net"
    }
    lappend ::eco_changed $net
    return $net
}

proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    lappend ::eco_changed $net
    return $net
}

proc eco_cell {index master source} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master for $source"
    }
    set inst [odb::dbInst_create $::block $lib_master eco_cell_$index]
    dict set ::eco_cell_index $index $inst
    lappend ::eco_cells $inst
}

proc eco_connect {index pin net} {
    [[dict get $::eco_cell_index $index] findITerm $pin] connect $net
    lappend ::eco_changed $net
}

# The register keeps its name, place and clock; only its D pin moves to the
# new cone
proc eco_rewire_d {register net} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        error "eco: no register $register in the release database"
    }
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect $net
    lappend ::eco_old_d_nets $old_net
    lappend ::eco_changed $old_net $net
}

set eco_old_d_nets {}
source $eco_dir/cone.tcl
puts "eco: [llength $eco_cells] cells added, [llength $eco_old_d_nets] D pins moved"

# Each new cell starts at the mean place of the placed cells that it joins,
# release cells first, so a cell between two new cells waits for them
set unplaced $eco_cells
while {[llength $unplaced]} {
    set waiting {}
    foreach cell $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE"} {
                    lassign [$inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} {
            lappend waiting $cell
            continue
        }
        $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $cell setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: [llength $waiting] new cells join no placed cell"
    }
    set unplaced $waiting
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A net with no load left loses its driving gate, and that gate's inputs are
# checked in turn; registers, macros and clock cells are never removed
proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set eco_removed {}
set pending $eco_old_d_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net isSpecial] || [eco_loads $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)} $master] || [$driver isDoNotTouch]} {
        continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
            set outputs_loaded 1
        }
    }
    if {$outputs_loaded} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
            lappend pending $input_net
            lappend eco_changed $input_net
        }
    }
    lappend eco_removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    set eco_changed [lsearch -all -inline -not -exact $eco_changed $net]
    odb::dbNet_destroy $net
}
puts "eco: [llength $eco_removed] dead cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every release cell is locked while the new cells are legalized
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# By name, not by handle, so that two runs edit the database in one order
set rerouted {}
foreach name [lsort -unique [lmap net $eco_changed { $net getName }]] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

estimate_parasitics -global_routing
puts [slack_line "eco placed"]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $eco_dir/eco_changes.txt w]
puts $report "added [llength $eco_cells]"
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts $report [format "  %-14s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "removed [llength $eco_removed]"
foreach entry $eco_removed {
    puts $report "  $entry"
}
puts $report "rerouted [llength $rerouted]"
foreach name $rerouted {
    puts $report "  $name"
}
close $report

write_db $eco_dir/place.odb
