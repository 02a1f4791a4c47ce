# ----------------------------------------------------------------------------
# common.tcl  Paths, libraries and settings of the flow stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set design_name  mildura_ldec
set flow_dir     [file normalize [file dirname [info script]]]
set root_dir     [file dirname $flow_dir]
set build_dir    $root_dir/build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $build_dir/lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT gives flops, clock gates, taps and ties; LVT and SLVT serve the logic
set vt_tags      {R L SL}
set vt_names     {R RVT L LVT SL SLVT}
set cell_groups  {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120 SEQ_*_220123}
set macro_names  {fakeram_256x128 fakeram7_256x34}

# Slow corner views, unpacked into the build area by the make rules
set slow_libs {}
foreach tag $vt_tags {
    foreach group $cell_groups {
        set base [string map [list * "[dict get $vt_names $tag]_SS_nldm"] $group]
        lappend slow_libs $lib_dir/asap7sc7p5t_${base}.lib
    }
}
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]

# Cells kept out of synthesis and repair
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DHL*
    DLL*
}

# ABC maps for delay against this target, leaving room for flops and wires
set abc_vt_tags     {L SL}
set abc_delay_ps    720
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff     3.9

set scan_cell   SDFHx1_ASAP7_75t_R
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_lo      {TIELOx1_ASAP7_75t_R L}
set tie_hi      {TIEHIx1_ASAP7_75t_R H}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL (die 131.220 x 209.952 um); zero derives it
# from the synthesized area at the target utilization
set core_width_um    126.9
set aspect_ratio     1.6
set utilization      0.53
set core_margin_um   2.16
set row_height_um    0.270
set site_width_um    0.054

# Tap spacing of place_macros.py, for the outline estimate
set tap_distance_um  25

# Global placement target density over the free rows
set place_density    0.62

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_min_layer  M2
set route_max_layer  M7
set clock_min_layer  M4

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set constraint_dir   $root_dir/constraints

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Reads a mode's SDC and stops on any object that it names and the netlist lacks
proc read_mode_sdc {mode} {
    rename ::sta::sta_warn ::sta::sta_warn_kept
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "sdc: $message"
        }
        ::sta::sta_warn_kept $id $message
    }
    set status [catch {read_sdc $::constraint_dir/$mode.sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_kept ::sta::sta_warn
    if {$status} {
        error "sdc: $mode.sdc: $result"
    }
}

# Libraries and wire estimates for a session on a saved database
proc load_views {database} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
    read_db $database
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_min_layer-$::route_max_layer
}
