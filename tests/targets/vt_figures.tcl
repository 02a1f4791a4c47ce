# ----------------------------------------------------------------------------
# vt_figures.tcl  Leakage and near-critical endpoints at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database $::env(VT_FIGURES_ODB)
set spef     $::env(VT_FIGURES_SPEF)
set activity $::env(VT_FIGURES_ACTIVITY)
set result   $::env(VT_FIGURES_RESULT)
set bounds   $::env(VT_FIGURES_BOUNDS_PS)
file delete $result

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------

# The SS views are the ones unpacked beside the database; the SRAMs have a
# typical view only, which serves every corner
set view_dir [file dirname $database]/lib
source $platform_dir/liberty_suppressions.tcl
define_corners slow
foreach tag $vt_tags {
    foreach group $cell_groups {
        set base [string map [list * "[dict get $vt_names $tag]_SS_nldm"] $group]
        read_liberty -corner slow $view_dir/asap7sc7p5t_${base}.lib
    }
}
foreach lib $macro_libs {
    read_liberty -corner slow $lib
}
read_db $database
read_spef -corner slow $spef

# Functional constraints on the built tree; the SDC sources its shared part
# from the project root
set ::clock_tree_built 1
cd $root_dir
read_mode_sdc func

# ----------------------------------------------------------------------------
# Setup endpoints near the guard
# ----------------------------------------------------------------------------

set endpoints 0
set worst {}
set under [lmap bound $bounds { list $bound 0 }]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    incr endpoints
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    set under [lmap entry $under {
        lassign $entry bound count
        list $bound [expr {$slack < $bound ? $count + 1 : $count}]
    }]
}
if {$endpoints == 0} {
    error "no timed setup endpoint"
}

set lines [list "endpoints $endpoints" [format "worst_setup_ps %.2f" $worst]]
foreach entry $under {
    lappend lines "endpoints_under_[lindex $entry 0]_ps [lindex $entry 1]"
}

# ----------------------------------------------------------------------------
# Leakage with the workload's activity
# ----------------------------------------------------------------------------

# The activity file sets every pin that the workload toggled; it states the
# static probabilities that the state-dependent leakage tables read
if {$activity ne ""} {
    if {![file readable $activity]} {
        error "no activity file $activity"
    }
    namespace eval ::so {}
    source $activity

    set scene [sta::cmd_scene]
    set std_cell_watts 0.0
    set macro_watts 0.0
    set std_cells 0
    set macros 0
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set leakage [lindex [sta::instance_power $inst $scene] 2]
        if {[lsearch -exact $macro_names [get_property $inst ref_name]] >= 0} {
            set macro_watts [expr {$macro_watts + $leakage}]
            incr macros
        } else {
            set std_cell_watts [expr {$std_cell_watts + $leakage}]
            incr std_cells
        }
    }
    lappend lines "leakage_cells $std_cells" "leakage_macros $macros" \
        [format "leakage_std_cell_mw %.6f" [expr {1e3 * $std_cell_watts}]] \
        [format "leakage_macro_mw %.6f" [expr {1e3 * $macro_watts}]] \
        [format "leakage_total_mw %.6f" [expr {1e3 * ($std_cell_watts + $macro_watts)}]]
    report_power -corner slow
}

set handle [open $result w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
