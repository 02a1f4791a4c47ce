# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

The current release is 1.2, made in run 15 (runs/15-release-1.2.rst) at commit bd38d1a. It is **not signed off**:
its sign-off ends **SIGNOFF OPEN** on one goal that cannot be met as set (below). In the clone of run 14, whose
release 1.0 and 1.1 stages were built from an empty build folder, `make signoff SIGNOFF_FLAGS=--record` at bd38d1a
signed off the release 1.0 database (**SIGNOFF PASS**, 28 passed) and the release 1.1 ECO built on it (**SIGNOFF
PASS**, 29 passed, [frozen] judged and passed), ran the own checks on both, all passing, then rebuilt the threshold
swap on the ECO database and signed it off: 28 checks passed, [frozen] judged and passed with no cell added, removed
or moved and no wire changed, and the goals check is open on leakage_power_mw alone. The own checks on the swapped
database pass except the targets script's whole-block leakage bound at SS, a listed miss for the same reason.
`make handoff` then built all 18 views from the swapped database and read each back, with the Liberty abstracts
within 0.05 ps of the derated netlist on all 4,248 port checks. `signoff run signoff/mildura_ldec_vt.toml --release`
ended **SIGNOFF FAIL** on the same goal alone (29 passed, record 18 of 18), since a release allows nothing open. All
of this ran at bd38d1a, which changes no input of a release 1.0 or ECO stage, so `make signoff` rebuilt only the
swap (the stamps compare content). Run 16 (runs/16-held-cells.rst) read the same database again: a per-cell trial of
the cells left below RVT, the hold-buffer count, and the cause of the swap's gain on the worst path. From a7da579 the
swap's procedures stand in flow/vt_modes.tcl, so `make signoff` there rebuilds the swap stage. `make signoff` at
b6b8c11 in the same clone rebuilt the swap with the same 36,695 changes and ended as run 15 did: release 1.0 and the
ECO SIGNOFF PASS, the swap SIGNOFF OPEN on the same goal alone (run 16).

The open goal: the release 1.2 configuration asks for the block's leakage at TT to fall to 60% of release 1.1's
(0.8241 mW of 1.3734 mW, run 12). The ten SRAM macros leak 128.9 uW each in their typical-only Liberty, 1.289 mW in
all, which is above the bound before any standard cell is counted, and a threshold swap reaches only standard cells.
The goal stays in the configuration and stands in signoff/pending with that reason. The standard cells' share has a
goal of its own (std_cell_leakage_mw, 60% of release 1.1's 0.0844 mW), which passes at 0.0201 mW.

What changed in release 1.2, and why:

- Leakage recovery by a threshold swap on the routed release 1.1 database (`make vt`, flow/vt.mk). Each standard cell
  moves to the highest threshold flavour of its footprint (SLVT, then LVT, then RVT) for which every setup path
  through it keeps at least 40 ps at SS in all four modes, judged with the extracted parasitics in one OpenSTA session
  that holds the four modes, and slew and capacitance stay within their limits (specification, section 13). The kit's
  LEFs give every pair of flavours the same size, pins and obstructions (636 of 636 pairs), so the swap changes
  masters only: 36,695 cells, no placement or routing step, a new GDS. A second pass in smaller batches tries
  again the cells that a failing batch put back. The clock tree, clock gates, synchronizers,
  the lockup latch, flops, macros, taps, ties and filler are left alone. SLVT falls from 10.7% to 0.1% of cells and
  RVT rises from 37.7% to 96.4%; the standard cells' leakage falls to 24% of release 1.1's at TT and to 33% at SS.
- `make signoff` signs off release 1.0 while the ECO and the swap are built on its database, then the ECO and the
  swap, each with its own checks; `make handoff` builds the views from the swapped database.

Release 1.1 (run 12) added the mask-hold ECO: BIST_CTRL loads the BIST macro mask only while start, as held before
the Update-DR, is 0 (design review, finding H6), as a functional ECO on the routed release 1.0 database, routed with
every release wire held (flow/eco_route.py).

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed; the swap's rule in the specification, leakage in the integration notes |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs, TAP unit testbench | closed, all pass, on 1.0 and on the ECO sources |
| coverage and mutants | pass on 1.0 and on the ECO sources (99.7% lines, 99.7% branches; mutants 28 of 30 and 18 of 20), in CI |
| constraints for func, shift, capture and bist; flow to GDS | closed |
| release 1.0 sign-off, rebuilt from an empty build folder | SIGNOFF PASS (run 15, database of run 14; again at b6b8c11 in run 16) |
| mask-hold ECO (release 1.1) | SIGNOFF PASS with [frozen] judged (run 15, database of run 14; again at b6b8c11 in run 16) |
| threshold swap (release 1.2): stage, sign-off configuration | SIGNOFF OPEN on the whole-block leakage goal, [frozen] passed, every other check passed (run 15; the same at b6b8c11 in run 16) |
| own checks: scan shift, BIST on the netlist, four-state reset, targets, TAP unit | pass on all three final netlists, except the whole-block leakage bound at SS on release 1.2 (run 15) |
| hand-off views from the swapped database (`make handoff`) | 18 of 18 files built and read back from the release 1.2 database; abstracts within 0.05 ps of the derated netlist on 4,248 port checks (run 15) |
| release 1.2 (`--release` on the swap configuration) | SIGNOFF FAIL on the whole-block leakage goal alone, 29 passed (run 15); it cannot pass while that goal is open |

Open, each written down in the documents:

- The whole-block leakage goal of release 1.2 and the targets script's whole-block bound at SS cannot be met while
  the macros' typical-only views give 1.289 mW (above). Both stay in as an open goal and a listed miss.
- After the swap 807 candidate cells stay below RVT (81 SLVT, 726 LVT). Swapped alone, 779 of them would
  take a path through themselves under the 40 ps guard (a median of 19.9 ps lost), 4 break a slew limit and 24 LVT
  cells break nothing; the swap's blame rule put those 24 back with their neighbours, about 0.1% of the standard
  cells' leakage (run 16, `make vt-held`).
- The worst slew at SS after the swap is 0.317 ns against 0.32 ns, and 647 func endpoints at SS now lie under 50 ps
  (26 before).
- Detailed routing does not repeat from one build of release 1.0 to the next, even on one machine at 8 threads, while
  synthesis, placement, the clock tree and global routing do. Over five builds, setup at SS spread from +30.1 to +37.7
  ps (+35.3 ps in run 14) and hold at FF from +12.9 to +13.9 ps; the lower figures are what a rebuild keeps.
- The worst setup path at SS is one register, g_engine[1] list_store write_count[0], through the shadow list's row
  decode and two BUFx2 of 40 loads each. The swap took it from +35.35 to +39.38 ps without touching it, because RVT
  inputs load those nets less (run 16). Splitting that load would take it off the routing; it is a netlist change
  for a later release, like the sorter and LRP paths that hold most of the remaining low-threshold cells.
- 5,254 of the 5,552 route-stage hold buffers could go with every hold check at least +10 ps at SS, TT and FF, by an
  STA estimate on the shipped release 1.2 database (run 16, as in run 14, `make hold-buffers`); removing them is a
  netlist change for a later release.
- The held ECO routing leaves 363 checker markers in its box that name no net of the ECO, all within 33 nm of the
  checker's tile edges (run 14, by rule and layer). All 363 are also found on the same build's release 1.0 database
  (run 15), so they predate the ECO. Sign-off's routing check finds no violation.
- The ECO's resynthesis maps to 709 more cells than release 1.0 because ABC's result depends on the order of its
  input gates, which the patch shifts (run 14, section 1); synthesis of one RTL repeats exactly.
- The hand-off's shift SDC leaves 256 gate test-enable pins and 2 reset synchronizer inputs unconstrained (4,096
  registers behind the gates are timed).
- CI from a clean clone of bd38d1a with an empty HOME: 20 passed, 0 failed (41 minutes, beside the release run);
  later commits add `make vt-held`, move the swap's procedures and change documents and records (CI at a7da579
  and b6b8c11: 20 passed, 0 failed, 41 and 46 minutes).
- Three surviving mutants (24, 99, 102) are argued to change no output, not proved; mutant 27 is shown harmless by an
  exhaustive enumeration on the model (specification, section 14).
- The GDS references the SRAM macros without their layout, which the chip merges.
- Power, leakage and IR figures rest on the typical-only SRAM views and are estimates.

## Targets and results

Figures for the shipped database, the release 1.2 swapped database, come from run 15 at bd38d1a
(runs/15-release-1.2.rst): bench, layout, timing and power from `signoff run signoff/mildura_ldec_vt.toml` in the
`make signoff SIGNOFF_FLAGS=--record` run, own-check figures from `make vt-own-checks` in that run, abstract figures
from `make handoff` on that build. Power figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench, targets script |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty; release 1.2 keeps at least +30 ps | +39.4 ps (func, capture, bist), +576.9 ps (shift) | signoff slack |
| setup at TT and FF | met | +131.6 ps and +171.4 ps | signoff slack |
| hold, all four modes, SS, TT and FF | met, 8 ps uncertainty; release 1.2 keeps at least +10 ps | +51.0 ps at SS, +31.0 ps at TT, +15.6 ps at FF | signoff slack |
| threshold swap (project goals) | nothing added, removed, moved or rerouted; at most 37,444 resized | 36,695 resized, nothing else changed, no wire changed on any layer | signoff frozen and goals |
| leakage at TT, whole block | at most 0.8241 mW (60% of release 1.1) | 1.3091 mW, **open** (the macros give 1.289 mW) | signoff power, goals |
| leakage at TT, standard cells | at most 0.0507 mW (60% of release 1.1) | 0.0201 mW | signoff goals (std_cell_leakage_mw) |
| leakage at SS, whole block and standard cells | at most 1.2171 and 0.4437 mW (60% of release 1.1) | 1.5312 mW, **missed**; 0.2422 mW | targets script, workload activity |
| power on the workload | no higher than release 1.1's 67.94 mW (estimate) | 67.70 mW, 47.89 mW of it macros | signoff power |
| clock skew and insertion, clk, SS | own targets (94.3 ps, 471.5 ps) | 44.0 ps, 374.2 ps | targets script |
| cells | about 50,000 | 49,182 synthesized for release 1.0; 62,407 placed | signoff size and placement |
| utilization | 53% at the floorplan | 52.98% at the floorplan, 58.7% routed | targets script, signoff placement |
| outline (frozen, locked goal) | die 27,540 to 27,560 um2 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um (26,074 um2) | signoff goals and placement |
| SLVT share | at most 35% of cells | 0.1% (LVT 3.5%, RVT 96.4%) | targets script |
| signal layers | M1 to M7 | M2 to M7 used; 359,428 um of wire | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch | scan shift simulation |
| BIST on the final netlist | passes, flags one injected fault, keeps the mask of a queued run | passes; flags exactly macro 1; mask-hold run as expected | bist_netlist.py |
| control outputs after reset | none unknown | none unknown, RTL and netlist | tests/reset_x |
| DRC and LVS | clean | clean | signoff drc and lvs |
| static IR drop | at most 2.4% per rail at the workload | VDD 1.16%, VSS 2.05% | signoff ir, bumps as sources |
| Liberty abstract against the derated netlist | within 2 ps, early and late | within 0.05 ps on all 4,248 port checks (SS, TT, FF) | make handoff, abstract_compare.txt |

The table below compares release 1.2 (run 15) with the release 1.1 database of the same build (runs 14 and 15),
except where a column names run 12. Slack is the worst over the four modes.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| leakage at TT, whole block / standard cells (mW) | 1.3734 / 0.0844 | 1.3091 / 0.0201 |
| leakage at SS, whole block / standard cells (mW, targets script) | 2.0285 / 0.7395 (run 12) | 1.5312 / 0.2422 |
| power on the workload (mW) | 67.94 | 67.70 |
| SLVT / LVT / RVT share of cells | 10.7% / 51.6% / 37.7% | 0.1% / 3.5% / 96.4% |
| setup at SS / TT / FF (ps) | +35.4 / +131.6 / +171.4 | +39.4 / +131.6 / +171.4 |
| setup at SS in shift (ps) | +661.5 | +576.9 |
| hold at SS / TT / FF (ps) | +48.7 / +28.3 / +13.4 | +51.0 / +31.0 / +15.6 |
| setup endpoints at SS under 50 / 70 ps (func) | 26 / 189 | 647 / 2,029 |
| worst signal slew at SS (ns, limit 0.32) | 0.287 | 0.317 |
| cells resized / nets rerouted | 0 / 93 against release 1.0 | 36,695 / 0 |
| static IR drop, VDD / VSS | 1.17% / 2.05% | 1.16% / 2.05% |
| DRC violations | 0 | 0 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and the SRAM simulation models |
| model/ | bit-exact Python reference model, vector generator, its tests and the list-size proof |
| tests/cases/ | vectors written by model/gen_cases.py |
| tests/ | TAP unit testbench, netlist scan and BIST simulations, four-state reset run, target figures, CI script |
| constraints/ | one SDC per mode |
| flow/ | synthesis, floorplan, power grid, placement and later stages, and the hand-off views, under make |
| signoff/ | sign-off configurations of release 1.0, of the ECO and of the threshold swap, and the specification's locked limits |
| eco/ | RTL and bench patches of the mask-hold ECO, and the design file of its sign-off |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run log, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS counts as
signed off. It also needs Yosys 0.69 with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3 with pytest and docutils, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, document parse, bench, coverage and mutants through signoff for release 1.0 and for the ECO sources, the TAP unit testbench of both, the flow through placement with its timing and target checks, `signoff run --early` on the placed database, and the validation and lock check of the swap's configuration |
| `make bench` | `signoff run --only lock,design,bench` |
| `make tap-unit` | the TAP controller unit testbench in Icarus |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make timing`, `make check-targets` | placed timing per mode, and the floorplan and scan target check |
| `make backend` | scan stitching, clock tree, routing, finishing and GDS into build/flow/; `SYNTH_PARAMETERS="IDCODE_MANUFACTURER=11'h0A5"` sets top parameters |
| `make signoff` | the flow to GDS, `signoff run` on every check and the own checks for release 1.0, then the same for the ECO and for the threshold swap; release 1.0 is signed off while the ECO and the swap are built, and the ECO's own checks run beside the swap's sign-off; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | scan shift and BIST simulations of the final netlist, the four-state reset simulation, the target figures, and the floorplan and scan target check on the final database |
| `make eco` | the mask-hold ECO on the routed release database into build/eco/: patched sources, synthesis, cone edits and placement, routing with every release wire held (flow/eco_route.py; `ECO_ROUTE=full` routes every net again, as run 10 did), finishing, GDS |
| `make eco-signoff` | `make eco`, `signoff run signoff/mildura_ldec_eco.toml`, then the own checks on the ECO database (`make eco-own-checks`) |
| `make vt` | the threshold swap on the ECO database into build/vt/: footprint check of the SLVT, LVT and RVT pairs (lef_pairs.txt), the swap by setup slack in all four modes at SS with a 40 ps guard (flow/vt_swap.tcl), database, DEF, parasitics and GDS, timing, limits and leakage before and after at SS, TT and FF (vt_report.txt, which fails the stage on a miss), and a picture by threshold flavour (vt.png) |
| `make vt-signoff` | `make vt`, `signoff run signoff/mildura_ldec_vt.toml`, then the own checks on the swapped database (`make vt-own-checks`: scan shift, BIST on the netlist, four-state reset, targets with leakage at SS and the endpoints near the guard, floorplan and scan targets, and the swap list against sign-off's resize count) |
| `make handoff` | the hand-off views of the shipped database, build/vt/, into build/handoff/, each read back by its consumer (doc/integration.rst, section 9) |
| `make vt-held` | the cells that stay SLVT or LVT after the swap, off the clock network, with the worst setup path at SS through each and what a swap of each alone would break, into build/vt/vt_held.txt (about 50 minutes) |
| `make hold-buffers` | an STA count of the route-stage hold buffers that the shipped database could spare with every hold check at least +10 ps at SS, TT and FF, by location (nothing is removed) |

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
