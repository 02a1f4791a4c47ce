===============================
10 Mask-hold ECO on release 1.0
===============================

Release 1.0 let a test program change the BIST macro mask at the clk edge where a queued start fires (design review,
H6). The ECO makes BIST_CTRL load the mask only while start is 0, as a patch (eco/tap_mask_hold.patch) applied to a
copy of the sources and a scripted stage on the routed release database (flow/eco.mk). This run built the ECO with
``make eco`` at c25c3f3 in a second checkout whose build/flow held the run 08 databases. Their stamps matched, so no
release stage ran and the ECO started from the signed-off 1.0 database. Sign-off ran at 3a4f69c, which adds the bench
patch and changes the ECO stage only in the order in which it lists rerouted nets. This is a development run. The
release run of 1.1 (one ``make signoff`` from a clean checkout, then ``make handoff`` and ``--release``) has not been
made.

.. list-table:: Table 1  Verdicts
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - make eco (synthesis to GDS of the ECO)
     - c25c3f3
     - 21 cells added, 10 removed, 0 router violations; about 50 min on 8 threads, 47 of them detailed routing
   * - signoff run signoff/mildura_ldec_eco.toml, every check
     - 3a4f69c
     - SIGNOFF PASS, 29 passed (frozen judged, 8 of 8; goals 8 of 8 with the ECO's own targets); antenna, rebuilt, levels and faults not applicable; record wrote the ECO's 15 figures to runs/signoff.csv (1,300 s on 8 jobs)
   * - own checks on the ECO database
     - 3a4f69c
     - all pass: scan shift on 16 chains, BIST on the final netlist in three runs (no fault, one fault flagged, mask hold), four-state reset on the ECO RTL and netlist, targets 16 of 16, check_targets, TAP unit testbench 43 passed

1 The change
============

The new synthesis of the patched RTL gives 21 cells in the fan-in cones of the ten mask registers
u_tap.bist_control[10:1] (27 cone inputs, all outputs of TAP registers). flow/eco_cone.py writes them as OpenDB edits,
named eco_cell_1 to eco_cell_21, with the cone inputs joined to the release nets of the same registers. The mask
registers keep their names, places and clock, and only their D pins move. The ten OAI22 multiplexers that fed them in
release 1.0 (_47357_ and _47390_ to _47398_) lose every load and are removed. The new cells start at the mean place of
the cells that they join and are legalized with every release cell locked (largest move 1.0 um). They lie beside the
TAP registers at the south edge (Figure 1).

.. figure:: eco.png
   :width: 320

   Figure 1  ECO database, the 21 new cells marked (drawn 1.5 um larger on each side)

The [frozen] check compares the ECO database with the release database and keeps ports, pins, pin order, outline,
placement, clock tree and logic. Its exceptions are the ten mask registers (logic) and the ten removed multiplexers
(placement), each listed by name in signoff/mildura_ldec_eco.toml:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 10 changes
         note: logic: frozen.except allows 10 changes
   figures: cells_added=21 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=26834

2 Routing
=========

The first routing kept the release wires and routed the 50 nets whose pins changed. The router still worked every
region of the die (14 minutes an iteration on 8 threads, 1,221 violations after the first) and stopped 32 minutes in
with DRT-1231 on a scan input of engine 3 whose net the ECO had not touched. The committed stage therefore removes
every signal wire and routes all nets again from the guides of an incremental global route. That took 47 minutes and
converged as the release routing did (Table 2). A second try with the release wires kept, on the database of this
run, fell from 1,221 to only 1,187 violations in one iteration and stopped with DRT-1231 on the same scan input
(g_engine[3] llr_combiner held_zero[7], pin SI) after 40 minutes, so keeping the wires needs more than removing the
wires of one net. A second ``make eco`` of the same commit on this machine, run at the
same time, gave the same violations and wire length at every iteration.

.. list-table:: Table 2  Detailed routing of the ECO, 8 threads, both builds
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 14,233
     - 1,391
     - 708
     - 11
     - 0
   * - release 1.0 (run 08)
     - 13,960
     - 1,373
     - 839
     - 11
     - 0

3 Before and after
==================

Table 3 compares the sign-off figures of the ECO with release 1.0 (run 08). Slack is the worst over the modes named.

.. list-table:: Table 3  Release 1.0 and the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run 08)
     - ECO (this run)
   * - setup SS, func, capture, bist
     - +37.5 ps
     - +28.1 ps
   * - setup SS, shift
     - +661.3 ps
     - +661.1 ps
   * - setup TT / FF
     - +131.0 / +172.5 ps
     - +131.2 / +172.1 ps
   * - hold SS / TT / FF
     - +48.5 / +28.9 / +13.9 ps
     - +48.7 / +26.6 / +12.7 ps
   * - placed cells
     - 62,397
     - 62,408
   * - wire length
     - 359,465 um
     - 359,482 um
   * - IR drop VDD / VSS
     - 1.17% / 2.05%
     - 1.17% / 2.05%
   * - DRC, opens, shorts, router violations
     - 0
     - 0
   * - port registers from the mean, clk skew
     - 20.7 ps, 41.9 ps
     - 21.4 ps, 42.9 ps
   * - power on the workload (estimate)
     - 67.9 mW
     - 67.9 mW

Hold at TT (+26.6 ps) and FF (+12.7 ps) is now set by shift mode. Setup at SS is met but falls short of the +30 ps
that release 1.1 must keep. The worst path is the one of release 1.0, and of a rebuild of 566646d on another machine
(+31.1 ps):

.. code-block:: text

   setup/func/SS 0.028117 ns, g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_/QN
                 to g_engine[1].u_engine.u_list_store.shadow[186]$_DFF_P_/D
   write_count[0]/QN   fanout 8    slew 124 ps
   AND4x1 (write row decode) fanout 3    slew 210 ps
   BUFx2 fanout4960    fanout 40   slew 204 ps
   BUFx2 fanout4940    fanout 40   slew 207 ps

One register drives the row decode of the shadow list through two BUFx2 that each drive 40 loads at 200 ps slew, so
the path moves with every change of its wires: +37.5, +31.1 and +28.1 ps on three routings of one placement. The
ECO's full reroute is what moved it here. A further run should split that load (a second decode gate or a stronger
buffer on each group of 40 shadow bits) and route the ECO without touching the release wires, so that the ECO keeps
the margin of the database that it starts from.

4 Repeatability
===============

The two ECO builds of this run repeated detailed routing exactly on this machine at 8 threads (Table 2), and their
sign-off figures are equal. A rebuild of 566646d on another machine of this kind at the same thread count repeated
synthesis, placement and global route but not detailed routing (359,440 against 359,465 um), and its setup at SS was
+31.1 ps against +37.5 ps, its hold at FF +12.9 against +13.9 ps. The builds therefore part in the detailed router
and follow the machine, not the thread count. The router offers no setting that removes this, so the README gives the
spread.

5 Bench
=======

The patched testbench runs the case bist_mask_hold after bist_fault in one simulation, so the bench keeps twelve
runs. With every macro faulty, the fail mask of a run equals the mask that it tested. On the ECO RTL the queued run
tested the mask of the 0-to-1 write:

.. code-block:: text

   bist_mask_hold queued run: mask 0010100110, status busy 0 done 1 fail 0010100110
   bist_mask_hold: rewrite with start 1 at 1920.0 ns into the run kept mask 0010100110, queued run done at 5720.0 ns

On the release 1.0 RTL the same case failed (queued run: fail mask 1101011001, expected 0010100110), and so did the
TAP unit testbench (37 of 43 passed) and the netlist BIST run mask_hold on the release database (queued run fail mask
0100000000 against 0000000010). Coverage and mutants on the ECO sources equal those of release 1.0 (99.7% lines and
branches, 28 of 30 and 18 of 20, survivors 24, 27, 99, 102). The mutant draw placed no mutant in the new load enable.

6 Hand-off views
================

``make handoff`` at 8c7f73a built all 18 views from the ECO database and read each back (1,306 s). Each corner's
Liberty abstract now takes its port timing from the derated netlist, with early and late output arcs, and the
comparison fails above 2 ps. On the ECO database the largest difference over 4,248 port checks (LLR, ring, TAP and
scan ports, setup, hold, output maximum and minimum) was 0.02 ps at SS and 0.01 ps at TT and FF:

.. code-block:: text

   SS     llr_in_*         setup    late     122    -13.52    -13.52    +0.00  llr_in_data[0] rise
   SS     llr_out_*        min out  early    147     66.03     66.04    -0.02  llr_out_data[108] rise
   SDC shift   mildura_ldec_shift.sdc   PASS shift FF: SPEF on every driver, SDC read back unchanged,
                                        setup 800.89 ps, hold 12.45 ps

7 Not run
=========

The clean-checkout release run of 1.1 and ``signoff run --release`` on the ECO configuration were not made in this
run.
