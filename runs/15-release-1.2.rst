=======================================================
15 Release 1.2: second swap pass, hand-off and release
=======================================================

This run makes release 1.2 again at bd38d1a, in the clone of run 14, and completes the hand-off and the
``--release`` run that run 14 left unfinished. bd38d1a adds a second pass to the threshold swap and moves the open
leakage goal from tb/pending to signoff/pending. It changes no input of a release 1.0 or ECO stage, so the single
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the swap stage alone (every other stamp matched), and signed off all
three configurations again. The release 1.0 and ECO databases are those of run 14, built from an empty build folder.

.. list-table:: Table 1  Verdicts
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``, release 1.0 part (no 1.0 stage rebuilt)
     - bd38d1a
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable), setup at SS
       +35.3 ps, hold at FF +13.4 ps; own checks all pass
   * - the same ``make signoff``, ECO part (no ECO stage rebuilt)
     - bd38d1a
     - SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults, record not applicable), [frozen] judged and passed
       (cells_added 21, cells_removed 10, cells_resized 0, cells_moved 0, nets_rerouted 93); own checks all pass
       (scan shift on 16 chains, BIST on the netlist 3 of 3 runs, four-state reset, targets, check_targets, TAP unit
       testbench 43 passed)
   * - the same ``make signoff``, swap part (swap stage rebuilt, 1,578 s with its database, DEF and parasitics)
     - bd38d1a
     - SIGNOFF OPEN, 28 passed, open: goals (leakage_power_mw 1.3091 mW against 0.8241 mW, in signoff/pending);
       [frozen] judged and passed 27 of 27 (ports, pins, pin order, outline, placement, clock tree, logic and every
       layer from V0 to Pad unchanged), cells_resized 36,695; record renewed runs/signoff.csv; own checks: scan
       shift, BIST on the netlist 3 of 3 runs, four-state reset, check_targets and the swap list against sign-off
       (36,695 of 36,695) pass, targets 23 of 24 (whole-block leakage at SS missed)
   * - ``make handoff`` (47 min on 4 threads)
     - bd38d1a
     - 18 files built from the swapped database and read back, 0 not read back; abstracts within 0.05 ps of the
       derated netlist on 4,248 port checks
   * - ``signoff run signoff/mildura_ldec_vt.toml --release``
     - bd38d1a
     - SIGNOFF FAIL, 29 passed (record 18 of 18), failed: goals (leakage_power_mw alone); antenna, rebuilt, levels,
       faults not applicable
   * - CI from a clean clone with an empty HOME (``.ci/run``)
     - bd38d1a
     - 20 passed, 0 failed (41 min, beside the release run)

1 Second swap pass
==================

Run 14 listed a weakness of the swap. When a batch breaks a path, the swap puts back the cells that the path names,
and a cell put back was never offered that flavour again, so some cells stayed low-threshold because of the cells
swapped beside them rather than the guard. The swap now runs a second pass over the cells that are still below RVT,
in batches of a quarter of the remaining candidates with a floor of 100, where the first pass used half with a floor
of 1,000. The guard, the limits and the order of flavours are unchanged, and the first pass repeats run 14's eight
rounds exactly.

.. code-block:: text

   vt: pass 2 round  9 to R:   266 tried from    486.2 ps down to   62.3,   198 kept,    68 reverted,  732 s
   vt: pass 2 round 10 to R:   200 tried from     64.0 ps down to   54.6,    64 kept,   136 reverted,  795 s
   vt: pass 2 round 11 to R:   150 tried from     55.0 ps down to   48.0,     5 kept,   145 reverted,  857 s
   vt: pass 2 round 12 to R:   112 tried from     48.0 ps down to   45.3,     0 kept,   112 reverted,  920 s
   vt: pass 2 round 17 to L:    80 tried from     56.1 ps down to   40.1,     0 kept,    80 reverted, 1230 s

The second pass moved 267 more cells to RVT (264 net, since 3 of them had gone from SLVT to LVT in the first pass)
in nine rounds, and the swap took 1,249 s against 695 s. Rounds below 48 ps kept no cell. A trial of a third pass
with batches of at least 10, on the same database, kept 9 cells in its first round and none in the six after it, and
was stopped, so the stage keeps two passes. Table 2 compares the two builds of the swap on the same ECO database.

.. list-table:: Table 2  Swap stage, run 14 and this run (build/vt/vt_report.txt and vt_summary.txt)
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - run 14
     - this run
   * - cells swapped, SLVT to LVT, SLVT to RVT, LVT to RVT
     - 61, 6,539, 29,831
     - 58, 6,542, 30,095
   * - cells swapped in all
     - 36,431
     - 36,695
   * - SLVT, LVT, RVT share of the 62,407 cells
     - 0.1%, 3.9%, 95.9%
     - 0.1%, 3.5%, 96.4%
   * - standard-cell leakage at SS, TT (mW, no workload activity)
     - 0.2275, 0.0193
     - 0.2260, 0.0191
   * - setup at SS, func, capture, bist (ps)
     - +39.38
     - +39.38
   * - setup at SS, shift (ps)
     - +576.89
     - +576.89
   * - setup endpoints at SS under 50 / 70 ps, func
     - 478 / 1,958
     - 647 / 2,029
   * - hold, worst mode, SS, TT, FF (ps)
     - +50.95, +30.83, +15.59
     - +50.95, +30.83, +15.59
   * - worst slew at SS, limit 320 ps (ps)
     - 314.99
     - 317.23
   * - swap time (s)
     - 695
     - 1,249

The gain is small, 0.7% of the standard cells' leakage at SS, because the cells that the second pass moved sit on
paths of moderate slack and are mostly small LVT gates. The wall of paths near the guard grew from 478 to 647 func
endpoints under 50 ps.

2 Cells left below RVT
======================

``make vt-held`` (flow/vt_held.tcl, added after bd38d1a and run on this build's database) finds the worst setup path
at SS through each standard cell that stays SLVT or LVT, in a session that holds the four modes. 807 such cells
remain (81 SLVT, 726 LVT) besides the clock network's 1,460, against 1,074 after run 14. Table 3 gives their slack.

.. list-table:: Table 3  Held cells by the worst setup slack through them at SS (vt_held.txt)
   :header-rows: 1
   :widths: 30 14 14 14

   * - slack (ps)
     - SLVT
     - LVT
     - total
   * - under 40
     - 1
     - 6
     - 7
   * - 40 to 45
     - 41
     - 287
     - 328
   * - 45 to 50
     - 23
     - 180
     - 203
   * - 50 to 100
     - 16
     - 245
     - 261
   * - 100 and above
     - 0
     - 8
     - 8

The seven cells under the guard are on the block's worst path, g_engine[1] write_count[0] to the shadow list
(+39.38 ps), as in run 14. 269 cells lie on paths of 50 ps or more, against 592 after run 14. The reason was not
traced cell by cell. A swap can break the guard on another path through a side load or break a slew limit, and a
cell can have been put back with a failing batch of the second pass. The worst paths of the held cells end mostly in the sorter's entry patterns (271 cells over the four engines), the LRP
finder's lrp_select, survivor and alive registers (291) and the shadow list (79). A per-cell trial was not run.

3 Hand-off
==========

``make handoff`` built the 18 views of the hand-off from the swapped database, one timing corner a session, and
read each back with its consumer. MANIFEST.txt lists 18 files and none without a read-back. The standalone SDCs read
back unchanged, with func setup +39.38 ps and hold +50.95 ps at SS from the delivered SPEF, as in sign-off. The
Liberty abstracts lie within 0.05 ps of the derated netlist on every one of the 4,248 port checks, early and late,
against a bound of 2 ps.

.. code-block:: text

   corner ports            check    timing count   netlist  abstract   change  at
   SS     llr_in_*         setup    late     122    -14.45    -14.45    +0.00  llr_in_data[0] rise
   SS     llr_out_*        max out  late     147    170.43    170.42    -0.05  llr_out_data[103] rise
   SS     llr_out_*        min out  early    147     84.25     84.26    +0.04  llr_out_data[103] rise
   FF     llr_in_*         hold     early    122     36.84     36.84    +0.00  llr_in_data[0] rise
   PASS: 4248 port checks within 2.0 ps at SS, TT, FF

The llr_in_* setup figure at SS is negative in both views because the comparison adds each reference register's
arrival as a plain number and takes no common-path credit (integration notes, section 9). Sign-off, which takes that
credit, finds no setup path under +39.38 ps on the block.

4 Release run
=============

``signoff run signoff/mildura_ldec_vt.toml --release`` on the same build ended SIGNOFF FAIL. 29 checks passed,
among them [frozen] and the record check (18 of 18 figures within 2% of runs/signoff.csv), and only the goals check
failed, on leakage_power_mw (1.3091 mW against 0.8241 mW). A release run treats a pending row as a failure, so release
1.2 cannot pass while the whole-block goal stands as written.

.. code-block:: text

   FAIL  goals        13 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mildura_ldec_vt (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

5 Checker markers of run 14
===========================

Run 14 left 363 checker markers in the ECO routing's box that name no net of the ECO. The router's checker, run with
the box of the last ECO pass on the same build's release 1.0 database (flow/eco_markers_check.py), found 364
markers there, and flow/eco_markers.py found all 363 of the ECO database among them, equal in rule, layer, box and
nets. They predate the ECO, as in run 12.

.. code-block:: text

   rule                   layer   markers   on edge  off edge   ECO net  in other
   Lef58EolKeepOut        M2          172       172         0         0       172
   Metal Spacing          M2           51        51         0         0        51
   total                              363       363         0         0       363

6 Open
======

The whole-block leakage goal of release 1.2 is open, and with it the release run. The ten macros give 1.289 mW of the
0.8241 mW bound in their typical-only Liberty, so no swap of standard cells can meet it. It would have to bound the
standard cells, as std_cell_leakage_mw does, or rest on other macro views. The targets script's whole-block bound at
SS (1.5312 mW against 1.2171 mW) is a listed miss for the same reason. 269 held cells lie on paths of 50 ps or more
without a traced cause, and the hold-buffer count of run 14 was not repeated on this database. The cells swapped in
the second pass raise the func endpoints under 50 ps at SS from 478 to 647, and the worst slew at SS is now
317.23 ps against 320 ps.
