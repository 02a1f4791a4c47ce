# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top straps under the bumps
# ----------------------------------------------------------------------------

# The supply bumps of both rails share one array of 48 um pitch, centred on
# the die, with 16 um pads; flow/bump_sites.py reads these two settings and
# gives VDD the sites whose column and row add up to an even number, VSS the
# others. M8 and M9 straps every 8 um per rail, the two rails 4 um apart, put
# two whole straps of each rail under every pad, 2 and 6 um either side of its
# centre, since 48 um is six pitches. Both layers hold no signal wire, so the
# straps take the rule deck's widest M8 and M9, 2 um.
set bump_pitch  48.0
set bump_pad    16.0
set top_pitch   8.0
set top_width   2.0

# The first site along an edge, as in flow/bump_sites.py
proc first_bump_site {length} {
    global bump_pitch bump_pad
    set sites [expr {int(floor(($length - $bump_pad) / $bump_pitch)) + 1}]
    return [expr {($length - $bump_pitch * ($sites - 1)) / 2}]
}

set die_box     [[ord::get_db_block] getDieArea]
set core_box    [[ord::get_db_block] getCoreArea]
set first_x     [first_bump_site [expr {[$die_box dx] / 1000.0}]]
set first_y     [first_bump_site [expr {[$die_box dy] / 1000.0}]]

# pdngen centres VSS on the offset and VDD half a pitch further on: VSS is
# centred a quarter pitch past each site and VDD a quarter pitch before it
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set m9_offset   [expr {fmod($first_x + $top_pitch / 4 - [$core_box xMin] / 1000.0, $top_pitch)}]
set m8_offset   [expr {fmod($first_y + $top_pitch / 4 - [$core_box yMin] / 1000.0, $top_pitch)}]
puts [format "pdn: bumps every %.1f um from (%.3f, %.3f) um; M8 and M9 straps %.1f um wide every %.1f um per rail" \
          $bump_pitch $first_x $first_y $top_width $top_pitch]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8  -offset 1.0   -spacing 0.544
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset $m8_offset -spacing $top_spacing
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $m9_offset -spacing $top_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V8 cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supply pins run east to west on M4; the core M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list {*}$macro_names] -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins are not connected"
}

write_db $build_dir/pdn.odb
