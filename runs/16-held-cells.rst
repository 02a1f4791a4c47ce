=====================================================
16 Release 1.2: held cells, hold buffers, worst path
=====================================================

This run reads the release 1.2 database of run 15 (bd38d1a) again and changes nothing in it. It traces the cells
that the threshold swap left below RVT, counts the route-stage hold buffers on this database, and explains why the
swap raised the worst setup slack. Nothing was signed off again, and the figures of run 15 stand.

.. list-table:: Table 1  Runs on the database of run 15
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - flow/vt_held.tcl (``make vt-held``), 4 threads
     - a7da579
     - 807 cells below RVT off the clock network; each swapped alone and back; 779 break a path through themselves, 4 a slew limit, 24 nothing (about 50 min)
   * - ``make hold-buffers``, 3 threads
     - bd38d1a
     - 5,254 of 5,552 route-stage hold buffers removable at +10 ps, as in run 14 (390 s)
   * - flow/vt_swap.tcl after its procedures moved to vt_modes.tcl, on the ECO database of run 15
     - a7da579
     - same 36,695 changes, DEF and SPEF as run 15 (1,281 s)
   * - ``make signoff`` in the clone of run 15 (2 h 40 min; the swap stage and its checks rebuilt, nothing else)
     - b6b8c11
     - release 1.0 SIGNOFF PASS, 29 passed (record 17 of 17); ECO SIGNOFF PASS, 30 passed ([frozen] 8 of 8, record
       17 of 17); swap SIGNOFF OPEN, 29 passed, open only goals (leakage_power_mw 1.3091 mW), [frozen] 27 of 27,
       record 18 of 18; own checks pass except the targets script's whole-block leakage at SS (23 of 24), as in
       run 15; the rebuilt swap's change list and vt_report.txt equal run 15's
   * - CI from a clean clone with an empty HOME (``.ci/run``)
     - a7da579, b6b8c11
     - 20 passed, 0 failed at each (41 and 46 min)

1 Cells left below RVT
======================

Run 15 left 807 standard cells below RVT off the clock network (81 SLVT, 726 LVT), 269 of them on paths with
50 ps or more, and did not trace why. ``make vt-held`` now swaps each of them alone to RVT (an SLVT cell then to
LVT), times the four modes at SS again with the swap's rule (every endpoint at least 40 ps or its own slack before,
no new slew or capacitance violator), names what broke first, and swaps the cell back. Table 2 gives the result.

.. list-table:: Table 2  What a swap of one held cell to RVT breaks first (vt_held.txt)
   :header-rows: 1
   :widths: 52 12 12 12

   * - what breaks
     - SLVT
     - LVT
     - of these at 50 ps or more
   * - a path through the cell falls under its floor
     - 81
     - 698
     - 245
   * - a path beside the cell, through its input load
     - 0
     - 0
     - 0
   * - a slew or capacitance limit
     - 0
     - 4
     - 4
   * - nothing
     - 0
     - 24
     - 20

.. code-block:: text

     what breaks first                                                        SLVT    LVT
     a path through the cell falls under its floor                              81    698
     a path beside the cell, through its input load, falls under its floor       0      0
     a slew or capacitance limit breaks                                          0      4
     nothing breaks: swappable alone                                             0     24
     SLVT cells that could go to LVT alone: 0
     slack lost through the cell, ps: minimum 3.2, median 19.9, maximum 80.6; under 10 ps: 31 of 807

A swap of one of these cells to RVT costs the worst path through it a median of 19.9 ps at SS, and 245 of
the 269 cells at 50 ps or more are held by their own delay. 24 LVT cells could go to RVT alone. The swap put them back because its blame rule names, for a failing path, the batch cells
with the largest delay on it, and for a broken slew limit the net's driver and the driver ahead of it. Four of the
24 are buffers on paths of 380 to 490 ps that drive the four fanout buffers whose own swap breaks the slew limit at
their loads, and were put back with them. No SLVT cell could go to LVT alone.

The held cells leak 0.01063 mW at SS by report_power with default activity, and 0.00118 mW with every one of
them on RVT, so swapping all 807 would save 0.0095 mW, 4.2% of the standard cells' leakage at SS (0.2260 mW, run 15,
no activity). The held cells average 13 nW each at SS, so the 24 that could go alone come to about 0.3 uW, about
0.1% of it, and a third pass would not change the leakage figures. A split of the write_count[0] load or a resize on the sorter and LRP paths, where most held cells lie, would be a netlist change.

2 Hold buffers
==============

``make hold-buffers`` ran on the swapped database of run 15, where run 14's count had used run 14's database. The
count is unchanged: 5,254 of the 5,552 route-stage hold buffers could go with every hold check at SS, TT and FF at
least +10 ps (LLR inputs 6 of 6, scan paths 3,519 of 3,683, macro collars 285 of 355, other 1,444 of 1,508), with 99
kept for their own margin at FF and 199 for a path shared with removed buffers.

.. code-block:: text

   corner  mode       hold WNS  setup WNS   after, through removed
   SS      func           51.0       39.4                     26.9
   TT      func           31.0      131.6                     17.2
   FF      func           15.6      171.4                     10.0
   FF      shift          16.0      774.7                     10.1

3 Worst setup path
==================

The swap raised the worst setup slack at SS from +35.35 to +39.38 ps without swapping a cell on the worst path.
Both databases have the same worst path, from g_engine[1] list_store write_count[0] through an AND4x1 and a chain
of BUFx2 and BUFx5 buffers that drive 40 shadow-list registers each. Their loads are now mostly RVT gates, whose
inputs carry less capacitance (AO21x1 input A1 at SS: 0.556 fF in SLVT, 0.535 fF in LVT, 0.515 fF in RVT in the
kit's Liberty). The two 40-load nets fell from 31.24 and 32.44 fF to 30.45 and 31.88 fF, and the path reaches the
second of them 8.6 ps earlier. Sign-off's reports give the figures below, from the func mode at SS.

.. code-block:: text

   release 1.1  fanout4940/Y (BUFx2_ASAP7_75t_L)  cap 32.4370  arrival 1.0940  shadow[181]  slack 0.0353
   release 1.2  fanout4940/Y (BUFx2_ASAP7_75t_L)  cap 31.8845  arrival 1.0854  shadow[186]  slack 0.0394

4 Swap procedures
=================

The threshold tag, the name of a cell's twin and the clock-network test were defined in both the swap and its
report, and now stand once in flow/vt_modes.tcl. The swap run again from the ECO database of run 15 with the moved
procedures gave the same 36,695 changes, the same DEF and the same SPEF as run 15. Because the swap's script
changed, a ``make signoff`` at a7da579 or later rebuilds the swap stage and signs it off again. Such a run at
b6b8c11, in the clone of run 15, rebuilt the swap and its before-and-after checks and nothing else, and ended as run
15 did (Table 1).

5 Open
======

The whole-block leakage goal of release 1.2 stays open for the reason given in run 15. The 24 cells that could go
alone and the netlist changes on the held paths are left for a later release.
