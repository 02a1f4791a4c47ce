# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

Signed off: **SIGNOFF PASS** at commit 97bf3f1 (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable, each with its reason), and every own check passed. `make signoff` first ran in a fresh clone
of 6bd6dfb with an empty build folder, from synthesis to GDS and sign-off; its only misses were two rows of the
pending list with nothing failing under them. With those rows removed, `make signoff` ran again in that clone at
97bf3f1, rebuilt no stage, since no flow input had changed, and passed. See runs/07-clean-checkout-signoff.rst. No
pending row remains.

The RTL is frozen as of commit ba08b51, with the outline below (core width fixed in flow/common.tcl). A later RTL
change needs a reason from a report, a review or a failing test.

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs | closed, all runs pass |
| coverage and mutants | pass (99.7% lines, 99.7% branches; mutants 27 of 30 and 18 of 20), coverage in CI |
| constraints for func, shift, capture and bist; flow through placement | closed |
| scan stitching, clock tree, routing, GDS | closed (run 07) |
| signoff on the routed database, all four modes, SS, TT and FF | SIGNOFF PASS (run 07) |
| own checks: scan shift, BIST on the netlist, four-state reset, targets | pass on the final netlist (run 07) |
| RTL freeze and frozen outline | closed (ba08b51; die 131.220 x 209.952 um) |

Known limits, each written down in the documents: five surviving mutants (6, 24, 27, 99, 102) are argued by hand to
change no output, not proved; BIST_CTRL is cleared only by trst_n, not by Test-Logic-Reset through TMS; the BIST mask
must not be rewritten while start is 1; the per-engine list bank toggle has no functional effect in the engine
schedule; hold slack at FF is +4.2 ps. Power and IR figures rest on typical-only SRAM views and are estimates.

## Targets and results

Bench figures come from the signoff run of run 07 (commit 97bf3f1). Layout and timing figures come from the signoff
command on the routed database of runs/07-clean-checkout-signoff.rst (flow of commit 6bd6dfb, signoff at 97bf3f1).
Power figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench, targets script |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty | +37.2 ps (func, capture, bist), +686.8 ps (shift) | signoff slack |
| hold, all four modes, SS and FF | met, 8 ps uncertainty | +30.4 ps at SS, +4.2 ps at FF | signoff slack |
| port registers from the mean arrival | within 30 ps (signoff bar 47.2 ps, 5% of the period) | 19.4 ps | signoff clocks |
| clock skew and insertion, clk, SS | own targets | 68.6 ps, 396.9 ps | targets script |
| cells | about 50,000 | 49,298 synthesized, 56,972 placed at the end | signoff size and placement |
| utilization | 53% at the floorplan | 53.00% at the floorplan, 57.2% routed | targets script, signoff placement |
| outline (frozen) | rectangle 1.6 : 1 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um (26,074 um2) | signoff placement |
| SLVT share | at most 35% of cells | 11.9% | targets script |
| signal layers | M1 to M7 | M2 to M7 used | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch | scan shift simulation |
| BIST on the final netlist | passes, flags one injected fault | passes; flags exactly macro 1 | bist_netlist.py |
| control outputs after reset | none unknown | none unknown, RTL and netlist | tests/reset_x |
| DRC and LVS | clean | clean | signoff drc and lvs |
| power on the workload | (estimate) | 67.9 mW, 47.9 mW of it macros | signoff power |
| static IR drop | at most 2.4% at the workload | VDD 1.16%, VSS 2.05% | signoff ir, bumps as sources |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and the SRAM simulation models |
| model/ | bit-exact Python reference model, vector generator and its tests |
| tests/cases/ | vectors written by model/gen_cases.py |
| constraints/ | one SDC per mode |
| flow/ | synthesis, floorplan, power grid, placement and later stages, under make |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run log, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS counts as
signed off. It also needs Yosys 0.69 with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3 with pytest and docutils, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, document parse, bench, coverage and mutants through signoff, the flow through placement with its timing and target checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make timing`, `make check-targets` | placed timing per mode, and the floorplan and scan target check |
| `make backend` | scan stitching, clock tree, routing, finishing and GDS into build/flow/ |
| `make signoff` | the flow to GDS, `signoff run` on every check, then the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | scan shift and BIST simulations of the final netlist, the four-state reset simulation, the target figures, and the floorplan and scan target check on the final database |

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
