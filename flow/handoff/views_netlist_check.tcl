# ----------------------------------------------------------------------------
# views_netlist_check.tcl  Netlist linked in OpenSTA against the Liberty views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# Every message from here on is judged below
sta::redirect_string_begin
suppress_msg 1212
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design_name
set messages [sta::redirect_string_end]
puts -nonewline $messages

# The fakeram Liberty views have no supply pins, so the VDD and VSS
# connections of the macros are the one warning allowed
set macros [lmap cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]
set problems 0
set excused 0
foreach line [split $messages \n] {
    if {![regexp {^(Warning|Error)} $line]} {
        continue
    }
    if {[regexp {instance \\?(\S+)\s+port (VDD|VSS) not found} $line -> instance]
        && [lsearch -exact $macros $instance] >= 0} {
        incr excused
    } else {
        incr problems
    }
}

set cells [llength [get_cells -quiet *]]
if {$problems > 0 || $cells == 0} {
    puts "views_netlist_check: FAIL $problems warnings or errors, $cells instances linked"
    exit 1
}
puts "views_netlist_check: PASS $cells instances linked, [llength $macros] macros, $excused macro supply pins without a Liberty pin"
