# ----------------------------------------------------------------------------
# synth.tcl  Flat Yosys synthesis at the slow corner
# ----------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] common.tcl]

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set report   $::env(SYNTH_REPORT)
set sources  $::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Cells and macros are black boxes from their Liberty
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -G $parameter
    }
}

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$parameters {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -noabc
splitnets

# Registers take the name of the net they drive, so equivalence can pair them
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set constraint_file [file join [file dirname $netlist] abc.constr]
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_libs {}
foreach lib $slow_libs {
    foreach tag $abc_vt_tags {
        if {[string match "*_[dict get $vt_names $tag]_SS_*" [file tail $lib]] && ![string match *SEQ* $lib]} {
            lappend abc_libs -liberty $lib
        }
    }
}

setundef -zero
abc -D $abc_delay_ps {*}$abc_libs {*}$dont_use -constr $constraint_file

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$buffer_cell
check -mapped -assert

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $report stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $netlist
