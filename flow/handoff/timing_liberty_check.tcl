# ----------------------------------------------------------------------------
# timing_liberty_check.tcl  Read-back of one corner's Liberty abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set corner $::env(HANDOFF_CORNER)
set model  [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/${design_name}_$corner.lib"}]

strict liberty {
    read_liberty $model
}

set cell [sta::find_liberty_cell $design_name]
if {$cell eq "NULL"} {
    error "liberty: $model has no cell $design_name"
}

# Every signal port of the netlist is a pin of the abstract, and no other.
# The model lists the supply ports as plain inputs without timing.
set declared {VDD VSS}
set handle [open $netlist]
while {[gets $handle line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
        if {$range eq ""} {
            lappend declared $name
            continue
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend declared "$name\[$bit\]"
        }
    }
}
close $handle

set pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} {
        lappend pins [$port name]
        continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
        lappend pins [[$members next] name]
    }
    $members finish
}
$ports finish

if {[lsort $pins] ne [lsort $declared]} {
    error "liberty: pins of $model differ from the ports of $netlist"
}
puts "timing_liberty_check: PASS $corner: read without a message, [llength $pins] pins as in the netlist"
