==============================================
12 Release 1.1: the mask-hold ECO, held wires
==============================================

This run makes release 1.1: the mask-hold ECO of run 10 on a release 1.0 database built from an empty build folder,
routed with every release wire held and with the router's own checker ending the routing passes, then signed off,
handed off and signed off again with ``--release``. Every step of the release ran at ec0cdf1 in one fresh clone.

.. list-table:: Table 1  Verdicts
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - ``make backend`` in a fresh clone, empty build folder
     - 65f5235
     - synthesis to GDS of release 1.0 in 2 h 55 min on 8 threads (route 8,608 s, 86 min of it detailed routing)
   * - ``make signoff SIGNOFF_FLAGS=--record`` in that clone, release 1.0 part (no 1.0 stage rebuilt: ec0cdf1 changes
       only the ECO routing script and its make file, and every 1.0 stamp matched)
     - ec0cdf1
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); own checks all pass
       (scan shift on 16 chains, BIST on the netlist, four-state reset on RTL and netlist, targets, check_targets)
   * - the same ``make signoff``, ECO part (``make eco-signoff``: the ECO built from empty, its sign-off and own checks)
     - ec0cdf1
     - ECO route 3 passes (1,012 s); ECO sign-off SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults,
       record not applicable), [frozen] judged and passed, 8 of 8 (cells_added 21, cells_removed 10, cells_resized 0,
       cells_moved 0, nets_rerouted 92), goals 8 of 8; record renewed runs/signoff.csv for both configurations; own
       checks on the ECO database all pass (scan shift on 16 chains, BIST on the netlist 3 of 3 runs, four-state reset
       on the ECO RTL and netlist, targets 16 of 16, check_targets 0 missed, TAP unit testbench 43 passed)
   * - ``make handoff``
     - ec0cdf1
     - 18 files built and read back by their consumers (MANIFEST.txt: 0 not read back), about 37 min on 4 threads beside the release run
   * - ``signoff run signoff/mildura_ldec_eco.toml --release``
     - ec0cdf1
     - SIGNOFF PASS, 30 passed (record 17 of 17: the figures equal runs/signoff.csv as the record run wrote it); antenna, rebuilt, levels, faults not applicable
   * - CI from a clean clone with an empty HOME (``.ci/run``)
     - ec0cdf1
     - 18 passed, 0 failed (about 45 min, beside the 1.0 build's routing)

The 1.0 stages of this clone were built at 65f5235, whose inputs to those stages are byte for byte those of ec0cdf1
(the stamps compare content), so the single ``make signoff`` at ec0cdf1 rebuilt none of them and went on to sign-off.
The build was started before ec0cdf1 existed because the 1.0 flow takes about three hours here.

1 Release 1.0 rebuilt
=====================

The fourth build of release 1.0 repeated synthesis, placement and the clock tree of the earlier builds (183 and 5,369
hold buffers at global route, 62,396 placed cells) and again parted from them in detailed routing:

.. list-table:: Table 2  Four builds of release 1.0, sign-off figures
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - run 08
     - 566646d, elsewhere
     - run 11 (f9ea92d)
     - this run (65f5235)
   * - detailed routing violations, iterations 0 to 3
     - 13,960 / 1,373 / 839 / 11
     - not recorded
     - 14,150 / 1,386 / 731 / 12
     - 14,119 / 1,507 / 776 / 11
   * - wire length
     - 359,465 um
     - 359,440 um
     - 359,486 um
     - 359,416 um
   * - setup SS (func, capture, bist) / shift
     - +37.5 / +661.3 ps
     - +31.1 ps / not recorded
     - +30.1 / +661.5 ps
     - +37.7 / +662.1 ps
   * - setup TT / FF
     - +131.0 / +172.5 ps
     - not recorded
     - +131.9 / +172.5 ps
     - +131.1 / +172.1 ps
   * - hold SS / TT / FF
     - +48.5 / +28.9 / +13.9 ps
     - FF +12.9 ps
     - +48.5 / +27.2 / +13.1 ps
     - +48.5 / +29.0 / +13.4 ps (FF func +14.3)
   * - IR drop VDD / VSS
     - 1.17% / 2.05%
     - not recorded
     - 1.17% / 2.05%
     - 1.17% / 2.05%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path is the same register in every build, g_engine[1] list_store write_count[0], now to shadow[202]:

.. code-block:: text

   setup/func/SS  0.03769 ns (at least 0), g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_/QN
                  to g_engine[1].u_engine.u_list_store.shadow[202]$_DFF_P_/D
   hold/shift/FF  0.013411 ns (at least 0), g_engine[3].u_engine.u_list_store.u_list1.u_collar.test_addr[1]$_DFF_P_/QN
                  to u_buffer.u_bank0.u_macro/addr_in[1]

Across the four builds, setup at SS spreads from +30.1 to +37.7 ps and hold at FF from +12.9 to +13.9 ps. Detailed
routing on 8 threads does not repeat from one build to the next (the first iteration already differs), while the
ECO's own routing repeated exactly twice on one database (section 2). A rebuild of release 1.0 therefore keeps +30.1
ps of setup at SS, the lowest seen, and release 1.1 keeps the margin of the 1.0 build that it starts from.

2 ECO routing with the release wires held
=========================================

flow/eco_route.py (``make eco``, now the default; ``ECO_ROUTE=full`` selects run 10's full reroute) holds every routed
signal net that the ECO leaves alone as special wiring, routes the 50 changed nets and the 37 signal nets whose M1 to
M3 shapes lie within 100 nm of a new cell, and gives the held nets their own wires back (run 11, section 2). The router
keeps its spacing from held wiring but not the M2/M3 convex-corner rule, and run 11's own corner model missed pairs
that sign-off flagged. At ec0cdf1 each pass is followed by a check in an OpenROAD session of its own: it reads the
pass's database, in which the held nets are ordinary wires again, and runs the router's checker (drt::check_drc) over
one box around every wire that the ECO routed. Every marker that names a net the ECO routed is a conflict, and the next
pass routes that net again, with the held M2/M3 shapes along its guides grown by 2 nm (the held net too where its shape
at the marker was not grown; a clock shape is held grown instead). A marker that names no net of the ECO is listed
and left. The check reads every line of the checker's report and stops on one that it does not understand; it was
seen to stop so on a copy with one ``srcs:`` line renamed.

.. list-table:: Table 3  Routing passes of the ECO, release run
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - pass
     - nets routed
     - markers in the box
     - conflicts
     - what the conflicts were
   * - 1
     - 87
     - 362
     - 6
     - corner spacing: 4 with held signal nets, 1 with a held clock net (delaynet_5_tck, grown), 1 on M3 at the north
       (net4626 and _07117_)
   * - 2
     - 6
     - 357
     - 1
     - corner spacing between two nets routed by the ECO (_07183_ of pass 1 and _35664_ of pass 2), both routed next
   * - 3
     - 2
     - 356
     - 0
     - none

The box was 80.7 by 145.4 um (the new cells lie by the TAP at the south, the mask nets reach the BIST controller).
Each pass took about 3 minutes and each check about 2; the whole routing stage took 1,012 s. The 356 markers that
name no net of the ECO lie on release wires that sign-off's routing check passes on the 1.0 database (0 violations)
and on the ECO database; sign-off's check leaves out the markers that a bare drt::check_drc makes at its tiles' edges,
and these were not examined one by one. A development build of the same commit on a copy of this run's 1.0 database,
run before the release run, gave the same passes, conflicts and nets (route_nets.txt identical), and ``signoff run
--only routing,frozen,slack`` on it passed (routing 0 violations, [frozen] 8 of 8, setup SS +37.7 ps, hold +13.4 ps).

3 Before and after
==================

.. list-table:: Table 4  Release 1.0 and release 1.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (run 08)
     - release 1.0, this build
     - release 1.1 (ECO, this run)
   * - setup SS (func, capture, bist) / shift
     - +37.5 / +661.3 ps
     - +37.7 / +662.1 ps
     - +37.7 / +661.5 ps
   * - setup TT / FF
     - +131.0 / +172.5 ps
     - +131.1 / +172.1 ps
     - +130.7 / +171.2 ps
   * - hold SS / TT / FF
     - +48.5 / +28.9 / +13.9 ps
     - +48.5 / +29.0 / +13.4 ps
     - +48.5 / +28.7 / +13.4 ps (FF func +14.1)
   * - placed cells, cell area
     - 62,397, 9,325 um2
     - 62,396, 9,325 um2
     - 62,407, 9,326 um2
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - n/a
     - 21, 10, 0, 0; 92
   * - wire length
     - 359,465 um
     - 359,416 um
     - 359,476 um
   * - IR drop VDD / VSS
     - 1.17% / 2.05%
     - 1.17% / 2.05%
     - 1.17% / 2.05%
   * - DRC, opens, shorts, router violations
     - 0
     - 0
     - 0
   * - port registers from the mean, clk skew
     - 20.7 ps, 41.9 ps
     - 21.7 ps, 43.0 ps
     - 21.7 ps, 43.0 ps
   * - power on the workload (estimate)
     - 67.9 mW
     - 67.9 mW
     - 67.9 mW

The ECO keeps the worst paths of its 1.0 build: setup at SS moves by 0.03 ps and hold at FF by 0.002 ps. Setup at TT
and FF falls by 0.4 and 0.9 ps (those paths were not read), with over 130 ps left. From the ECO's sign-off:

.. code-block:: text

   SIGNOFF PASS mildura_ldec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 350 s
   figures: cells_added=21 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=92
   pass rules 0 violations
   setup/func/SS  0.03766 ns (at least 0), g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_/QN
                  to g_engine[1].u_engine.u_list_store.shadow[202]$_DFF_P_/D
   hold/shift/FF  0.013413 ns (at least 0), g_engine[3].u_engine.u_list_store.u_list1.u_collar.test_addr[1]$_DFF_P_/QN
                  to u_buffer.u_bank0.u_macro/addr_in[1]
   hold/func/FF   0.014086 ns (at least 0), llr_in_data[12] to u_intake.capture_data[12]$_DFF_P_/D
   drop/VDD 1.1654 % (at most 2.4), 8.16 mV at g_engine[1].u_engine.u_list_store.u_list0.u_macro
   drop/VSS 2.0521 % (at most 2.4), 14.4 mV at g_engine[3].u_engine.u_list_store.u_list1.u_macro

Against release 1.0 as shipped (run 08), release 1.1 has +0.2 ps more setup at SS and 0.5 ps less hold at FF; both
differences come from the 1.0 build, not from the ECO. The picture of the ECO database, made from this run's database
with flow/layout_boxes.py and flow/layout_image.py, is byte for byte run 10's: the new cells are the same and sit in
the same places.

.. figure:: eco.png
   :width: 320

   Figure 1  Release 1.1 database, the 21 new cells marked (drawn 1.5 um larger on each side)

4 Hand-off
==========

``make handoff`` built every view from the ECO database and read each back. The Liberty abstracts agree with the
netlist with derates within 0.02 ps on all 4,248 port checks (LLR, ring, TAP and scan inputs, late and early, rising
and falling, at SS, TT and FF), against the 2 ps at which the step fails. From abstract_compare.txt:

.. code-block:: text

   corner ports            check    timing count   netlist  abstract   change  at
   SS     llr_in_*         setup    late     122    -10.17    -10.17    +0.00  llr_in_data[0] rise
   SS     llr_out_*        min out  early    147     64.36     64.37    -0.02  llr_out_data[108] rise
   FF     llr_in_*         hold     early    122     37.48     37.48    +0.00  llr_in_data[0] rise
   FF     ring_out_*       min out  early     33     55.08     55.07    -0.01  ring_out_data[14] fall

(The llr_in setup figure lacks the common-path credit that sign-off takes, as the integration notes, section 9,
say.) The hand-off's shift SDC times every register behind the clock gates under OpenSTA: setup at SS 661.49 ps as
in sign-off, hold at FF 13.05 ps against sign-off's 13.41 ps; 258 endpoints stay untimed, the 256 gate test-enable
pins and 2 reset synchronizer inputs. The SPEF read back gives func SS setup 37.66 ps and hold 48.52 ps, as sign-off.

5 Open
======

- Detailed routing of release 1.0 does not repeat from build to build (section 1). The margins of release 1.1 are those
  of its own 1.0 build; a rebuild keeps at least the lowest figures seen, +30.1 ps of setup at SS and +12.9 ps of hold
  at FF.
- The worst setup path at SS runs from one register, g_engine[1] list_store write_count[0], through the shadow list's
  row decode and two BUFx2 of about 40 loads each, so its slack follows the routing of those wires (+30.1 to +37.7 ps
  over four builds). A further run should split that load, a second decode gate or buffer for each group of shadow
  bits, in the RTL or the flow of a next release. This ECO does not do it: the held routing already keeps the margin
  of the 1.0 build, and the change would widen a functional ECO with timing edits to release cells.
- The held routing's check leaves the 356 markers that name no net of the ECO; they were not read one by one.
  Sign-off's routing check finds no violation on the ECO database.
- The ECO's routing holds the release wires but not the release pins' preferred access points, which the router
  needs cleared; sign-off does not read them.
