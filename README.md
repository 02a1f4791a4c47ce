# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

The current release is 1.3, made in run 17 (runs/17-bump-array.rst), its layout at commit b047ac6 and its swap at bba8211. It is release 1.2's design
laid out again from the floorplan with the supply bumps of both rails on one 48 um array, the required bump pitch,
and the M8 and M9 straps laid from that array. It is **not signed off**: as for release 1.2, its sign-off ends
**SIGNOFF OPEN** on one goal that cannot be met as set (below). The machine held no build, so in a fresh clone
`make backend` built release 1.0's stages from an empty build folder (2 h 37 min on 8 threads), and the targets of
`make signoff SIGNOFF_FLAGS=--record` then ran side by side in that clone: release 1.0's database was signed off (**SIGNOFF PASS**, 28 passed), the release 1.1 ECO built on it too (**SIGNOFF PASS**, 29 passed, [frozen] judged and passed), and the threshold swap on the ECO database ended **SIGNOFF OPEN** on leakage_power_mw alone (28 passed, [frozen] judged and passed with no cell added, removed or moved and no wire changed). The swap first stopped on a path that named no cell of its batch; bba8211 puts such a batch back whole, and the swap was made and judged at that commit. `--release` was not run on release 1.3, since it cannot pass while the goal is open. The own checks pass on all three databases, except the targets script's whole-block leakage bound at SS on the swapped one, a listed miss for the same reason as the open goal. The static IR drop
of the shipped database, fed from the 15 bumps, is VDD 1.36% and VSS 1.42% against 2.4% (VDD 1.16% and VSS 2.05% in release 1.2,
fed from 23 bumps with bumps of the two rails 33.9 um apart). `make handoff` then built all 18 views from the swapped database and read each back, the LEF abstract with one supply pin for each of the 15 bumps, and the Liberty abstracts lie within 0.05 ps of the derated netlist on all 4,248 port checks. Later commits change documents and
records only. Against release 1.2, setup at SS is 3.1 ps lower (+36.3 against +39.4 ps) and hold at FF 0.9 ps higher (+16.5 ps): the layout was routed again, and the new straps do not change the signal parasitics (run 17, section 4).

The open goal: the swap configuration asks for the block's leakage at TT to fall to 60% of release 1.1's
(0.8241 mW of 1.3734 mW, run 12). The ten SRAM macros leak 128.9 uW each in their typical-only Liberty, 1.289 mW in
all, which is above the bound before any standard cell is counted, and a threshold swap reaches only standard cells.
The goal stays in the configuration and stands in signoff/pending with that reason. The standard cells' share has a
goal of its own (std_cell_leakage_mw, 60% of release 1.1's 0.0844 mW), which passes at 0.0201 mW.

What changed in release 1.3, and why:

- Supply bumps on the required 48 um pitch. Release 1.2 put each rail's bumps on its own 48 um grid with the VSS grid
  offset by 24 um in x and y, so bumps of the two rails lay 33.9 um apart. Now both rails share one array of 48 um
  pitch centred on the die, 15 sites, VDD on the 8 whose column and row add up to an even number and VSS on the
  other 7 (flow/bump_sites.py; specification, section 12). flow/pdn.tcl lays the M8 and M9 straps from that array,
  2 um wide every 8 um per rail (1.6 um every 12 and 9.6 um before), so every pad covers two whole M9 straps of its
  own rail, and flow/bumps.py writes the feed points of signoff/bumps.toml from it (VDD 48, VSS 42).
- flow/check_targets.py, run by CI on the placed database (`make check-targets`), fails when two supply bump sites
  lie closer than 48 um. With the former rule it failed at 33.941 um (run 17).
- The whole layout was built again, so placement, the clock tree, routing, the ECO's routing and the swap's change
  list are new (run 17).
- The swap's blame rule: where a broken path or limit names no cell of the batch, the whole batch of that round goes
  back, and batch cells that load the net of a path's start point now count; the stage shows the session's error
  (bba8211).

Release 1.2 (run 15) added leakage recovery by a threshold swap on the routed release 1.1 database (`make vt`,
flow/vt.mk). Each standard cell moves to the highest threshold flavour of its footprint (SLVT, then LVT, then RVT)
for which every setup path through it keeps at least 40 ps at SS in all four modes, judged with the extracted
parasitics in one OpenSTA session that holds the four modes, and slew and capacitance stay within their limits
(specification, section 13). The kit's LEFs give every pair of flavours the same size, pins and obstructions (636 of
636 pairs), so the swap changes masters only, with no placement or routing step. A second pass in smaller batches
tries again the cells that a failing batch put back. The clock tree, clock gates, synchronizers, the lockup latch,
flops, macros, taps, ties and filler are left alone. `make signoff` signs off release 1.0 while the ECO and the swap
are built on its database, then the ECO and the swap, each with its own checks; `make handoff` builds the views from
the swapped database.

Release 1.1 (run 12) added the mask-hold ECO: BIST_CTRL loads the BIST macro mask only while start, as held before
the Update-DR, is 0 (design review, finding H6), as a functional ECO on the routed release 1.0 database, routed with
every release wire held (flow/eco_route.py).

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed; the bump array in the specification and the integration notes |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs, TAP unit testbench | closed, all pass, on 1.0 and on the ECO sources |
| coverage and mutants | pass on 1.0 and on the ECO sources (99.7% lines, 99.7% branches; mutants 28 of 30 and 18 of 20), in CI |
| constraints for func, shift, capture and bist; flow to GDS | closed |
| release 1.0 stage, built from an empty build folder | SIGNOFF PASS, 28 passed (run 17) |
| mask-hold ECO (release 1.1) on it | SIGNOFF PASS, 29 passed, [frozen] 8 of 8 (run 17) |
| threshold swap (release 1.2) on that | SIGNOFF OPEN on the whole-block leakage goal alone, 28 passed, [frozen] 27 of 27, 36,669 cells resized (run 17) |
| own checks: scan shift, BIST on the netlist, four-state reset, targets, TAP unit | pass on all three final netlists, except the whole-block leakage bound at SS on the swapped database (run 17) |
| hand-off views from the swapped database (`make handoff`) | 18 of 18 files built and read back from the release 1.3 database, the LEF with 15 bump ports; abstracts within 0.05 ps of the derated netlist on 4,248 port checks (run 17) |
| `--release` on the swap configuration | not run on release 1.3; it cannot pass while the whole-block leakage goal is open (release 1.2, run 15: SIGNOFF FAIL on that goal alone, 29 passed) |
| supply bumps on one 48 um array, static IR drop | bump spacing checked by check_targets in CI (48.000 um; 33.941 um on the former rule, which fails); IR VDD 1.36% and VSS 1.42% against 2.4% (run 17) |

Open, each written down in the documents:

- The whole-block leakage goal of the swap configuration and the targets script's whole-block bound at SS cannot be
  met while the macros' typical-only views give 1.289 mW (above). Both stay in as an open goal and a listed miss.
- On the run 17 layout the swap's pass 1 round 6 broke three paths that named no cell of its batch, even after the
  blame rule had put back the batch cells on the broken paths; the swap then put the whole batch of 1,000 cells back
  and went on (bba8211). Which change of that round moved the three paths was not traced (run 17, section 3).
- Release 1.3 keeps 72 SLVT and 2,252 LVT cells of 62,406 (run 17). In release 1.2, swapped alone, 779 of the 807
  candidate cells then below RVT would have taken a path through themselves under the 40 ps guard, 4 would have
  broken a slew limit and 24 broke nothing, which the blame rule had put back with their neighbours (run 16, `make
  vt-held`); the trial was not repeated on release 1.3.
- The worst slew at SS after the swap is 0.3194 ns against 0.32 ns, and 717 func endpoints at SS lie under 50 ps
  (27 before the swap; run 17, vt_report.txt).
- Detailed routing does not repeat from one build of release 1.0 to the next, even on one machine at 8 threads, while
  synthesis, placement, the clock tree and global routing do. Over six builds, setup at SS spread from +30.1 to +37.7
  ps (+30.8 ps in run 17) and hold at FF from +12.9 to +13.9 ps (+13.4 ps in run 17). The M8 and M9 straps of
  release 1.3 do not reach the signal parasitics: with all their shapes deleted before extraction the worst setup
  path of run 17 kept its slack (run 17, section 4).
- In release 1.2 the worst setup path at SS was one register, g_engine[1] list_store write_count[0], through the
  shadow list's row decode and two BUFx2 of 40 loads each (run 16). Splitting that load, and the sorter and LRP paths
  that hold most of the remaining low-threshold cells, are netlist changes for a later release. The worst path of
  run 17 was not traced.
- 5,254 of the 5,552 route-stage hold buffers could go with every hold check at least +10 ps at SS, TT and FF, by an
  STA estimate on the release 1.2 database (run 16, `make hold-buffers`); it was not repeated on release 1.3, and
  removing them is a netlist change for a later release.
- The held ECO routing leaves 349 checker markers in its box that name no net of the ECO (run 17). In run 15 all such
  markers were also found on the same build's release 1.0 database, so they predated the ECO; run 17's were not
  compared. Sign-off's routing check finds no violation.
- The ECO's resynthesis maps to 709 more cells than release 1.0 because ABC's result depends on the order of its
  input gates, which the patch shifts (run 14, section 1); synthesis of one RTL repeats exactly.
- The hand-off's shift SDC leaves 256 gate test-enable pins and 2 reset synchronizer inputs unconstrained (4,096
  registers behind the gates are timed).
- CI from a clean clone with an empty HOME: 20 passed, 0 failed at b047ac6 (28 minutes) and 20 passed, 0 failed at bba8211 (28 minutes);
  later commits change documents and records only.
- Three surviving mutants (24, 99, 102) are argued to change no output, not proved; mutant 27 is shown harmless by an
  exhaustive enumeration on the model (specification, section 14).
- The GDS references the SRAM macros without their layout, which the chip merges.
- Power, leakage and IR figures rest on the typical-only SRAM views and are estimates.

## Targets and results

Figures for the shipped database, the release 1.3 swapped database, come from run 17 (runs/17-bump-array.rst): bench,
layout, timing and power from `signoff run signoff/mildura_ldec_vt.toml --record` on the swap built at bba8211,
own-check figures from `make vt-own-checks` on that database, abstract figures from `make handoff` on it. Power
figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench, targets script |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty; the swap keeps at least +30 ps | +36.3 ps (func, capture, bist), +576.8 ps (shift) | signoff slack |
| setup at TT and FF | met | +130.7 ps and +172.0 ps | signoff slack |
| hold, all four modes, SS, TT and FF | met, 8 ps uncertainty; the swap keeps at least +10 ps | +51.1 ps at SS, +32.3 ps at TT, +16.5 ps at FF | signoff slack |
| threshold swap (project goals) | nothing added, removed, moved or rerouted; at most 37,444 resized | 36,669 resized, nothing else changed, no wire changed on any layer | signoff frozen and goals |
| leakage at TT, whole block | at most 0.8241 mW (60% of release 1.1) | 1.3091 mW, **open** (the macros give 1.289 mW) | signoff power, goals |
| leakage at TT, standard cells | at most 0.0507 mW (60% of release 1.1) | 0.0201 mW | signoff goals (std_cell_leakage_mw) |
| leakage at SS, whole block and standard cells | at most 1.2171 and 0.4437 mW (60% of release 1.1) | 1.5314 mW, **missed**; 0.2424 mW | targets script, workload activity |
| power on the workload | no higher than release 1.1's 67.94 mW (estimate) | 67.70 mW, 47.89 mW of it macros | signoff power |
| clock skew and insertion, clk, SS | own targets (94.3 ps, 471.5 ps) | 44.2 ps, 374.3 ps | targets script |
| cells | about 50,000 | 49,182 synthesized for release 1.0; 62,406 placed | signoff size and placement |
| utilization | 53% at the floorplan | 52.98% at the floorplan, 58.7% routed | targets script, signoff placement |
| outline (frozen, locked goal) | die 27,540 to 27,560 um2 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um (26,074 um2) | signoff goals and placement |
| SLVT share | at most 35% of cells | 0.1% (LVT 3.6%, RVT 96.3%) | targets script |
| signal layers | M1 to M7 | M2 to M7 used; 359,480 um of wire | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch | scan shift simulation |
| BIST on the final netlist | passes, flags one injected fault, keeps the mask of a queued run | passes; flags exactly the injected macro; mask-hold run as expected (3 of 3 runs) | bist_netlist.py |
| control outputs after reset | none unknown | none unknown, RTL and netlist | tests/reset_x |
| DRC and LVS | clean | clean | signoff drc and lvs |
| supply bumps | both rails on one array of 48 um pitch | 15 sites (VDD 8, VSS 7), 48.000 um apart at the closest | check_targets (bump_site_spacing) |
| static IR drop | at most 2.4% per rail at the workload | VDD 1.36%, VSS 1.42% | signoff ir, bumps as sources |
| Liberty abstract against the derated netlist | within 2 ps, early and late | within 0.05 ps on all 4,248 port checks (SS, TT, FF) | make handoff, abstract_compare.txt |

The table below compares release 1.3 (run 17) with release 1.2 (run 15). Both are swapped databases, release 1.3's
on a layout built again from the floorplan. Slack is the worst over the four modes.

| figure | release 1.2 | release 1.3 |
|---|---|---|
| supply bumps (VDD / VSS) and closest spacing | 15 / 8, 33.9 um | 8 / 7, 48.0 um |
| M8 and M9 straps per rail | 1.6 um every 12 and 9.6 um | 2 um every 8 um |
| static IR drop, VDD / VSS | 1.16% / 2.05% | 1.36% / 1.42% |
| setup at SS / TT / FF (ps) | +39.4 / +131.6 / +171.4 | +36.3 / +130.7 / +172.0 |
| setup at SS in shift (ps) | +576.9 | +576.8 |
| hold at SS / TT / FF (ps) | +51.0 / +31.0 / +15.6 | +51.1 / +32.3 / +16.5 |
| setup endpoints at SS under 50 / 70 ps (func, stage report) | 647 / 2,029 | 717 / 2,033 |
| worst signal slew at SS (ns, limit 0.32) | 0.317 | 0.319 |
| cells resized by the swap | 36,695 | 36,669 |
| leakage at TT, whole block / standard cells (mW) | 1.3091 / 0.0201 | 1.3091 / 0.0201 |
| leakage at SS, whole block / standard cells (mW, targets script) | 1.5312 / 0.2422 | 1.5314 / 0.2424 |
| power on the workload (mW) | 67.70 | 67.70 |
| wire length (um) | 359,428 | 359,480 |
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
