# ----------------------------------------------------------------------------
# mildura_ldec_eco.toml  Sign-off of the mask-hold ECO database
# ----------------------------------------------------------------------------

include  = ["signoff/mildura_ldec.limits.toml", "signoff/bumps.toml"]
design   = "eco/design.json"
patience = 4

# stage = "place" or "route" judges an earlier ECO database
[vars]
stage = "final"

[files]
synth = "build/eco/synth.v"
odb   = "build/eco/$stage.odb"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen release database
# ----------------------------------------------------------------------------

# The ECO changes the next state of the ten mask registers of BIST_CTRL, adds
# their new load cone (eco_cell_*) and removes the ten multiplexers that the
# old cone leaves without a load; everything else is the release 1.0 layout
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_tap.bist_control*", "_47357_", "_47390_", "_47391_", "_47392_", "_47393_", "_47394_", "_47395_",
          "_47396_", "_47397_", "_47398_"]
reason = "u_tap.bist_control[10:1] load the mask only while start is 0 (logic); _47357_ and _47390_ to _47398_ are the release 1.0 mask-load multiplexers, removed with no load left (placement)"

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
# ECO targets
# ----------------------------------------------------------------------------

# A ten-bit load enable and its multiplexers, about two gates a bit
[[goal]]
figure = "cells_added"
max    = 25

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_resized"
max    = 0

# No release cell moves
[[goal]]
figure = "cells_moved"
max    = 0
