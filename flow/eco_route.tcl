# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed routing of the nets that the ECO changed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set eco_dir $root_dir/build/eco

load_corners $eco_dir/place.odb {slow fast}

# Routed on the kept wires, the router still reworked every region (14 min an
# iteration) and stopped with DRT-1231 on an untouched scan pin, so every
# signal wire is removed and all nets are routed again from their guides
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

detailed_route \
    -output_drc      $eco_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

check_antennas -report_file $eco_dir/antenna.rpt

set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
if {$violations > 0} {
    error "eco: detailed route left $violations violations, see $eco_dir/route_drc.rpt"
}

write_db $eco_dir/route.odb
