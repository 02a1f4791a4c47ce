# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/final.png" width="220" alt="routed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

The current release is 1.1, made in run 12 (runs/12-release-1.1.rst) at commit ec0cdf1. In one fresh clone,
`make signoff SIGNOFF_FLAGS=--record` at ec0cdf1 signed off the release 1.0 database (**SIGNOFF PASS**, 28 passed;
frozen, antenna, rebuilt, levels, faults and record not applicable, each with its reason), ran the own checks on it,
built the ECO on it, signed the ECO off (**SIGNOFF PASS**, 29 passed, [frozen] judged and passed; antenna, rebuilt,
levels, faults and record not applicable) and ran the own checks on the ECO database, all passing. `make handoff` and
`signoff run signoff/mildura_ldec_eco.toml --release` then ran on that build at ec0cdf1: `make handoff` built and read back all 18 files of the hand-off, and the release run ended **SIGNOFF PASS** (30 passed, the record check included). The
release 1.0 stages of that clone were built from an empty build folder at 65f5235, whose inputs to those stages are
those of ec0cdf1 byte for byte, so the `make signoff` at ec0cdf1 rebuilt none of them (the stamps compare content).

What changed since release 1.0, and why:

- BIST_CTRL loads the BIST macro mask only while start, as held before the Update-DR, is 0. In release 1.0 a test
  program that queued a second run and then rewrote BIST_CTRL with start 1 could change the mask at the clk edge where
  the queued start fires, since the mask crosses from tck to clk without a synchronizer (design review, finding H6).
  The change is a functional ECO on the routed release 1.0 database: patches in eco/ that `make eco-src` applies to a
  copy of the sources, and a scripted stage (`make eco`, flow/eco.mk) that synthesizes the patched RTL, copies the
  fan-in cones of the ten mask registers into the database by register name (21 cells), removes the 10 gates left
  without a load, legalizes the new cells with every release cell locked, routes, fills and streams the GDS. The RTL
  and scripts of release 1.0 are unchanged, and `make signoff` still rebuilds and signs off the 1.0 database first.
- The ECO is routed with every release wire held (flow/eco_route.py): only the 50 changed nets and the 37 nets beside
  the new cells are routed, and the router's own checker, run after each pass, sends any net that meets a held wire
  against a rule it does not apply to held wiring (the M2/M3 corner rule) back for another pass. Three passes here;
  92 nets rerouted in all. Setup at SS stays that of the 1.0 build (+37.7 ps); run 10's full reroute had lost 9 ps.
- The hand-off's Liberty abstracts carry each port's timing measured on the derated netlist, with early and late
  arcs, and `make handoff` fails when any LLR, ring or TAP port check differs from the netlist with derates by more
  than 2 ps (release 1.0's abstracts read up to 26 ps optimistic). The hand-off's shift SDC times the registers behind
  the clock gates under OpenSTA.

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed; the ECO behaviour and finding H6 described |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs, TAP unit testbench | closed, all pass, on 1.0 and on the ECO sources |
| coverage and mutants | pass on 1.0 and on the ECO sources (99.7% lines, 99.7% branches; mutants 28 of 30 and 18 of 20), in CI |
| constraints for func, shift, capture and bist; flow to GDS | closed |
| release 1.0 sign-off, rebuilt from an empty build folder | SIGNOFF PASS (run 12) |
| mask-hold ECO: patch, stage, sign-off configuration, bench case | SIGNOFF PASS with [frozen] judged (run 12) |
| own checks: scan shift, BIST on the netlist, four-state reset, targets, TAP unit | pass on both final netlists (run 12) |
| hand-off views from the ECO database (`make handoff`) | built and read back, 18 files; abstracts within 0.02 ps of the derated netlist on 4,248 port checks (run 12) |
| release 1.1 (`--release` on the ECO configuration) | SIGNOFF PASS, 30 passed, record compared (run 12) |

Open, each written down in the documents:

- Detailed routing does not repeat from one build of release 1.0 to the next, even on one machine at 8 threads, while
  synthesis, placement, the clock tree and global routing do. Over four builds, setup at SS spread from +30.1 to +37.7
  ps and hold at FF from +12.9 to +13.9 ps; the lower figures are what a rebuild keeps. The held ECO routing keeps the
  margin of the 1.0 build that it starts from, so a rebuild of release 1.1 keeps at least +30.1 ps at SS.
- The worst setup path at SS is one register, g_engine[1] list_store write_count[0], through the shadow list's row
  decode and two BUFx2 of about 40 loads each; its slack follows the routing of those wires. Splitting that load (a
  second decode gate or buffer for each group of shadow bits) would take it off the routing; it is not done, and a
  further run should do it in the RTL or the flow of a next release rather than in this ECO.
- The held ECO routing runs the router's checker over one box of about 81 by 145 um; 356 markers there name no net of
  the ECO and are left. Sign-off's routing check finds no violation on the ECO database, which it judges with the
  checker's tile-edge markers left out; those 356 markers were not examined one by one.
- The hand-off's shift SDC leaves 256 gate test-enable pins and 2 reset synchronizer inputs unconstrained (4,096
  registers behind the gates are timed; worst shift slack equal to sign-off's on the release 1.0 database).
- CI from a clean clone of ec0cdf1 with an empty HOME: 18 passed, 0 failed (about 45 minutes, beside the 1.0 build's
  routing); later commits change only documents and records.
- Three surviving mutants (24, 99, 102) are argued to change no output, not proved; mutant 27 is shown harmless by an
  exhaustive enumeration on the model (specification, section 14).
- The GDS references the SRAM macros without their layout, which the chip merges.
- Power and IR figures rest on the typical-only SRAM views and are estimates.

## Targets and results

Figures for the shipped database, the release 1.1 ECO database, come from run 12 at ec0cdf1
(runs/12-release-1.1.rst): bench, layout and timing from `signoff run signoff/mildura_ldec_eco.toml` in the
`make signoff SIGNOFF_FLAGS=--record` run, own-check figures from `make eco-own-checks` in that run, abstract figures
from `make handoff` on that build. Power figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | bench, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | bench, targets script |
| setup, all four modes, SS | met at 943 ps, 5% OCV, 28 ps uncertainty; release 1.1 keeps at least +30 ps | +37.7 ps (func, capture, bist), +661.5 ps (shift) | signoff slack |
| setup at TT and FF | met | +130.7 ps and +171.2 ps | signoff slack |
| hold, all four modes, SS, TT and FF | met, 8 ps uncertainty; release 1.1 keeps at least +10 ps at FF | +48.5 ps at SS, +28.7 ps at TT, +13.4 ps at FF (shift, capture, bist; func +14.1 ps) | signoff slack |
| port registers from the mean arrival | within 30 ps (signoff bar 47.2 ps, 5% of the period) | 21.7 ps at SS, 17.8 ps at FF | signoff clocks |
| clock skew and insertion, clk, SS | own targets (94.3 ps, 471.5 ps) | 43.5 ps, 373.9 ps | targets script |
| tck port registers from the mean | signoff bar 2 ns (5% of 40 ns) | 6.8 ps at SS; insertion 143.8 ps, skew 9.4 ps | signoff clocks, targets script |
| cells | about 50,000 | 49,182 synthesized for release 1.0; 62,407 placed (21 added and 10 removed by the ECO) | signoff size and placement, [frozen] |
| ECO change (project goals) | at most 25 added, 10 removed, 0 resized, 0 moved | 21 added, 10 removed, 0 resized, 0 moved; 92 nets rerouted | signoff frozen and goals |
| utilization | 53% at the floorplan | 52.98% at the floorplan, 58.7% routed | targets script, signoff placement |
| outline (frozen, locked goal) | die 27,540 to 27,560 um2 | die 131.220 x 209.952 um (27,550 um2), core 126.900 x 205.470 um (26,074 um2) | signoff goals and placement |
| SLVT share | at most 35% of cells | 10.7% | targets script |
| signal layers | M1 to M7 | M2 to M7 used; 359,476 um of wire | signoff routing |
| scan | 16 chains equal within one flop | 7 chains of 719 and 9 of 718, one lockup latch, as in release 1.0 | scan shift simulation |
| BIST on the final netlist | passes, flags one injected fault, keeps the mask of a queued run | passes; flags exactly macro 1; in the mask-hold run (faults planted in two macros) the queued run's fail bits follow the mask of the 0-to-1 write | bist_netlist.py |
| control outputs after reset | none unknown | none unknown, RTL and netlist | tests/reset_x |
| DRC and LVS | clean | clean | signoff drc and lvs |
| power on the workload | (estimate) | 67.9 mW, 47.9 mW of it macros | signoff power |
| static IR drop | at most 2.4% per rail at the workload | VDD 1.17%, VSS 2.05% | signoff ir, bumps as sources |
| Liberty abstract against the derated netlist, LLR, ring and TAP ports | within 2 ps, early and late | within 0.02 ps on all 4,248 LLR, ring, TAP and scan-in port checks at SS, TT and FF, early and late | make handoff, abstract_compare.txt |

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
| `make hold-buffers` | an STA count of the route-stage hold buffers that the shipped database could spare with every hold check at least +10 ps at SS, TT and FF, by location (nothing is removed) |

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
