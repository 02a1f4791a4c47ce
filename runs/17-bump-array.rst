===============================================
17 Release 1.3: supply bumps on one 48 um array
===============================================

This run lays the block out again with the supply bumps of both rails on one array of 48 um pitch, the required bump
pitch, and the M8 and M9 straps laid from that array, then makes the mask-hold ECO and the threshold swap on it and
signs all three off again. The machine held no build, so every stage was built from an empty build folder in a
fresh clone. The layout stages ran at b047ac6; later commits change documents and records only.

.. list-table:: Table 1  Runs
   :header-rows: 1
   :widths: 34 12 54

   * - run
     - commit
     - result
   * - flow/check_targets.py on the placed database of this build, with the bump rule of dea5b2b (each rail on its
       own 48 um grid, VSS offset by 24 um) and with that of b047ac6
     - dea5b2b, b047ac6
     - bump_site_spacing FAIL at 33.941 um (23 sites, VDD 15, VSS 8); PASS at 48.000 um (15 sites, VDD 8, VSS 7)
   * - ``make backend`` in a fresh clone, empty build folder, 8 threads
     - b047ac6
     - synthesis to GDS in 2 h 37 min (route 8,371 s, 0 violations); setup at SS +30.8 ps, hold at FF +13.0 ps
       (stage report, func)
   * - ``signoff run signoff/mildura_ldec.toml --record`` on that build (a target of ``make signoff``; the targets
       ran side by side by hand, below)
     - b047ac6
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); setup at SS
       +30.8 ps, hold at FF +13.4 ps; static IR drop VDD 1.37%, VSS 1.42%; own checks (``make own-checks``) all pass:
       scan shift on 16 chains, BIST on the netlist 2 of 2 runs, four-state reset on RTL and netlist, targets 18 of
       18, check_targets 0 missed
   * - ``make eco``, then ``signoff run signoff/mildura_ldec_eco.toml --record`` and ``make eco-own-checks``
     - b047ac6
     - ECO routing 4 passes (1,681 s); SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults, record not
       applicable), [frozen] 8 of 8 (cells_added 21, cells_removed 10, cells_resized 0, cells_moved 0,
       nets_rerouted 94); own checks all pass (scan shift on 16 chains, BIST on the netlist 3 of 3 runs, four-state
       reset, targets 18 of 18, check_targets, TAP unit testbench 43 passed)
   * - ``make vt`` at b047ac6, twice
     - b047ac6
     - stopped in pass 1 round 6 after 608 s and 613 s; the stage printed no cause (section 3)
   * - ``make vt`` at bba8211, then ``signoff run signoff/mildura_ldec_vt.toml --record`` beside ``make handoff``,
       then ``make vt-own-checks``
     - bba8211
     - swap of 36,669 cells in 2 passes and 19 rounds (1,115 s), stage report PASS; SIGNOFF OPEN, 28 passed, open:
       goals (leakage_power_mw 1.3091 mW against 0.8241 mW, in signoff/pending), [frozen] 27 of 27 (cells_resized
       36,669, nothing added, removed, moved or rerouted); static IR drop VDD 1.36%, VSS 1.42%; own checks: scan shift on 16 chains,
       BIST on the netlist 3 of 3 runs, four-state reset on RTL and netlist, check_targets 0 missed (bump spacing
       48.000 um) and the swap list against sign-off (36,669 of 36,669) pass; targets 23 of 24 (leakage at SS of the
       whole block 1.5314 mW against 1.2171 mW missed, standard cells 0.2424 mW against 0.4437 mW)
   * - ``make handoff`` on the swapped database (4 threads, beside the sign-off)
     - bba8211
     - 18 files built and read back, 0 not read back; LEF abstract with 8 VDD and 7 VSS bump ports; abstracts within
       0.05 ps of the derated netlist on 4,248 port checks
   * - ``signoff run signoff/mildura_ldec_vt.toml --release``
     - none
     - not run on this build; it cannot pass while the leakage goal is open (run 15: SIGNOFF FAIL on that goal
       alone)
   * - CI from a clean clone with an empty HOME (``.ci/run``)
     - b047ac6, bba8211
     - 20 passed, 0 failed at b047ac6 (28 min, beside the route) and at bba8211 (28 min, beside the swap)

1 The bump array
================

The requirements feed the static drop analysis from bumps on a 48 um pitch, so every bump of either rail sits on one
array with 48 um between neighbouring sites. Release 1.2 put each rail on its own 48 um grid and offset the VSS grid
by 24 um in x and y, so the two rails used the sites of one 24 um lattice: bumps of the two rails lay 33.9 um apart
centre to centre, and the drop analysis was fed from 23 pads where a 48 um array over the 131.220 x 209.952 um die
holds 15.

flow/bump_sites.py now gives the sites: as many as hold a whole 16 um pad along each edge, centred, 3 in x from
17.61 um and 5 in y from 8.976 um. VDD takes the sites whose column and row add up to an even number (8 pads, the four
near the die corners among them) and VSS the others (7 pads, the middle one among them), so the two rails alternate
along every row and column. flow/pdn.tcl reads the pitch and pad size that flow/bump_sites.py uses and lays M8 and M9
straps 2 um wide every 8 um per rail, the rule deck's widest, centred 2 um either side of every site row (M8) and
column (M9). Since 48 um is six pitches, every pad covers two whole M9 straps of its own rail, 2 um and 6 um from its
centre. Release 1.2 had M8 straps 1.6 um wide every 12 um and M9 straps 1.6 um wide every 9.6 um per rail. Neither
layer holds a signal wire. flow/bumps.py checks the straps under every pad and writes signoff/bumps.toml with three
feed points on each of the two straps under each pad: 48 for VDD and 42 for VSS.

The first layout of this rule (1ee7678) set pdngen's stripe offset to a strap's edge, but pdngen takes it as the
strap's centre, so every strap sat 1 um east or north of its place and one VSS strap under each VSS pad lay at the
pad's edge. A listing of the straps on the power-grid database showed it before routing; b047ac6 corrects the offset,
and the build was started again from the power grid.

flow/check_targets.py, which CI runs on the placed database (``make check-targets``), now computes the sites from
flow/bump_sites.py and fails when two of them lie closer than 48 um. On this build's placed database, with the files
of dea5b2b (the check added, the former rule still in place) it failed, and with those of b047ac6 it passed:

.. code-block:: text

   dea5b2b  FAIL  bump_site_spacing   33.941 um closest, 23 sites (VDD 15, VSS 8)  target 48 um;
                  VDD at (17.610, 8.976) and VSS at (41.610, 32.976)
   b047ac6  pass  bump_site_spacing   48.000 um closest, 15 sites (VDD 8, VSS 7)  target 48 um;
                  VDD at (17.610, 8.976) and VSS at (17.610, 56.976)

A run of the kit's DRC rules for V7, M8, V8 and M9 alone on a GDS of the power-grid stage gave only V7.M8.AUX.2
markers inside the via cells, 182 on this grid and 147 on the former grid of the same floorplan; the full deck in
sign-off judges the final GDS (section 2).

2 Static IR drop and sign-off of the new layout
===============================================

Sign-off's ir check feeds each rail at the points of signoff/bumps.toml, 48 for VDD and 42 for VSS, at the power of
the workload. Table 2 compares the drop with release 1.2's, which was fed from 23 bumps on the former rule. VDD has
8 pads where it had 15, and its drop rises; VSS has 7 where it had 8, and its drop falls, because the M8 and M9
straps now cover half of each layer (a quarter per rail) where they covered 27% of M8 and 33% of M9. The worst
points of both rails lie at list banks (256x34 macros), VDD at (73.5, 88.2) um on g_engine[1]'s bank 0 and VSS at
(116.6, 182.8) um on g_engine[3]'s bank 1 in the release 1.0 database.

.. list-table:: Table 2  Static IR drop at the workload's power, limit 2.4% per rail
   :header-rows: 1
   :widths: 34 22 22 22

   * - database
     - VDD
     - VSS
     - bumps
   * - release 1.2 (run 15)
     - 1.16%
     - 2.05%
     - 15 VDD, 8 VSS, 24 um lattice
   * - release 1.0 stage of this build
     - 1.37% (9.56 mV)
     - 1.42% (9.93 mV)
     - 8 VDD, 7 VSS, one 48 um array
   * - ECO stage of this build
     - 1.37%
     - 1.42%
     - as above
   * - swap stage of this build, shipped
     - 1.36% (9.54 mV)
     - 1.42% (9.93 mV)
     - as above

Every other check of sign-off judged the new grid as well: grid (each supply net in one piece and fed), routing (the
router's checker with the technology LEF's rules, supply wires included), drc (the kit's deck on the final GDS) and
lvs passed on all three databases.



3 The swap on the new layout
============================

``make vt`` stopped twice at b047ac6 in pass 1 round 6, after 608 and 613 s with the same rounds, and printed no
cause, because the stage sent the session's output to /dev/null. A run of flow/vt_swap.tcl by hand showed it:

.. code-block:: text

   Error: vt_swap.tcl, 345 vt: 3 paths and 0 limits broken with no swapped cell to blame

After the batch's cells on the broken paths had been put back, three paths to endpoints still lay under their floor
(40 ps, or their own slack before the swap where that was lower) with no cell of the batch on them or loading one of
their nets, and the blame rule had nothing left to put back. bba8211 changes the rule in two ways. Batch cells that
load the net of a path's start point now count, which covers paths from an input port. Where a failure still names
no cell of the batch, the whole batch of that round goes back, which restores the state at the round's start. Only a
failure with an empty batch now stops the swap. The stage keeps the session's output in build/vt/swap.stdout and
prints its Error line. The first change did not clear round 6: the three paths still named no cell, and the round
put all of its batch back. Which change of that round moved the three paths was not traced.

With bba8211 the swap ran to the end in 2 passes and 19 rounds (931 s in the session, 1,115 s for the stage). Round
6 put its whole batch back as above; pass 2, in smaller batches, offered those cells again. It moved 36,669 cells
(SLVT to LVT 89, SLVT to RVT 6,521, LVT to RVT 30,059), against 36,695 in run 15, and left 72 SLVT, 2,252 LVT and
60,082 RVT cells of 62,406. Its stage report (build/vt/vt_report.txt) passed:

.. code-block:: text

   Setup slack at SS (ps), and setup endpoints under 50 and 70 ps
     mode        before     after   <50 before <50 after   <70 before <70 after
     func         30.78     36.34           27       717          206      2033
     shift       661.05    576.80            0         0            0         0
   Hold slack (ps), worst over the modes after: SS 51.12, TT 30.56, FF 15.28
   SS     slew            288.93 of 320.00, 0 over    319.42 of 320.00, 0 over
   Leakage (mW)            before     after
     SS standard cells     0.5978    0.2261   -62.2%
     TT standard cells     0.0693    0.0191   -72.4%

4 Timing of the new build
=========================

Placement, the clock tree and routing of this build are new. Setup at SS on the release 1.0 database is +30.8 ps,
within the spread of +30.1 to +37.7 ps of the five earlier builds of release 1.0 (Table 3); hold at FF is +13.4 ps,
within +12.9 to +13.9 ps. The top straps do not reach the signal wires' parasitics: on this build's release 1.0
database, the worst setup slack at SS in func after extraction was 52.14 ps both with the M8 and M9 straps and with
all 84 of their shapes deleted before extraction (an OpenSTA session of its own, without the sign-off's derates and
uncertainty, so the figure is not the sign-off's). The lower setup figure is the routing's spread, not the grid's.

.. list-table:: Table 3  Worst slack over the four modes, sign-off (runs/signoff.csv of run 15 for the earlier figures)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - database
     - setup SS, runs 14 and 15 / this build
     - hold FF, runs 14 and 15 / this build
     - this build, setup TT / FF
     - this build, hold SS / TT
   * - release 1.0 stage
     - +35.3 / +30.8 ps
     - +13.4 / +13.4 ps
     - +130.6 / +171.8 ps
     - +48.5 / +28.0 ps
   * - ECO stage
     - +35.4 / +30.8 ps
     - +13.4 / +13.4 ps
     - +130.7 / +172.0 ps
     - +48.4 / +27.9 ps
   * - swap stage (shipped), run 15 / this build
     - +39.4 / +36.3 ps
     - +15.6 / +16.5 ps
     - +130.7 / +172.0 ps
     - +51.1 / +32.3 ps


Setup at SS of the shipped database is +36.3 ps, against +39.4 ps in release 1.2, and hold at FF +16.5 ps against
+15.6 ps. Both keep the swap's bars of +30 and +10 ps. The swap raised setup at SS by 5.6 ps here (+30.8 to +36.3) and
by 4.0 ps in run 15 (+35.35 to +39.38); the worst path of this build was not traced.

5 Hand-off and the targets' record
==================================

``make handoff`` built the 18 views from the swapped database and read each back. The LEF abstract carries one M9
port for each of the 15 bumps, cut from the straps of its rail under the pad, 8 for VDD and 7 for VSS, and its check
found every feed point of signoff/bumps.toml on a port. The Liberty abstracts lie within 0.05 ps of the derated
netlist on all 4,248 port checks, as in run 15.

The three sign-off runs ran with ``--record`` side by side and each rewrote its own rows of runs/signoff.csv; the
file holds the figures of all three reports of this run. ``--release`` was not run on this build: the configuration's
leakage goal is open, so it can only end SIGNOFF FAIL, as it did in run 15.

What was not done on this build: the per-cell trial of the cells left below RVT (``make vt-held``), the hold-buffer
count (``make hold-buffers``), a comparison of the ECO routing's 349 checker markers with the release 1.0 database,
and a trace of the worst setup path.
