# ----------------------------------------------------------------------------
# common.tcl  Derates, port budgets and crossings shared by the modes
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drive and load at every port
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: LLR in and out
# ----------------------------------------------------------------------------

# Budgets are shares of the clk period: 65% before the inputs, since the
# detector drives its last stage unregistered, and 45% after the outputs
set clk_outside    [at_mean_arrival clk]
set clk_period     [get_property [get_clocks clk] period]
set llr_in_budget  [expr {ceil(0.65 * $clk_period)}]
set llr_out_budget [expr {ceil(0.45 * $clk_period)}]
set llr_inputs     [get_ports llr_in_*]
set llr_outputs    [get_ports llr_out_*]

set_input_delay  {*}$clk_outside -max $llr_in_budget  $llr_inputs
set_input_delay  {*}$clk_outside -min 0               $llr_inputs
set_output_delay {*}$clk_outside -max $llr_out_budget $llr_outputs
set_output_delay {*}$clk_outside -min 0               $llr_outputs

# ----------------------------------------------------------------------------
# clk: scan
# ----------------------------------------------------------------------------

set scan_budget [expr {0.45 * $clk_period}]
set scan_in     [get_ports scan_in*]
set scan_out    [get_ports scan_out*]

set_input_delay  {*}$clk_outside -max $scan_budget $scan_in
set_input_delay  {*}$clk_outside -min 0            $scan_in
set_output_delay {*}$clk_outside -max $scan_budget $scan_out
set_output_delay {*}$clk_outside -min 0            $scan_out

# ----------------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_period  [get_property [get_clocks ring_clk] period]
set ring_budget  [expr {0.45 * $ring_period}]
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# tck: TAP
# ----------------------------------------------------------------------------

# tap_tdo leaves on the falling edge and is taken by the next device on the rising one.
# The instruction register and BIST_CTRL also load on the falling edge, so paths
# between them and the rising-edge TAP flops have half a period, 20 ns.
set tap_outside [at_mean_arrival tck]
set tap_budget  [expr {0.45 * [get_property [get_clocks tck] period]}]
set tap_inputs  [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]

set_input_delay  {*}$tap_outside -max $tap_budget $tap_inputs
set_input_delay  {*}$tap_outside -min 0           $tap_inputs
set_output_delay {*}$tap_outside -max $tap_budget $tap_outputs
set_output_delay {*}$tap_outside -min 0           $tap_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n ring_rst_n trst_n}]

# Reset pins assert asynchronously and release through synchronizers, so only a bound applies
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
# Hold is meaningless for an input with no clock of its own
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between tck and clk
# ----------------------------------------------------------------------------

# BIST start and mask reach clk through a synchronizer with the mask held stable
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous clocks have no hold relation; the synchronizer takes either edge
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status reaches tck through a synchronizer with the fail mask held stable
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation; the synchronizer takes either edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
