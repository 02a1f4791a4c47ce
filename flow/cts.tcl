# ----------------------------------------------------------------------------
# cts.tcl  Clock tree with the SRAMs on the register tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $build_dir/scan.odb {slow fast}
read_all_modes

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that read and write them. They are taken off the clock
# and hung on a register leaf beside their pins once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# Registers clocked straight from the clk port, before the tree splits it
set free_registers {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend free_registers $inst
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins off the tree, [llength $free_registers] ungated clk registers"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Without the builder's dummy loads the first tree had 54 ps of skew at SS
# against 69 ps with them, and 30 ps less insertion delay
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the leaf buffer of the nearest ungated register. It then sees a
# leaf's arrival, and its 25 fF pin does not slow that leaf's registers.
proc distance {iterm inst} {
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0
          + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0}
}

foreach entry $sram_pins {
    lassign $entry pin old_net
    set nearest ""
    set best    1e12
    foreach register $free_registers {
        set gap [distance $pin $register]
        if {$gap < $best} {
            set best    $gap
            set nearest $register
        }
    }
    set leaf_net    [[$nearest findITerm CLK] getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set parent_net  [[$leaf_buffer findITerm A] getNet]

    set macro  [$pin getInst]
    set name   [string map {\\ "" . _ [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s/clk by %s from %s, beside %s (%.1f um)" [$macro getName] [$buffer getName] \
              [$parent_net getName] [$nearest getName] [expr {$best / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Leaves far from their parent
# ----------------------------------------------------------------------------

# The builder hung some leaves up to 96 um from their parent buffer. Such a
# wire reached the leaf with over 100 ps of slew and made the registers at the
# north-east corner, the LLR output flops among them, 37 ps later than the
# mean arrival. Each such leaf is fed from the nearest parent of its tree.
proc centre_gap_um {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax])
           + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set leaves  {}
set parents {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lappend leaves [list $inst [$driver getInst]]
    dict set parents [[$driver getInst] getName] [$driver getInst]
}

foreach entry $leaves {
    lassign $entry leaf parent
    set gap [centre_gap_um $leaf $parent]
    if {$gap <= $clock_leaf_reach_um} {
        continue
    }
    set tree    [regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] {}]
    set nearest $parent
    set best    $gap
    dict for {name candidate} $parents {
        if {[string match *_$tree $name] && [centre_gap_um $leaf $candidate] < $best} {
            set nearest $candidate
            set best    [centre_gap_um $leaf $candidate]
        }
    }
    if {$nearest ne $parent} {
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect [[$nearest findITerm Y] getNet]
        puts [format "cts: %s fed from %s at %.1f um, was %s at %.1f um" \
                  [$leaf getName] [$nearest getName] $best [$parent getName] $gap]
    }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_all_modes
estimate_parasitics -placement

puts [slack_line "cts tree"]
report_clock_arrivals
report_clock_skew -setup
report_design_area

write_db $backend_dir/cts_tree.odb
