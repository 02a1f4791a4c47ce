===================================================
14 Release 1.2: threshold swap for leakage recovery
===================================================

This run makes release 1.2: the threshold swap of run 13 on a release 1.1 database rebuilt from an empty build
folder, signed off in its own configuration, handed off and signed off again with ``--release``. Every step of the
release ran at 5a5b6ca in one fresh clone.

.. list-table:: Table 1  Verdicts
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - ``make backend`` in a fresh clone, empty build folder
     - f8398fc
     - synthesis to GDS of release 1.0 in 2 h 48 min on 8 threads (route 8,505 s)
   * - ``make signoff SIGNOFF_FLAGS=--record`` in that clone, release 1.0 part (no 1.0 stage rebuilt: 5a5b6ca adds
       the swap stage and its checks and changes no input of a 1.0 stage, and every 1.0 stamp matched)
     - 5a5b6ca
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); own checks all pass
       (scan shift on 16 chains, BIST on the netlist, four-state reset on RTL and netlist, targets 18 of 18,
       check_targets)
   * - the same ``make signoff``, ECO part (built from empty beside the 1.0 sign-off, then its sign-off and own
       checks)
     - 5a5b6ca
     - ECO route 4 passes (1,643 s); ECO sign-off SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults, record
       not applicable), [frozen] judged and passed (cells_added 21, cells_removed 10, cells_resized 0, cells_moved 0,
       nets_rerouted 93), goals 8 of 8; own checks all pass (scan shift on 16 chains, BIST on the netlist 3 of 3 runs,
       four-state reset on the ECO RTL and netlist, targets 18 of 18, check_targets 0 missed, TAP unit testbench 43
       passed)
   * - the same ``make signoff``, swap part (built beside the 1.0 sign-off, then its sign-off and own checks)
     - 5a5b6ca
     - swap of 36,431 cells in 8 rounds (695 s), stage report PASS; sign-off SIGNOFF OPEN, 28 passed, open: goals
       (leakage_power_mw 1.3093 mW against 0.8241 mW, on the pending list), [frozen] judged and passed (cells_resized
       36,431, nothing added, removed, moved or rerouted, no wire changed on V0 to Pad), 13 of the 14 goals met; record
       renewed runs/signoff.csv for all three configurations; own checks: scan shift on 16 chains, BIST on the netlist
       3 of 3 runs, four-state reset on RTL and netlist, check_targets 0 missed and the swap list against sign-off
       (36,431 of 36,431) pass, targets 23 of 24 (leakage at SS of the whole block missed, section 4)
   * - ``make handoff``
     - 5a5b6ca
     - started; not finished when this record was written, no result recorded
   * - ``signoff run signoff/mildura_ldec_vt.toml --release``
     - 5a5b6ca
     - started; not finished when this record was written, no result recorded (it cannot pass while a goal is open)
   * - CI from a clean clone with an empty HOME (``.ci/run``)
     - 5a5b6ca
     - 20 passed, 0 failed (about 50 min, beside the release run)

The 1.0 stages of this clone were built at f8398fc, whose inputs to those stages are byte for byte those of 5a5b6ca,
so the single ``make signoff`` at 5a5b6ca rebuilt none of them. Its first attempt at 5a5b6ca's parent stopped in the
ECO's synthesis rule, which names the patched sources before they exist when make runs its jobs in parallel, and was
ended after three minutes. 5a5b6ca patches the sources before the parallel step, and the run above started afresh.

1 Release 1.0 and the ECO rebuilt
=================================

The fifth build of release 1.0 repeated synthesis, placement and the clock tree of the earlier builds (62,396 placed
cells) and parted from them in detailed routing once more. Setup at SS is +35.3 ps against +37.7 ps in run 12, which
lies inside the spread of +30.1 to +37.7 ps of the four earlier builds; hold at FF is +13.4 ps as before. The held
ECO routing then took four passes (1,643 s) where run 12 took three: its checker found 7, 1, 2 and 0 conflicts
between a routed net and a held wire.

The checker's box around the ECO's wires holds 363 further markers after the last pass, none of which names a net of
the ECO. flow/eco_markers.py classifies them in Table 2. Every marker lies within 33 nm of an edge of the checker's
tiles, which are 7 by 7 gcells of 570 nm (3.99 um) counted from the grid origin. The tile size was found by
experiment on the run 12 database: moving the gcell grid by one gcell for the check alone moved every marker to the
new tile edges. In run 12 the same classification gave 356 markers, and the checker run with the same box on that
build's release 1.0 database found 357, 356 of them equal in rule, layer, box and nets, so they predate the ECO. The
363 markers of this build were not compared with its own release 1.0 database. Sign-off's routing check finds no
violation on the ECO and swapped databases.

.. list-table:: Table 2  Checker markers after the last ECO routing pass, none naming an ECO net
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - rule
     - M1
     - M2
     - M3
     - M5
     - total
     - on a tile edge
   * - Corner Spacing
     -
     - 18
     - 13
     - 1
     - 32
     - 32
   * - Lef58EolKeepOut
     -
     - 172
     - 67
     -
     - 239
     - 239
   * - Lef58SpacingEndOfLine
     -
     - 13
     - 7
     -
     - 20
     - 20
   * - Metal Spacing
     - 2
     - 51
     - 16
     -
     - 69
     - 69
   * - Min Width
     -
     -
     - 3
     -
     - 3
     - 3
   * - total
     - 2
     - 254
     - 106
     - 1
     - 363
     - 363

The ECO's resynthesis gives 49,891 cells against 49,182 for release 1.0, and the difference is not the cost of the
ten-bit load enable. Synthesis of one RTL repeats exactly: the unpatched RTL synthesized from the ECO's source copy
gives the release netlist byte for byte, and the patched RTL synthesized from rtl/ gives the ECO netlist byte for
byte. Before technology mapping the two designs differ by two generic gates (56,238 against 56,240 gates handed to
ABC), and the whole difference arises in the single ABC call that maps the flat design (37,073 against 37,782 mapped
gates). ABC's result depends on the order of the gates it receives. The release netlist handed to ABC in four other
orders maps to 49,278 to 49,737 cells, and the release RTL rewritten in the patch's form, with a condition that is
always true, maps to 49,374. The patch shifts the numbering of every object that the front end creates after the
TAP's register process, and with it that order. The extra cells lie in cones that the patch does not touch (the four
LLR combiners +553, the LRP finders +85, the ring node +58), which flow/synth_cones.py finds by assigning each cell to
the registers it feeds. These runs were made on the development build with flow/synth.tcl unchanged.

2 Threshold swap
================

The swap started from this build's ECO database, whose setup at SS was +35.35 ps with 7 endpoints under the guard.
Of the 37,444 candidates, 36,431 moved to a higher threshold in eight rounds (695 s): 29,831 from LVT to RVT, 6,539
from SLVT to RVT and 61 from SLVT to LVT. Every pair of flavours in the kit's LEFs is equal in size, pins and
obstructions (636 of 636, lef_pairs.txt), so none was left out. Table 3 gives the cells that the swap leaves alone by
rule.

.. list-table:: Table 3  Cells left alone
   :header-rows: 1
   :widths: 50 20

   * - class
     - cells
   * - clock network buffers and inverters
     - 1,460
   * - clock gates
     - 256
   * - synchronizer and reset synchronizer flops
     - 14 and 8
   * - scan lockup latch
     - 1
   * - other flops (RVT already)
     - 11,549
   * - macros, taps, ties
     - 10, 5,911, 74
   * - filler
     - 205,367

Table 4 compares the ECO database with the swapped one in the stage's own sessions, one corner each
(build/vt/vt_report.txt). Setup at SS rose from +35.35 to +39.38 ps although no cell on the paths under the guard was
swapped. The swap changes the input capacitance that the side loads of those paths present to their drivers, but the
cause was not traced. The guard builds the wall of paths that the plan expected: 478 endpoints in func now lie under 50 ps, against
26.

.. list-table:: Table 4  Swap stage, before and after
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - ECO database
     - swapped
   * - setup at SS, func, capture, bist (ps)
     - +35.35
     - +39.38
   * - setup at SS, shift (ps)
     - +661.54
     - +576.89
   * - setup endpoints at SS under 50 ps, func, capture, bist
     - 26, 26, 26
     - 478, 478, 477
   * - setup endpoints at SS under 70 ps, func, capture, bist
     - 189, 189, 185
     - 1,958, 1,968, 1,943
   * - hold, worst mode, SS, TT, FF (ps)
     - +48.67, +26.92, +13.41
     - +50.95, +30.83, +15.59
   * - worst slew at SS, limit 320 ps (ps)
     - 286.69
     - 314.99
   * - worst capacitance at SS, limit 23.04 fF (fF)
     - 14.03
     - 13.77
   * - standard-cell leakage at SS, TT (mW, no workload activity)
     - 0.5978, 0.0693
     - 0.2275, 0.0193
   * - SLVT, LVT, RVT share of the 62,407 cells
     - 10.7%, 51.6%, 37.7%
     - 0.1%, 3.9%, 95.9%

3 Hold buffers of the route stage
=================================

``make hold-buffers`` counts, by STA on the swapped database and with nothing removed, the route-stage hold buffers
that could go while every hold check at SS, TT and FF in every mode stays at least +10 ps. Each buffer is charged its
own derated cell delay, buffers in series on one path share the slack, and the pass is greedy, so the count is an
estimate. A trial on the development build, which removed the buffers in memory and timed again with placement
wires, found the true slack loss at most 0.12 ps above the estimate and about 0.8 of it on average. Table 5 gives the
result (428 s on three threads).

.. list-table:: Table 5  Route-stage hold buffers that could go, swapped database
   :header-rows: 1
   :widths: 40 20 20

   * - location
     - hold buffers
     - removable at +10 ps
   * - LLR inputs
     - 6
     - 6
   * - scan paths
     - 3,683
     - 3,519
   * - macro collars
     - 355
     - 285
   * - other
     - 1,508
     - 1,444
   * - total
     - 5,552
     - 5,254

FF limits the count: 99 buffers stay for their own margin at FF and 199 for a path shared with removed buffers, and
the worst estimated hold through removed buffers is +10.0 ps at FF, +17.2 ps at TT and +26.9 ps at SS. The other
hold buffering at the LLR inputs was done at the clock tree stage and is not counted here. The swap raised hold at FF
by about 2 ps, so most of the route-stage buffers, which the repair added to reach 25 ps where the extracted result
ends at about 15 ps, are margin that a later release could recover. Removing them is a netlist change and needs its
own ECO, routing and sign-off.

4 Leakage
=========

Table 6 gives leakage before and after. The swap takes the standard cells' leakage at SS with the workload's
activity to 33.0% of release 1.1's, and at TT to 24.1%. The ten macros' views give 128.9 uW each at every
corner, 1.289 mW in all, which no swap reaches. The configuration's goal of 60% of release 1.1's whole-block leakage
at TT (0.8241 mW) therefore cannot be met, since the macros alone exceed it, and it stands as a pending row in
tb/pending with that reason. The targets script's bound of 60% of release 1.1's whole-block leakage at SS fails for
the same reason and is listed as a miss. The standard cells' share is bounded separately in both, at 60% of release
1.1's, and passes.

.. list-table:: Table 6  Leakage, release 1.1 and 1.2 (mW; macros from typical-only views, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (run 12)
     - release 1.2 (this run)
     - bound
   * - leakage at TT, whole block (sign-off)
     - 1.3734
     - 1.3093
     - 0.8241, pending
   * - of it the standard cells (std_cell_leakage_mw)
     - 0.0844
     - 0.0203
     - 0.0507
   * - leakage at SS, whole block (targets script, workload activity)
     - 2.0285
     - 1.5332
     - 1.2171, missed
   * - of it the standard cells
     - 0.7395
     - 0.2442
     - 0.4437
   * - of it the macros
     - 1.2890
     - 1.2890
     - none

After the swap 1,074 candidate cells stay below RVT, 81 SLVT and 993 LVT, besides the clock network's 1,460 cells,
which the swap leaves alone. A session that loads the four modes as the swap does found the worst setup path through
each of them. Only 7 lie on a path under the 40 ps guard, all on the worst path of the block, from
g_engine[1] write_count[0] to the shadow list (+39.38 ps), whose row decode feeds two BUFx2 of 40 loads and is still
SLVT at its AND4 gate. 475 lie on paths of 40 to 50 ps and 592 on paths of 50 ps or more. Table 7 gives where the
held cells' worst paths end.

.. list-table:: Table 7  Held cells by the endpoint of their worst path (largest groups)
   :header-rows: 1
   :widths: 60 14 14

   * - endpoint group
     - cells
     - worst slack (ps)
   * - g_engine[0] lrp_finder lrp_select
     - 81
     - 49.81
   * - g_engine[2] lrp_finder lrp_select
     - 60
     - 40.94
   * - u_counters value
     - 53
     - 40.59
   * - g_engine[0] metric_sorter entry 5 pattern
     - 48
     - 42.01
   * - g_engine[2] list_store shadow
     - 47
     - 47.07
   * - g_engine[0] lrp_finder alive
     - 42
     - 43.35
   * - g_engine[3] lrp_finder lrp_select
     - 41
     - 44.76

By startpoint the held cells fall mostly on the sorter's insertion compare (candidate_metric into the entries'
patterns and clock gate enables, 410 cells over the four engines) and on the LRP finder's search (magnitude, survivor
and alive into lrp_select and alive). The architecture plan names the sorter's insertion the hardest unit, and its
design review puts a plain LRP search near 900 ps at SS. Ten high-fanout LVT buffers in the LRP finder sit on paths of 325 to
490 ps and were most likely swapped back for the slew limit, since the worst slew at SS is 314.99 ps against 320 ps.
That reason was inferred, not checked.

The cells on paths of 50 ps or more show a weakness of the swap's method. When a batch breaks a path, the swap puts
back several cells of that path, and a cell put back is not tried again, so some of these cells were held by a
batch and not by the guard. A per-cell trial of the held cells was written but not run. Swapping more of them would
bring the standard cells' leakage down further but cannot reach the whole-block goal. Splitting the write_count[0]
load and re-timing the sorter and LRP paths would be netlist changes for a later release.

5 Open
======

``make handoff`` and the ``--release`` run on the swapped database were started after the sign-off and had not
finished when this record was written, so the hand-off of release 1.2 and the comparison of its Liberty abstracts
with the derated netlist are not recorded. The whole-block leakage goal stays open (section 4). The per-cell trial
of the held low-threshold cells was not run, and the 363 checker markers of this build were not compared with its
own release 1.0 database. The layout picture coloured by threshold flavour is runs/vt.png (swapped cells dark blue,
cells left at LVT orange, SLVT red, cells swapped to LVT green).
