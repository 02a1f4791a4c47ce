===============================================
07 Full sign-off from a clean checkout
===============================================

Three faults of runs 05 and 06 were fixed in the flow (commit 6bd6dfb):

* Each macro is raised one M4 track (48 nm) off its row boundary, so the followpin rail on that boundary no longer
  reaches 9 nm into the macro's obstruction. On the new power grid no M1 or M2 rail shape lies inside a macro,
  against 18 on the run-06 database.
* The M9 straps run every 9.6 um per rail, aligned to the bump lattice, so every 16 um pad covers two whole straps
  of its rail, 4.8 um either side of its centre. flow/bumps.py stops when a pad covers fewer than two; on the run-06
  database it stops at the first VDD pad. The VSS feed points rise from 24 to 48.
* Each scan chain reaches scan_out through an AND with test_mode, so the port is 0 in functional use after reset.

The outline is frozen (core width 126.9 um in flow/common.tcl) and the backend runs on 8 threads.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 6bd6dfb with an empty build folder: synthesis,
floorplan, grid, placement, scan, clock tree, routing, finishing, GDS and bumps, then ``signoff run`` on every check
and the own checks. It took 5,078 s in all. Stage times:

.. list-table:: Table 1  Stage times, 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 33
   * - floorplan and grid
     - 38
   * - placement
     - 174
   * - scan stitching
     - 26
   * - clock tree and repair
     - 224
   * - routing
     - 2,824
   * - finishing and GDS
     - 93
   * - signoff run and own checks
     - about 1,660 (by difference)

Global routing ended with no overflow (448,765 um). Detailed routing converged to no violation::

    [INFO DRT-0199]   Number of violations = 14110.
    [INFO DRT-0199]   Number of violations = 1343.
    [INFO DRT-0199]   Number of violations = 660.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.

Verdict of that run: SIGNOFF FAIL, with 26 checks passed and two failed, routing and ir, each only because its row
in signoff/pending had nothing failing under it any more (``fail pending/shorts: nothing fails under the pending
row ... remove the row``). The measured items of both passed. The own checks passed except the final-database run of
flow/check_targets.py, whose macro check still expected macros on a row boundary; it was corrected in 78abd93.

The pending rows were removed (97bf3f1) and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same clone at
97bf3f1. The flow found every stage's inputs unchanged and rebuilt nothing; signoff and the own checks ran in full.
It took 1,434 s (signoff about 985 s, own checks the rest) and ended::

    SIGNOFF PASS mildura_ldec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed. Table 2 gives its figures.

.. list-table:: Table 2  Figures of the routed database (signoff run, 97bf3f1)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, capture and bist, SS
     - +37.2 ps, llr_in_data[93] to u_intake.capture_data[93]
   * - setup slack, shift, SS
     - +686.8 ps
   * - hold slack, every mode, FF
     - +4.2 ps, g_engine[3].u_engine.u_llr_combiner.g_position[19].held_one[5] to result_llr[85]
   * - hold slack, every mode, SS
     - +30.4 ps, tap_tdi to u_tap.data_shift[31]
   * - port registers from the mean arrival, clk, SS
     - 19.4 ps (at most 47.2)
   * - clock skew and insertion, clk, SS
     - 68.6 ps and 396.9 ps (own targets script)
   * - worst clock slew, TT
     - 29.5 ps (at most 60)
   * - worst signal slew, FF
     - 0.292 ns (at most 0.32)
   * - static IR drop with the bumps as sources
     - VDD 1.16%, VSS 2.05% (at most 2.4%)
   * - routing
     - 0 opens, 0 shorts, 0 rule violations, 355,087 um, 571,224 vias
   * - DRC, LVS
     - clean
   * - cells
     - 49,298 synthesized, 56,972 placed at the end, 57.2% of the core
   * - SLVT share
     - 11.9% of cells
   * - power on test=workload, TT
     - 67.9 mW, 47.9 mW of it the macros (estimate: typical-only SRAM views)

Own checks on the final netlist (second run; the first gave the same figures): scan shift passes on all 16 chains (7 of 719 and 9 of 718 flops, one
lockup latch, 1,503 shift cycles at 10 ns); BIST passes with no fault and flags exactly macro 1 with one faulty
model; the four-state reset simulation passes on the RTL and on the netlist; the targets script passes 16 of 16
(utilization 53.00% at the floorplan, SLVT 11.9%, latency 78 and 96 cycles).

The hold slack at FF (+4.2 ps) is thin, and the setup slack is set by the LLR input budget at the intake flops.

Layout: runs/final.png.
