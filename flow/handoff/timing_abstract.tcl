# ----------------------------------------------------------------------------
# timing_abstract.tcl  Liberty model of the block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

set corner $::env(HANDOFF_CORNER)
set model  $work_dir/model_$corner.lib

# One corner a session: with several loaded, the model takes the slow
# corner's clock-to-output at the fast one too
set_thread_count $::env(HANDOFF_THREADS)
read_corner_libs $corner
read_db $from_dir/final.odb
read_spef -corner $corner $spef_file

# ----------------------------------------------------------------------------
# Functional constraints without port drivers
# ----------------------------------------------------------------------------

# A driving cell on the clock port would count into every arc of the model,
# and the chip adds its own driver
set undriven $work_dir/abstract_func_$corner.sdc
set handle [open $undriven w]
puts $handle [join [lsearch -all -inline -not -glob [sdc_lines $handoff_dir/${design_name}_func.sdc] set_driving_cell*] \n]
close $handle

strict sdc {
    read_sdc $undriven
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The model takes no derate and keeps one clock-to-output arc per output,
# the late one, so timing_abstract_liberty.py replaces its port timing
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model.partial
file rename -force $model.partial $model
