# ----------------------------------------------------------------------------
# views_netlist.tcl  Routed netlists with and without supply pins
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

# Filler and tap cells have no signal pin and no Liberty view, so both
# netlists leave them out
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
        if {[lsearch -not -regexp $types {POWER|GROUND}] < 0} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -include_pwr_gnd -remove_cells $physical_cells $::env(HANDOFF_DIR)/mildura_ldec.lvs.v
write_verilog -remove_cells $physical_cells $::env(HANDOFF_DIR)/mildura_ldec.v
