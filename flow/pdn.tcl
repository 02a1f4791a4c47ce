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

# Each rail's 16 um pads sit on a 48 um grid, VSS offset by 24 um in x and y,
# centred on the die as in flow/bumps.py. M9 straps every 9.6 um per rail put
# two straps of its own rail under every pad, 4.8 um either side of its centre,
# since 24 um is two and a half pitches. M9 is 0.4 ohm a square, so a pad fed
# through a single strap drops twice as much.
set bump_pitch  24.0
set bump_pad    16.0
set m9_pitch    9.6
set m9_width    1.6

set die_box     [[ord::get_db_block] getDieArea]
set die_width   [expr {[$die_box dx] / 1000.0}]
set core_x      [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set bump_sites  [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_site  [expr {($die_width - $bump_pitch * ($bump_sites - 1)) / 2}]

# pdngen lays VSS first, at the offset, and VDD half a pitch to its east
set vss_strap   [expr {$first_site + $bump_pitch - $m9_pitch / 2}]
set m9_offset   [expr {fmod($vss_strap - $core_x, $m9_pitch)}]
set m9_spacing  [expr {$m9_pitch / 2 - $m9_width}]
puts [format "pdn: M9 straps every %.1f um per rail from %.3f um, first VSS pad at x %.3f um" \
          $m9_pitch [expr {$core_x + $m9_offset}] [expr {$first_site + $bump_pitch}]]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8  -offset 1.0   -spacing 0.544
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 12.0  -offset 2.0   -spacing 4.4
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -spacing $m9_spacing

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
