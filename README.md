# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

Not signed off. The design is routed and streamed to GDS, and the signoff command passes every check on it but
two, which stand in signoff/pending: routing (9 shorts of the VSS rails into the small macros' obstruction) and ir
(VSS drop 2.47% against 2.4% with the bumps as sources). The slew misses of run 05 were removed in run 06.
The own four-state netlist check fails on scan_out. The RTL is not frozen yet, so the outline is not frozen either.

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs | closed, all runs pass |
| coverage and mutants | pass (99.4% lines, 96.8% branches; mutants 27 of 30 and 18 of 20) |
| constraints for func, shift, capture and bist; flow through placement | closed |
| scan stitching, clock tree, routing, GDS | built (runs/04, runs/05) |
| signoff on the routed database | all checks pass but routing and ir (run 06 for layout and timing, run 05 for the rest) |
| own checks: scan shift, BIST on the netlist, targets | pass on the routed netlist |
| own check: four-state reset simulation | passes on the RTL, fails on the netlist (scan_out unknown after reset) |
| static IR drop with the bumps as sources | open: VDD 1.17%, VSS 2.47% against 2.4% |
| RTL freeze and frozen outline | open |

## Targets and results

Bench figures come from `signoff run --only bench` at commit 1bc9385 and later. Layout and timing figures come from
the signoff command on the routed database of runs/05-route-and-first-signoff.rst (flow of commit cfac967).
Power figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty | +30.2 ps (func, capture, bist), +712.5 ps (shift) | signoff slack, run 05 |
| hold, all four modes, SS and FF | met, 8 ps uncertainty | +33.3 ps at SS, +7.4 ps at FF | signoff slack, run 05 |
| port registers from the mean arrival | within 30 ps | 21.5 ps | signoff clocks, run 05 |
| cells | about 50,000 | 49,298 synthesized, 56,292 placed at the end | signoff size and placement |
| utilization | 53% at the floorplan | 53.00% at the floorplan, 56.9% routed | targets script, signoff placement |
| outline | rectangle 1.6 : 1 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um | signoff placement |
| SLVT share | at most 35% of cells | 12.1% | targets script, run 05 |
| signal layers | M1 to M7 | M2 to M7 used | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch | scan shift simulation, run 04 |
| BIST on the final netlist | passes, flags one injected fault | passes; flags exactly macro 1 | bist_netlist.py, run 05 |
| DRC and LVS | clean | clean | signoff drc and lvs, run 05 |
| power on the workload | (estimate) | 67.7 mW, 47.9 mW of it macros | signoff power, run 05 |
| static IR drop | at most 2.4% at the workload | VDD 1.17%, VSS 2.47% (miss) | signoff ir, run 05 |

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
| `make ci` | the test command: model tests, vector check, document parse, bench and mutants through signoff, the flow through placement with its timing and target checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make timing`, `make check-targets` | placed timing per mode, and the floorplan and scan target check |
| `make backend` | scan stitching, clock tree, routing, finishing and GDS into build/flow/ |
| `make signoff` | the flow to GDS, `signoff run` on every check, then the own checks |
| `make own-checks` | scan shift and BIST simulations of the final netlist, the four-state reset simulation, the target figures |

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
