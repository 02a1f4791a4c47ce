# ----------------------------------------------------------------------------
# floorplan.tcl  Netlist, scan flops and outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every plain flop becomes a scan flop under its own name. Flops with an
# asynchronous reset (reset synchronizers, TAP) have no scan twin and stay.
# Until the chains are stitched each scan input takes the flop's own output,
# which adds no cell and keeps shift paths as short as a stitched neighbour.
set scan_master [$db findMaster $scan_cell]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQNx*_ASAP7_75t_* $master_name]} {
        continue
    }
    set name   [$inst getName]
    set nets   {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach term {CLK D QN} {
        [$scan_inst findITerm $term] connect [dict get $nets $term]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "floorplan: $swapped flops replaced by $scan_cell"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core at the target utilization. Taps take
# one site in every tap distance of each row, plus one at each row end.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_share [expr {2 * $site_width_um / $tap_distance_um}]

if {$core_width_um > 0} {
    set core_width $core_width_um
} else {
    # Die height is 1.6 times its width; the core sits a fixed margin inside
    set needed [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
    set margin $core_margin_um
    set a      $aspect_ratio
    set b      [expr {2 * $margin * ($a - 1)}]
    set core_width [expr {(-$b + sqrt($b * $b + 4 * $a * $needed)) / (2 * $a)}]
}

set site_pitch [expr {$site_width_um * 10}]
set core_width [expr {ceil($core_width / $site_pitch) * $site_pitch}]
set die_width  [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$aspect_ratio * $die_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin_um) / $row_height_um) * $row_height_um}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                     [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]] \
    -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan_init.odb
