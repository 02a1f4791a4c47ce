# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

load_corners $build_dir/cts.odb {slow fast}
set ::clock_tree_built 1
read_all_modes

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply only. A quarter of each layer's tracks is held
# back for pin access and the detailed router's detours.
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer 0.25
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$route_max_layer

# Any overflow stops the stage: detailed routing of a congested guide does not converge
set congestion $backend_dir/congestion.rpt
file delete -force $congestion
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
    write_db $backend_dir/route_congested.odb
    error "route: global route overflows ($message), see $congestion"
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
puts [slack_line "global route"]

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Global routes give longer wires than placement estimates; the paths that
# they break are repaired and rerouted incrementally. Extracted wires came out
# some 3% slower than this estimate, so slew and load keep a 10% margin.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
repair_timing -hold -hold_margin $route_hold_margin_ps -setup_margin $route_hold_setup_margin_ps
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    write_db $backend_dir/route_congested.odb
    error "route: incremental global route overflows ($message), see $congestion"
}

estimate_parasitics -global_routing
puts [slack_line "global repaired"]
report_clock_arrivals
report_design_area

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc      $backend_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

check_antennas -report_file $backend_dir/antenna.rpt

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

write_db $build_dir/route.odb
