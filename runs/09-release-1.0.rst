==================
09 Release 1.0
==================

Release 1.0 is the routed database of run 08, built in one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of 83f1380 with an empty build folder. Before the hand-off the clone was moved to acc9ac1, whose only change is the
LEF abstract's writer (obstructions over the whole die), a file that neither the flow nor sign-off reads. ``make
handoff`` and ``signoff run signoff/mildura_ldec.toml --release`` then ran on that build. Later commits change only
documents and run records, and ``make signoff`` at 63f9db4, the first commit of these records, rebuilt nothing and passed.
Table 1 gives the verdicts.

.. list-table:: Table 1  Verdicts of the release build
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - make signoff, every check, then the own checks
     - 83f1380
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable; every own check
       passed (6,937 s from an empty build folder)
   * - make handoff
     - acc9ac1
     - 18 files built and read back, exit 0 (760 s)
   * - signoff run --release
     - acc9ac1
     - SIGNOFF PASS, 29 passed; frozen, antenna, rebuilt, levels and faults not applicable; the record check compared
       17 items with runs/signoff.csv and passed (890 s)
   * - make signoff again, in the same clone
     - 63f9db4
     - no flow stage rebuilt; SIGNOFF PASS, 29 passed (record compared with runs/signoff.csv); every own check
       passed (1,403 s)

1 Hand-off views
================

Table 2 gives the views of build/handoff/ with their sizes and read-back results from MANIFEST.txt. The SPEF serves
every corner, because the kit has one set of extraction rules.

.. list-table:: Table 2  Hand-off views (MANIFEST.txt)
   :header-rows: 1
   :widths: 30 14 56

   * - file
     - bytes
     - read back
   * - mildura_ldec.gds
     - 87,874,642
     - KLayout: top cell mildura_ldec, bounding box 0 0 131.220 209.952 um equals the die
   * - mildura_ldec.lvs.v
     - 9,888,717
     - OpenSTA: 62,407 instances linked, 10 macros; the 20 macro supply pins have no Liberty pin
   * - mildura_ldec.v
     - 8,016,465
     - OpenSTA: 62,407 instances linked, 10 macros
   * - mildura_ldec.lef
     - 63,484
     - OpenROAD: 131.220 x 209.952 um, 378 signal pins as in the database, 23 supply ports holding every bump,
       obstructions on M1 to M9
   * - mildura_ldec.pins.txt
     - 30,092
     - 378 rows match the abstract's pins by edge, layer, centre and width (122 west, 109 south, 147 east)
   * - mildura_ldec_SS.lib, _TT.lib, _FF.lib
     - 303,466, 302,839, 302,502
     - OpenSTA: read without a message, 380 pins as in the netlist
   * - mildura_ldec.spef
     - 93,430,122
     - OpenSTA: every driver annotated
   * - mildura_ldec_func.sdc, _shift.sdc, _capture.sdc, _bist.sdc
     - 178,014, 158,656, 177,952, 178,014
     - OpenSTA: read back unchanged with the netlist and SPEF at SS and FF (Table 3)
   * - scan_chains.txt, bist.txt
     - 2,667, 1,059
     - 16 chains of 718 to 719 flops pass; 10 macros pass and the injected fault is flagged
   * - clocks.txt, timing_slack.txt, abstract_compare.txt
     - 1,876, 1,238, 1,331
     - tables of section 2

2 Timing views
==============

Table 3 gives the worst slack of each delivered SDC read back on the final netlist with the SPEF, one corner a
session, beside sign-off's. At SS every mode equals sign-off. At FF OpenSTA with the kit's Liberty reads hold 0.4 to
0.7 ps below sign-off in func, capture and bist, and in shift it leaves 4,098 endpoints behind held clock gates untimed, which sign-off times.

.. list-table:: Table 3  Delivered SDC against sign-off (ps, timing_slack.txt)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - sign-off setup
     - hold
     - sign-off hold
   * - func, capture
     - SS
     - 37.53
     - 37.53
     - 48.51
     - 48.51
   * - func, capture
     - FF
     - 173.25
     - 172.52
     - 13.49
     - 13.88
   * - shift
     - SS
     - 661.26
     - 661.26
     - 48.51
     - 48.51
   * - shift
     - FF
     - 801.51
     - 801.50
     - 13.88
     - 13.88
   * - bist
     - SS
     - 37.53
     - 37.53
     - 48.51
     - 48.51
   * - bist
     - FF
     - 173.25
     - 172.52
     - 13.49
     - 14.18

Table 4 compares the Liberty abstract with the full netlist on the LLR ports. Both are timed under the functional
constraints with the port delays as numbers from the reference register's arrival and no driving cells, so the
absolute slacks lack the clock-path credit that sign-off gives, and only the difference counts.

.. list-table:: Table 4  Liberty abstract against the netlist (ps, abstract_compare.txt)
   :header-rows: 1

   * - corner
     - ports and check
     - nominal, netlist
     - nominal, abstract
     - derated, netlist
     - derated, abstract
   * - SS
     - llr_in setup
     - 12.82
     - 12.82
     - -9.98
     - 12.82
   * - SS
     - llr_in hold
     - 143.37
     - 143.37
     - 122.13
     - 143.37
   * - SS
     - llr_out setup
     - 254.55
     - 255.03
     - 223.88
     - 224.38
   * - SS
     - llr_out hold
     - 84.09
     - 104.85
     - 63.23
     - 82.95
   * - FF
     - llr_in setup
     - 168.36
     - 168.36
     - 155.83
     - 168.36
   * - FF
     - llr_in hold
     - 47.31
     - 47.31
     - 34.61
     - 47.31
   * - FF
     - llr_out setup
     - 359.76
     - 360.28
     - 342.31
     - 342.84
   * - FF
     - llr_out hold
     - 52.25
     - 62.15
     - 39.76
     - 49.16

Without derates the abstract equals the netlist at the inputs and is within 0.6 ps on output setup. Two limits of
write_timing_model remain, and the item stays open. The model carries no derate, so with the 5% derates its input
checks read 12.5 to 22.8 ps better than the netlist. It keeps one clock-to-output delay per output, from the longest
path, so output hold reads 9.9 to 20.8 ps better. The integration notes (section 9) ask the chip to time the LLR
ports flat, with the netlist, the SPEF and the mode's SDC, or to add these figures to its margins.

3 Scan and BIST
===============

The scan shift simulation of the final netlist passed on every chain (scan_chains.txt, first rows)::

    # chain  flops  mismatches  result  first_flop  last_flop
          0    719           0  PASS    u_counters.value[90]$_SDFFE_PP0P_  u_snapshot.snapshot_in[14]$_SDFFE_PP0P_
          1    719           0  PASS    u_counters.value[108]$_SDFFE_PP0P_  g_engine[0].u_engine.u_metric_sorter.g_entry[11].metric[1]$_DFF_P_
         15    718           0  PASS    g_engine[0].u_engine.u_llr_combiner.g_position[1].held_zero[9]$_DFF_P_  g_engine[0].u_engine.u_llr_combiner.g_position[5].held_one[0]$_DFF_P_
    # result PASS

The BIST simulation of the final netlist ran March C- through the TAP, once with good memory models and once with
bit 0 stuck at 1 in u_buffer.u_bank1 (bist.txt)::

    # bit  macro                                           no_fault   one_fault  result
        0  u_buffer.u_bank0                                pass       pass       PASS
        1  u_buffer.u_bank1                                pass       fail       PASS
        2  g_engine[0].u_engine.u_list_store.u_list0       pass       pass       PASS
      ...
        9  g_engine[3].u_engine.u_list_store.u_list1       pass       pass       PASS
    # injected fault: u_buffer.u_bank1 in run one_fault, flagged

Layout: runs/final.png, from the final database of run 08.
