# ----------------------------------------------------------------------------
# mildura_ldec_vt.toml  Sign-off of the threshold-voltage swap database
# ----------------------------------------------------------------------------

include  = ["signoff/mildura_ldec.limits.toml", "signoff/bumps.toml"]
design   = "eco/design.json"
patience = 4

# The swap changes no function, so the ECO's netlist and sources stand
[files]
synth = "build/eco/synth.v"
odb   = "build/vt/final.odb"
gds   = "build/vt/final.gds"

# ----------------------------------------------------------------------------
# Frozen ECO database
# ----------------------------------------------------------------------------

# Only the threshold-voltage flavour of a cell may change: every cell keeps
# its name, place and connections, and no wire, via or fill on any metal or
# via layer of the technology LEF may differ from release 1.1
[frozen]
start  = "build/eco/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
          "M8", "V8", "M9", "V9", "Pad"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk to ring_clk flops"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request", "u_config.acknowledge", "u_snapshot.request", "u_snapshot.acknowledge",
          "u_bist.busy", "u_bist.done"]
reason = "toggle requests and acknowledges of the two free-running handshakes, and BIST busy and done, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_control"]
to     = ["u_bist.u_start_sync.sync_stage1"]
reason = "the BIST start level from BIST_CTRL, through sync_2ff into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_config.held"]
to     = ["u_config.config_scale", "u_config.config_sat", "u_config.config_list_size"]
reason = "configuration words held in ring_clk and taken in clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.held"]
to     = ["u_snapshot.snapshot_in", "u_snapshot.snapshot_out", "u_snapshot.snapshot_dropped", "u_snapshot.snapshot_empty"]
reason = "counter snapshot held in clk and taken in ring_clk only when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.bist_control"]
to     = ["u_bist.mask"]
reason = "the macro mask is held in BIST_CTRL, which loads it only while start is 0, and is copied into clk when the synchronized start fires"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail_report"]
to     = ["u_tap.data_shift"]
reason = "the fail mask is held stable while done is 1 and enters BIST_STATUS only under the synchronized done"

[[crossing]]
scheme = "reset"
modes  = ["func", "capture", "bist"]
from   = ["rst_n"]
to     = ["u_reset_clk.release_stage"]
reason = "asynchronous assertion, release through two flops, then two plain flops to the logic"

[[crossing]]
scheme = "reset"
modes  = ["func", "capture", "bist"]
from   = ["ring_rst_n"]
to     = ["u_reset_ring.release_stage"]
reason = "asynchronous assertion, release through two flops, then two plain flops to the logic"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_clk.reset_pipe1", "u_reset_ring.reset_pipe1"]
reason = "test_mode bypasses the reset synchronizers so the tester drives the reset, held static around each capture"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.state", "u_tap.instruction", "u_tap.instruction_shift", "u_tap.data_shift", "u_tap.bist_control", "u_tap.tdo"]
reason = "IEEE 1149.1 asynchronous TAP reset with no release synchronizer; TMS is held at 1 across the release, so the controller stays in Test-Logic-Reset and no release race matters"

[[crossing]]
scheme = "other"
from   = ["u_snapshot.snapshot_in"]
to     = ["scan_out"]
reason = "scan_out carries shift data only; outside shift mode the tester does not sample it"

# ----------------------------------------------------------------------------
# Scan port budgets, as a share of each mode's clk period
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ----------------------------------------------------------------------------
# Swap targets
# ----------------------------------------------------------------------------

# Cells keep their places and nets their wires
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Every swap counts as a resize.  The plan may swap the 37,444 standard cells
# of release 1.1 outside the classes that it leaves alone (vt_summary.txt);
# placement and the clock tree repeat from build to build, so this count does
[[goal]]
figure = "cells_resized"
max    = 37444

# Leakage at 60% of release 1.1's 1.3734 mW and total power no higher than its
# 67.94212 mW, both from the power check of run 12
[[goal]]
figure = "leakage_power_mw"
max    = 0.8241

[[goal]]
figure = "power_mw"
max    = 67.94212

# Slack floors of the swap
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# The ten macros leak 128.9 uW each in their typical-only Liberty, 1.289 mW of
# release 1.1's 1.3734 mW, and no swap reaches them.  The standard cells'
# share (0.0844 mW) must come down to 60% as well.
[[goal]]
figure = "std_cell_leakage_mw"
value  = "leakage_power_mw - 1.289"
max    = 0.0507
