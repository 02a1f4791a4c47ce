# Mildura-LDEC

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
24 five-bit LLRs per codeword from the detector, decodes each codeword in one of four list-search engines (32 test
patterns, a 16-entry sorted list, a metric-difference combiner) and returns 24 six-bit extrinsic LLRs, in order, to
the LDPC decoder. Configuration and status counters sit on a register ring, and March C- BIST on the ten SRAM macros
is started and read through an IEEE 1149.1 TAP. The block is flat, in ASAP7, at 1.06 GHz (943 ps).

<img src="runs/place.png" width="220" alt="placed layout: two buffer banks at the west, four engine bands with their list banks">

The specification, the interface, the integration notes and the design review table are in doc/.

## Status

Not signed off. The RTL, the testbench and the flow through placement are complete and pass; the clock tree,
routing, GDS and the full sign-off run in every mode are in progress, and the RTL is not frozen yet.

| item | state |
|---|---|
| specification, interface, integration notes, review table (doc/) | closed |
| bit-exact Python model and vectors (model/, tests/cases/) | closed |
| full RTL at ENGINES = 4, testbench with twelve runs | closed, all runs pass |
| coverage and mutants | pass (99.4% lines, 96.8% branches; mutants 27 of 30 and 18 of 20) |
| constraints for func, shift, capture and bist; flow through placement | closed, placed func WNS -14.1 ps |
| scan stitching, clock tree, routing, GDS | open |
| full `signoff run` at every mode and corner, own netlist scripts | open |
| RTL freeze and frozen outline | open |

## Targets and results

Figures from the sign-off command name its run folder; flow figures name the run record in runs/. Commit ba08b51
and later carry the bench figures; the placement figures come from commit 86f059d.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 3180 Mb/s | 3181.3 Mb/s | `signoff --only bench`, test=workload |
| latency | at most 96 cycles | 78 (workload), 96 (jitter, within the contract) | `signoff --only bench` |
| clk period | 943 ps at SS, 5% OCV, 28 ps uncertainty | placed func WNS -14.1 ps, TNS -237 ps | runs/03-placement-closure.rst |
| cells | about 50,000 | 49,308 synthesized, 50,051 placed | runs/01-trial-synthesis.rst |
| utilization | 53% | 53.00% at the floorplan, 54.0% placed | runs/03-placement-closure.rst |
| outline | rectangle 1.6 : 1 | die 131.220 x 209.952 um | runs/01-trial-synthesis.rst |
| SLVT share | at most 35% of cells | 13.5% placed | runs/03-placement-closure.rst |
| setup and hold in all four modes at SS and FF | met | not yet measured after the clock tree | open |
| static IR drop | at most 2.4% at the workload | not yet measured | open |
| scan | 16 chains, equal within one flop | not yet stitched in a committed run | open |
| BIST on the final netlist | passes, flags one injected fault | RTL bench only (test=bist, test=bist_fault) | open |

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

build/ may be a link to a folder outside the checkout; every result is rebuilt from committed files.
