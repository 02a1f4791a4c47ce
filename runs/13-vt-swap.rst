=====================================================
13 Threshold swap for leakage on the 1.1 ECO database
=====================================================

This run develops the threshold swap of release 1.2 (``make vt``, flow/vt.mk) on the development build of the 1.1
ECO database. Every standard cell off the clock network is moved to the highest threshold flavour of its footprint
(SLVT, then LVT, then RVT) for which every setup path through it keeps at least +40 ps at SS in func, shift, capture
and bist, and the slew and capacitance limits hold. No cell moves and no wire changes. The stage ran once from an
empty build/vt on 4 threads, with ``make -o build/eco/final.odb vt`` so that make left the shared ECO build alone.

1 Four modes in one session
===========================

OpenSTA 3.1 in OpenROAD 26Q2 holds the four modes at once: ``set_mode``, ``define_scene`` with the corner's
libraries and one parasitics file read by ``read_spef -name``, then the mode's SDC. Three behaviours of the tools
had to be worked around, in flow/vt_modes.tcl and flow/vt_check.tcl:

- ``set_scene`` stops with ``invalid command name "set_scene_cmd"``, so the command scene is set by
  ``sta::set_cmd_scene [sta::find_scene MODE]``.
- The mean-arrival helper that the SDCs source keeps one list of ports with a reference pin for the whole session,
  and the second SDC stopped on it (``llr_in_sof already has an input delay with a reference pin``). The list is
  cleared before each mode, since each mode has its own constraints.
- ``sta::max_fanout_violation_count`` crashes in ``CheckFanouts::check`` with several modes (signal 11), so limits
  are read from ``report_check_types``. Neither the Liberty files nor the SDCs set a fanout limit.

On the ECO database the four-mode session gives the sign-off figures of release 1.1 (runs/signoff.csv): setup at SS
+37.66 ps in func, capture and bist, and hold at FF +13.41 ps.

2 Footprint pairs
=================

flow/vt_pairs.py compares size, class, origin, symmetry, site, every pin's direction, use and shapes, and the
obstructions of each SLVT/LVT, SLVT/RVT and LVT/RVT pair of the kit's three cell LEFs; the implant obstruction must be
the flavour's own with the same rectangles. All 636 pairs are equal. Run on a copy of the LVT LEF with one rectangle
of BUFx2_ASAP7_75t_L pin A moved up by 9 nm, it printed::

    vt_pairs: 634 of 636 pairs equal, 2 left out of the swap
    vt_pairs: left out BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L: differs pin_A
    vt_pairs: left out BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: differs pin_A

and a copy cut off inside its first macro stopped it with ``A2O1A1Ixp33_ASAP7_75t_L is not closed`` (exit 1).

3 Swap
======

Cells on a clock network in any mode, clock gates, flops and latches (synchronizer and reset synchronizer stages by
their RTL names), macros, taps, ties and filler are left alone. The 37,444 other cells below RVT are tried for RVT in
batches of half the remaining candidates (at least 1,000) from the most setup slack down; after each batch, cells on
a path that fell under the guard are swapped back, those with the largest delay on the path first, and the check is
repeated until no path or limit is broken. SLVT cells that failed RVT are then tried for LVT. The log of the run:

.. code-block:: text

    vt: round  1 to R: 18715 tried from  untimed ps down to  333.8, 18705 kept,    10 reverted,  133 s
    vt: round  2 to R:  9364 tried from    339.5 ps down to  233.5,  9364 kept,     0 reverted,  182 s
    vt: round  3 to R:  4682 tried from    237.3 ps down to  165.2,  4635 kept,    47 reverted,  251 s
    vt: round  4 to R:  2341 tried from    167.1 ps down to  124.5,  2117 kept,   224 reverted,  344 s
    vt: round  5 to R:  1171 tried from    128.0 ps down to   92.6,   931 kept,   240 reverted,  428 s
    vt: round  6 to R:  1000 tried from     95.6 ps down to   53.0,   415 kept,   585 reverted,  566 s
    vt: round  7 to R:   171 tried from     53.1 ps down to   40.1,     9 kept,   162 reverted,  718 s
    vt: round  8 to L:   160 tried from    130.9 ps down to   40.1,    77 kept,    83 reverted,  797 s

Table 1 gives the cells swapped and left alone (build/vt/vt_summary.txt).

.. list-table:: Table 1  Cells
   :header-rows: 1
   :widths: 40 20

   * - class
     - cells
   * - SLVT to LVT
     - 77
   * - SLVT to RVT
     - 6,521
   * - LVT to RVT
     - 29,655
   * - left alone: clock network (buffers and inverters)
     - 1,460
   * - left alone: clock gates
     - 256
   * - left alone: synchronizer and reset synchronizer flops
     - 14 and 8
   * - left alone: scan lockup latch
     - 1
   * - left alone: other flops
     - 11,549
   * - left alone: macros, taps, ties
     - 10, 5,911, 74
   * - share of the 62,407 cells after the swap: SLVT, LVT, RVT
     - 0.1%, 4.2%, 95.6%

4 Figures before and after
==========================

Table 2 compares the ECO database with the swapped one, each checked in a session of its own at each corner
(build/vt/vt_report.txt). Setup in func, capture and bist rose from +37.66 to +40.06 ps. No cell on the four paths
under the guard was a candidate, so the gain comes from swapped cells that load their nets; it was not traced further.

.. list-table:: Table 2  Before and after
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - after
   * - setup at SS, func, capture, bist (ps)
     - +37.66
     - +40.06
   * - setup at SS, shift (ps)
     - +661.49
     - +577.32
   * - setup endpoints at SS under 50 ps, func, capture, bist
     - 24, 28, 28
     - 372, 382, 379
   * - setup endpoints at SS under 70 ps, func, capture, bist
     - 188, 202, 197
     - 1,880, 1,893, 1,871
   * - hold, worst mode, at SS, TT, FF (ps)
     - +48.52, +27.33, +13.41
     - +50.54, +31.23, +16.21
   * - worst slew at SS, limit 320 ps (ps)
     - 285.90
     - 316.19
   * - worst capacitance at SS, limit 23.04 fF (fF)
     - 14.20
     - 13.81
   * - standard-cell leakage at SS (mW)
     - 0.598
     - 0.229 (-61.7%)
   * - standard-cell leakage at TT (mW)
     - 0.0693
     - 0.0194 (-72.0%)
   * - macro leakage, typical view at every corner (mW, estimate)
     - 1.289
     - 1.289

The stage took about 62 minutes on 4 threads beside other runs: 18 minutes for the swap with its load, extraction
and writing, 4 to 6 minutes for each of the six checks, 16 s for the GDS. The checks were run a second time with
five-digit leakage (report_power -digits 5); the figures above are from that run, and the timing figures of both
runs are equal. build/vt/vt.png shows the swapped cells in dark blue, the cells left at LVT (mostly the clock tree) in
orange, SLVT in red and cells swapped to LVT in green, the last three drawn larger.

5 Sign-off of the development database
=======================================

``signoff run signoff/mildura_ldec_vt.toml -j 6`` at f5e9343 on this database (the release 1.0 and ECO databases of
the development build as the start) passed 28 checks and failed two: goals, on leakage_power_mw alone, and record,
which had no row for the new configuration yet. Every other goal passed.

.. code-block:: text

    PASS  frozen       27 of 27 items passed, 291 s
    PASS  electrical   25 of 25 items passed, 1202 s
    PASS  slack        84 of 84 items passed, 1210 s
    FAIL  goals        13 of 14 items passed, 0 s
            fail leakage_power_mw: 1.3095 (at most 0.8241)
    SIGNOFF FAIL mildura_ldec_vt (not signed off): 28 passed; failed: goals, record

Sign-off gives cells_resized 36,253 with nothing added, removed, moved or rerouted, setup at SS +40.06 ps, hold at
FF +16.21 ps, power 67.70 mW against 67.94 mW and leakage at TT 1.3095 mW, of which 0.0205 mW is the standard
cells' (std_cell_leakage_mw, 24% of release 1.1's 0.0844 mW). The ten macros' 1.289 mW, from their typical-only
Liberty, is above the whole-block bound on its own, so that goal stays pending. The targets script on the same
database gave standard-cell leakage at SS of 0.2461 mW with the workload's activity, 33.3% of release 1.1's 0.7395
mW, and 1.5351 mW in all, 75.7% of release 1.1's, which misses its 60% bound for the same reason. The stage's own
checks read leakage without the workload's activity, so their SS figures in Table 2 differ from the script's.

6 Not done
==========

The own netlist checks (scan shift, BIST on the netlist, four-state reset) were not run on this database. The branch
of the swap that leaves out a differing pair was not exercised, because every pair of the kit is equal. The worst
slew at SS is 3.8 ps inside its limit after the swap.
