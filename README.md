# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

The current release is 1.0. Its figures come from run 08 (runs/08-tap-and-closure.rst and
runs/09-release-1.0.rst): `make signoff SIGNOFF_FLAGS=--record` ran in a fresh clone of 83f1380 with an empty build
folder, from synthesis to GDS, then every sign-off check and the own checks, and ended **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable, each with its reason) with every own check
passing. `make handoff` and `signoff run signoff/mildura_ldec.toml --release` then ran on that build at acc9ac1, which
differs from 83f1380 only in the LEF abstract's writer. `make handoff` built and read back all 18 files of the
hand-off, and the release run ended **SIGNOFF PASS** (29 passed, the record check included).

Release 1.1 is in progress. It adds one functional ECO on the release 1.0 database: BIST_CTRL loads the BIST macro
mask only while start is 0, so a rewrite while a run is queued can no longer change the mask at the edge where the
queued start fires (design review, finding H6). The RTL and bench changes are patches in eco/, which `make eco-src`
applies to a copy of the sources; the release 1.0 sources and scripts are unchanged, and `make signoff` still
rebuilds and signs off the 1.0 database before the ECO. The ECO stage (`make eco`, flow/eco.mk) synthesizes the
patched RTL, copies the fan-in cones of the ten mask registers into the routed database by register name (21 cells),
removes the 10 gates left without a load, legalizes the new cells with every release cell locked, routes, fills and
streams the GDS. Its sign-off configuration, signoff/mildura_ldec_eco.toml, includes the same locked limits and keeps
ports, pins, pin order, outline, placement, clock tree and logic frozen against the 1.0 database, with the ten mask
registers and the ten removed gates as its listed exceptions.

Run 10 (runs/10-mask-hold-eco.rst) built the ECO with `make eco` at c25c3f3 on the run 08 databases and signed it off
at 3a4f69c: **SIGNOFF PASS** (29 passed, [frozen] judged and passed: 21 cells added, 10 removed, none moved or
resized), and every own check passed on the ECO database. Its routing removed every signal wire and routed all nets
again, and the setup margin at SS fell from +37.5 to +28.1 ps, below the +30 ps that release 1.1 must keep.

Run 11 (runs/11-held-wire-eco.rst) added a second ECO routing, `make eco ECO_ROUTE=held` (flow/eco_route.py), which
holds every release wire and routes only the changed nets and the nets beside the new cells, with passes that keep the
M2/M3 corner rule that the router does not apply against held wires. On the run 08 database it kept the release
margins (setup SS +37.5 ps after one pass and +37.6 ps after seven; hold FF +13.9 and +13.1 ps). Its passes converge against the script's own corner check, but sign-off's routing check still finds 2
(run 08 database) and 4 (run 11's rebuild) corner-spacing violations between new and held wires, so that routing is
not signed off and is not the default. The same run rebuilt release 1.0 in a fresh clone of
f9ea92d with an empty build folder; `make signoff` there signed it off again (**SIGNOFF PASS**, 28 passed, every own
check passing, at 43e02d6), with setup at SS of +30.1 ps, since detailed routing did not repeat run 08's. Release 1.1
has not been made: its single `make signoff` run, `make handoff` and `--release` on one commit remain (about four
hours on this machine). `make eco` still routes as run 10 did (ECO_ROUTE=full), the method that has been signed off.

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed for 1.0; ECO behaviour described for 1.1 |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs, TAP unit testbench | closed, all pass |
| coverage and mutants | pass on 1.0 and on the ECO sources (99.7% lines, 99.7% branches; mutants 28 of 30 and 18 of 20), in CI |
| constraints for func, shift, capture and bist; flow through placement | closed |
| scan stitching, clock tree, routing, GDS | closed (run 08) |
| signoff on the routed database, all four modes, SS, TT and FF | SIGNOFF PASS, and PASS with --release (run 08) |
| own checks: scan shift, BIST on the netlist, four-state reset, targets | pass on the final netlist (run 08) |
| hand-off views (`make handoff`) | release 1.0: built and read back, 18 files (run 08); from the ECO database: built and read back, 18 files (run 10, 8c7f73a) |
| mask-hold ECO: patch, stage, sign-off configuration, bench case | landed; SIGNOFF PASS with [frozen] judged and own checks pass (run 10) |
| ECO routing with the release wires held (`ECO_ROUTE=held`) | in development: keeps the setup margin (+37.6 ps on run 08, +30.1 ps on run 11's rebuild); SIGNOFF FAIL on routing, 2 and 4 corner-spacing violations (run 11) |
| release 1.1 (clean-checkout `make signoff`, `make handoff`, `--release` on the ECO) | open |

Open, each written down in the documents:

- Setup at SS: release 1.1 must keep +30 ps. The worst path is one register, g_engine[1] list_store
  write_count[0], through the shadow list's row decode and two BUFx2 of 40 loads each at 200 ps slew, and its slack follows the routing of its
  wires: +37.5 ps in run 08, +31.1 ps in a rebuild of 566646d elsewhere, +30.1 ps in run 11's rebuild on this machine,
  +28.1 ps after run 10's full reroute of the ECO. The held-wire routing keeps the slack of the database that it starts
  from, so the margin of release 1.1 is that of its own 1.0 build. Splitting that load (a second decode gate or a
  stronger buffer on each group of 40 shadow bits) would take it off the routing; it is not done: the scripts of
  release 1.0 stay as they are, and adding the buffers in the ECO has not been tried.
- Rebuilds of release 1.0 repeat synthesis, placement, the clock tree and global routing, but not detailed routing,
  even on one machine at 8 threads (run 11: iteration 0 had 14,150 violations against run 08's 13,960). Across the
  three builds the margins spread from +30.1 to +37.5 ps (setup at SS) and +12.9 to +13.9 ps (hold at FF); the lower
  figures are the ones a rebuild keeps.
- The router keeps its minimum spacing from held (special) wiring but not the M2/M3 corner rules; the held-wire
  routing checks corner-to-corner gaps below 20 nm itself between new and held shapes, but sign-off still found pairs
  with corners 26 by 18 nm and 18 by 14 nm apart (run 11), so that own check misses some violations and the held
  routing is not signed off.
- The Liberty abstracts of release 1.0 read up to 23.3 ps better than the derated netlist at the LLR ports (no
  derates, one clock-to-output arc per output). `make handoff` now writes each corner's port timing from figures
  measured on the derated netlist, with early and late output arcs, and fails when any port check differs by more
  than 2 ps. On the release 1.0 database every LLR, ring and TAP port check agreed within 0.03 ps at SS, TT and FF
  (4,248 checks), and on the ECO database within 0.02 ps (run 10, `make handoff` at 8c7f73a). The reset pins keep
  write_timing_model's nominal arcs.
- The hand-off's shift SDC now holds scan_en at the scan flops and leaves the clock gates' test enables free, so
  OpenSTA times the 4,096 registers behind the gates (worst shift slack equal to sign-off's on the release 1.0
  database); 256 gate test-enable pins and 2 reset synchronizer inputs stay unconstrained.
- CI from a clean clone of 72d23ba with an empty HOME: 18 passed, 0 failed (about 22 minutes, beside the last run 11
  sign-off).
- Three surviving mutants (24, 99, 102) are argued to change no output, not proved; mutant 27 is shown harmless by an
  exhaustive enumeration on the model (specification, section 14).
- Release 1.0 still leaves the BIST mask to the test program while start is 1 (fixed by the ECO for 1.1). The GDS
  references the SRAM macros without their layout, which the chip merges.
- Power and IR figures rest on the typical-only SRAM views and are estimates.

## Targets and results

Bench, layout and timing figures come from the signoff run of run 08 on the routed database of the clean-checkout
build of 83f1380 (runs/08-tap-and-closure.rst); own-check figures from the own checks of that run. Power figures rest
on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench, targets script |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty | +37.5 ps (func, capture, bist), +661.3 ps (shift) | signoff slack |
| hold, all four modes, SS, TT and FF | met, 8 ps uncertainty | +48.5 ps at SS, +28.9 ps at TT, +13.9 ps at FF | signoff slack |
| port registers from the mean arrival | within 30 ps (signoff bar 47.2 ps, 5% of the period) | 20.7 ps at SS, 17.3 ps at FF | signoff clocks |
| clock skew and insertion, clk, SS | own targets | 42.9 ps, 373.2 ps | targets script |
| tck port registers from the mean | signoff bar 2 ns (5% of 40 ns) | 6.6 ps at SS; mean insertion 141.4 ps, skew 9.3 ps | signoff clocks, clocks table |
| cells | about 50,000 | 49,182 synthesized, 62,397 placed at the end | signoff size and placement |
| utilization | 53% at the floorplan | 52.98% at the floorplan, 58.7% routed | targets script, signoff placement |
| outline (frozen, locked goal) | die 27,540 to 27,560 um2 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um (26,074 um2) | signoff goals and placement |
| SLVT share | at most 35% of cells | 10.7% | targets script |
| signal layers | M1 to M7 | M2 to M7 used | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch | scan shift simulation |
| BIST on the final netlist | passes, flags one injected fault | passes; flags exactly macro 1 | bist_netlist.py |
| control outputs after reset | none unknown | none unknown, RTL and netlist | tests/reset_x |
| DRC and LVS | clean | clean | signoff drc and lvs |
| power on the workload | (estimate) | 67.9 mW, 47.9 mW of it macros | signoff power |
| static IR drop | at most 2.4% at the workload | VDD 1.17%, VSS 2.05% | signoff ir, bumps as sources |
| Liberty abstract against the netlist, LLR ports | within a few ps | nominal: 0.0 ps inputs, 0.5 ps output setup, 9.9 to 20.8 ps output hold; derated: up to 22.8 ps (open, see above) | make handoff, abstract_compare.txt |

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
| signoff/ | sign-off configurations of release 1.0 and of the ECO, and the specification's locked limits |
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
| `make ci` | the test command: model tests, vector check, document parse, bench, coverage and mutants through signoff for release 1.0 and for the ECO sources, the TAP unit testbench of both, the flow through placement with its timing and target checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make tap-unit` | the TAP controller unit testbench in Icarus |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make timing`, `make check-targets` | placed timing per mode, and the floorplan and scan target check |
| `make backend` | scan stitching, clock tree, routing, finishing and GDS into build/flow/; `SYNTH_PARAMETERS="IDCODE_MANUFACTURER=11'h0A5"` sets top parameters |
| `make signoff` | the flow to GDS, `signoff run` on every check, the own checks, then the same for the ECO (`make eco-signoff`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | scan shift and BIST simulations of the final netlist, the four-state reset simulation, the target figures, and the floorplan and scan target check on the final database |
| `make eco` | the mask-hold ECO on the routed release database into build/eco/: patched sources, synthesis, cone edits and placement, routing, finishing, GDS; `ECO_ROUTE=held` routes only the changed nets with every release wire held (runs/11-held-wire-eco.rst), the default `full` routes every net again |
| `make eco-signoff` | `make eco`, `signoff run signoff/mildura_ldec_eco.toml`, then the own checks on the ECO database (`make eco-own-checks`) |
| `make handoff` | the hand-off views of the ECO database into build/handoff/, each read back by its consumer (doc/integration.rst, section 9) |

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
