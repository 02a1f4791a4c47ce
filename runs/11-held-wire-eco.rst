=======================================================
11 ECO routing with the release wires held; 1.0 rebuilt
=======================================================

Run 10 signed off the mask-hold ECO, but its routing removed every signal wire and routed all nets again, and setup
at SS fell from +37.5 to +28.1 ps, below the +30 ps that release 1.1 must keep. This run replaces that routing with
one that holds every release wire and routes only the nets that the ECO changed (``make eco ECO_ROUTE=held``,
flow/eco_route.py), and rebuilds release 1.0 from an empty build folder as the first half of the release run of 1.1.
It is a development run: the release run of 1.1 (one ``make signoff SIGNOFF_FLAGS=--record`` on one commit, then
``make handoff`` and ``--release``) was started and stopped, and has not been made.

.. list-table:: Table 1  Verdicts
   :header-rows: 1
   :widths: 34 14 52

   * - run
     - commit
     - result
   * - ``make backend`` in a fresh clone, empty build folder
     - f9ea92d
     - synthesis to GDS of release 1.0 (route 5,435 s on 8 threads beside other runs)
   * - ``make signoff SIGNOFF_FLAGS=--record`` in that clone, release 1.0 part (no 1.0 stage rebuilt: their inputs are
       unchanged)
     - 8114bd1, then 43e02d6
     - SIGNOFF PASS both times, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); own checks
       pass at 43e02d6 (scan shift 16 chains, BIST on the netlist 2 of 2, four-state reset on RTL and netlist, targets
       16 of 16, check_targets 0 missed). Both runs were stopped in the ECO stage, whose routing passes did not converge
       at those commits (section 2), so neither recorded its figures
   * - held-wire ECO on the run 08 database (dev build), pass 1 only, signoff run of every check
     - 8114bd1
     - SIGNOFF FAIL: routing, 5 M2/M3 corner-spacing violations between new and held wires; every other check passed,
       [frozen] judged and passed (nets_rerouted 91); setup SS +37.5 ps, hold FF +13.9 ps
   * - held-wire ECO on the run 08 database, passes to convergence, signoff run of every check
     - cd90164
     - SIGNOFF FAIL: routing, 2 corner-spacing violations (M2: _07148_ and _35681_; M3: _07176_ and net4630); 29
       passed, [frozen] judged and passed (cells_added 21, cells_removed 10, cells_resized 0, cells_moved 0,
       nets_rerouted 111); setup SS +37.6 ps, hold FF +13.1 ps. Finishing and GDS ran by hand on the converged
       route.odb (the scripts of make eco-finish and eco-gds), not through make
   * - ``make eco-signoff ECO_ROUTE=held`` in the fresh clone, on the rebuilt release 1.0
     - cd90164
     - route converged in 6 passes (conflicts 33, 8, 5, 1, 1, 0; 91 nets routed; 898 s), ECO sign-off SIGNOFF FAIL:
       routing, 4 M3 corner-spacing violations (two with a held clock net); setup SS +30.1 ps (equal to this 1.0 build),
       hold FF +13.1 ps; 29 passed, [frozen] judged and passed (cells_added 21, cells_removed 10, cells_resized 0,
       cells_moved 0, nets_rerouted 95); IR drop VDD 1.17%, VSS 2.05%; own checks on that ECO database all pass (scan
       shift on 16 chains, BIST on the netlist 3 of 3 runs, four-state reset on RTL and netlist, targets 16 of 16,
       check_targets 0 missed, TAP unit testbench 43 passed)

1 Release 1.0 rebuilt
=====================

The fresh clone's build repeated synthesis, placement and the clock tree of run 08 but not detailed routing, on this
machine at 8 threads (Table 2). Sign-off found the same worst path as in run 08, at a lower slack:

.. code-block:: text

   setup/func/SS  +30.1 ps  g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_
                            to g_engine[1].u_engine.u_list_store.shadow[186]$_DFF_P_
   drop/VDD 1.1654 % (at most 2.4), 8.16 mV at g_engine[1].u_engine.u_list_store.u_list0.u_macro
   drop/VSS 2.052 % (at most 2.4), 14.4 mV at g_engine[3].u_engine.u_list_store.u_list1.u_macro

.. list-table:: Table 2  Three builds of release 1.0, sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 08
     - rebuild elsewhere (566646d)
     - this run (f9ea92d)
   * - detailed routing violations, iterations 0 to 3
     - 13,960 / 1,373 / 839 / 11
     - not recorded
     - 14,150 / 1,386 / 731 / 12
   * - wire length
     - 359,465 um
     - 359,440 um
     - 359,486 um
   * - setup SS (func, capture, bist) / shift
     - +37.5 / +661.3 ps
     - +31.1 ps / not recorded
     - +30.1 / +661.5 ps
   * - setup TT / FF
     - +131.0 / +172.5 ps
     - not recorded
     - +131.9 / +172.5 ps
   * - hold SS / TT / FF
     - +48.5 / +28.9 / +13.9 ps
     - FF +12.9 ps
     - +48.5 / +27.2 / +13.1 ps (TT and FF in shift; func +29.9, +13.8)
   * - placed cells, cell area
     - 62,397, 9,325 um2
     - not recorded
     - 62,395, 9,325 um2
   * - IR drop VDD / VSS
     - 1.17% / 2.05%
     - not recorded
     - 1.17% / 2.05%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Run 10 found that two ECO routings on this machine repeated each other exactly, and took the machine to be where
builds part. This rebuild, on this machine, parted from run 08 in the first detailed routing iteration, so detailed
routing does not repeat from one build to the next even here; synthesis, placement, the clock tree and global routing
did. The setup margin that a rebuild of release 1.0 keeps is therefore the lowest seen, +30.1 ps, not +37.5 ps.

2 Routing with the release wires held
=====================================

``make eco ECO_ROUTE=held`` runs flow/eco_route.py after the ECO's placement. Every routed signal net that the ECO
does not change has its wire shapes copied to special wiring, which the router takes as fixed, and its own wire set
aside; the router then routes the 50 changed nets and the 35 signal nets whose M1 to M3 shapes lie within 100 nm of a
new cell, from the guides of the incremental global route. The held nets then get their own wires back, so their
routing is the release routing unchanged. Three faults of the tools had to be worked round, each written in the script:
the router stops (DRT-0218) on the guides of special nets, so those are set aside while it runs; it crashes (signal 11)
writing access points over the release ones, which are cleared first; and it reads the database only at its first
call in a session, so each pass is an OpenROAD session of its own.

The first form (8114bd1) routed in one pass of about 4 minutes with 0 router violations, against 47 minutes for the
full reroute, and kept the release margins on the run 08 database (Table 3). Sign-off's routing check then found five
corner-spacing violations on M2 and M3, each between a new wire and a held one:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 4 ... clknet_3_6__leaf_tck and eco_net_2 at 63.207 9.690 um, ...
   fail rules/Corner_Spacing/M2: 1 ... _07209_ and _35664_ at 60.648 5.031 um

The router keeps its minimum spacing from fixed special wiring but not the 20 nm convex-corner rule of M2 and M3: the
worst case is a new via enclosure 18 nm to the side of a held one and 2 nm past its end. The script now checks that
rule itself after each pass, between every new shape and every held shape on M2 and M3, and routes again:

.. list-table:: Table 4  Corner conflicts left after each pass, run 08 database
   :header-rows: 1
   :widths: 40 60

   * - next pass routes
     - conflicts after passes 1, 2, 3, ...
   * - every net routed so far (8114bd1)
     - 22, 7, 4, 5, and rising again (stopped at pass 5)
   * - the pair of each conflict (43e02d6)
     - 22, 11, 19, 8, 3, 7, ... (8 passes, not converged)
   * - the new net of each conflict, with every held M2/M3 shape in its guides grown by 2 nm, except within 100 nm of
       the pins of the nets routed, where the held net is routed too (cd90164)
     - 22, 19, 18, 18, 10, 1, 0 (converged in 7 passes; 110 nets routed, 63,007 held)

Each rerouted net is routed whole, and a net routed blind to the rule meets a held corner about once in twenty; the
last form stops that by growing the held shapes along its guides, so that the router's own spacing keeps it 20 nm from
them. Clock nets are never routed (their release guides do not reach their pins); a clock shape in conflict is held
grown instead. The check is the project's own and covers the M2 and M3 rule only, where the misses were seen;
sign-off's routing check remains the judge.

.. list-table:: Table 3  ECO on the run 08 database: full reroute (run 10) and held wires
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - release 1.0 (run 08)
     - full reroute (run 10)
     - held, pass 1 (8114bd1)
     - held, 7 passes (cd90164)
   * - setup SS (func, capture, bist) / shift
     - +37.5 / +661.3 ps
     - +28.1 / +661.1 ps
     - +37.5 / +661.9 ps
     - +37.6 / +662.6 ps
   * - setup TT / FF
     - +131.0 / +172.5 ps
     - +131.2 / +172.1 ps
     - +131.0 / +172.4 ps
     - +131.0 / +171.4 ps
   * - hold SS / TT / FF
     - +48.5 / +28.9 / +13.9 ps
     - +48.7 / +26.6 / +12.7 ps
     - +48.5 / +28.9 / +13.9 ps
     - +48.5 / +28.9 / +13.1 ps
   * - nets rerouted ([frozen] figure)
     - n/a
     - 26,834
     - 91
     - 111
   * - wire length
     - 359,465 um
     - 359,482 um
     - 359,523 um
     - 359,524 um
   * - router violations at sign-off
     - 0
     - 0
     - 5 (corner spacing)
     - 2 (corner spacing)
   * - IR drop VDD / VSS
     - 1.17% / 2.05%
     - 1.17% / 2.05%
     - 1.17% / 2.05%
     - 1.17% / 2.05%

Holding the release wires keeps the setup margin of the database that the ECO starts from (+37.5 ps against +28.1 ps
after the full reroute); hold at FF loses 0.8 ps. The two violations left after the converged passes are not
corner-to-corner gaps below 20 nm as the script's check models the rule: the nearest corners are 26 nm by 18 nm apart
(M2, 31.6 nm diagonal) and 18 nm by 14 nm apart (M3, 22.8 nm diagonal). The rule that sign-off applies there is
therefore wider than that model (the EOLKEEPOUT CORNERONLY rule of M2 and M3, 31 nm forward and 12.5 nm to the side,
was checked by hand against the first pair and does not reach it either), so the own check cannot yet be trusted to
find every such pair, and the held method is not signed off. Of the five pairs measured in this run (three after one
pass, two after seven), four have both gaps below 20 nm (18 by 2, 18 by 2, 8 by 18 and 18 by 14 nm), which a check of
max(dx, dy) below 20 nm would find; the M2 pair at 26 by 18 nm fits neither model. That wider check was not tried.

3 State at the end of the run
=============================

``make eco`` still routes the ECO as run 10 did (ECO_ROUTE=full, the default), since that is the method that has been
signed off; the held method is selected with ECO_ROUTE=held. On both databases the held method keeps the setup margin of the 1.0 build that it starts from (+37.6 ps on run 08's,
+30.1 ps on this run's), against +28.1 ps for the full reroute on run 08's, and its passes converge against the
script's own corner check; but sign-off's routing check still finds corner-spacing violations between new and held
wires (2 and 4), which that check does not model. The next step is to find the rule that sign-off applies there (the
violation pairs, Table 3's note) and add it to the script's check, or to hold every shape within reach of a new net
grown, and then to make release 1.1 with ECO_ROUTE=held as the default.

4 Not run
=========

``make handoff`` and ``signoff run signoff/mildura_ldec_eco.toml --release`` were not run in this run, and no figure
was recorded into runs/signoff.csv. No new layout picture was made: the held ECO changes no cell from run 10's, whose
picture (runs/eco.png) marks the new cells.
