# ----------------------------------------------------------------------------
# timing_extract.tcl  Parasitics and netlist of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set_thread_count $::env(HANDOFF_THREADS)
read_db $from_dir/final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one rule set, so one extraction serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.partial
file rename -force $spef_file.partial $spef_file

# ----------------------------------------------------------------------------
# Netlist for the read-back sessions
# ----------------------------------------------------------------------------

# Filler and tap cells have no timing view
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $netlist.partial
file rename -force $netlist.partial $netlist
