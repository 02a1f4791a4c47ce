=======================================================
08 TAP to IEEE 1149.1 and closure on the frozen outline
=======================================================

The RTL changed once after the freeze (e7f19c2): the instruction register and BIST_CTRL load on the falling edge of
tck, Test-Logic-Reset clears BIST_CTRL however it is reached, and the IDCODE fields are parameters of the top. The
synthesized netlist changed by about a hundred cells (49,192 against 49,298), and placement and the clock tree came
out differently from run 07. The locked limits gained the frozen outline as a goal on die_area_um2.

1 First build
=============

A first build with the new RTL and the flow of run 07, plus a hold margin of 25 ps at global route, ran in the
development checkout. Its sign-off run, on every check, failed only
the record check, whose figures had moved. Table 1 gives what it showed against run 07.

.. list-table:: Table 1  First build against run 07 (sign-off figures)
   :header-rows: 1

   * - figure
     - run 07
     - first build
     - cause
   * - port registers from the mean, clk, SS, tree stage (flow estimate)
     - 21.5 ps
     - 37.1 ps
     - leaves hung up to 96 um from their parent
   * - hold slack, FF, every mode
     - +4.2 ps
     - +15.3 ps
     - 25 ps hold margin at global route
   * - setup slack, func, SS
     - +37.2 ps
     - +13.7 ps
     - hold buffers on the LLR input paths
   * - hold buffers inserted at global route
     - 249
     - 6,097
     -

The late port registers were the LLR output flops at the north-east corner. Their leaf buffer took its clock from a
parent 95.7 um away, and the wire reached the leaf with 114 ps of slew::

    clkbuf_5_31__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)   40.0 fF  slew  38.9  delay 26.3   367.2 ^
    clkbuf_leaf_176_clk_regs/A                                 slew 114.4  wire  36.6   403.8 ^
    clkbuf_leaf_176_clk_regs/Y (BUFx8_ASAP7_75t_L)    15.9 fF  slew  37.3  delay 57.2   461.0 ^
    u_merge.out_data[143]$_DFF_P_/CLK                                                   464.3 ^

Seventeen leaves lay more than 60 um from their parent. cts.tcl now feeds each of them from the nearest parent of
its own tree (040763c). On the same placement the port registers then lay within 27.0 ps of the mean at the tree
stage, and clk skew fell from 68.5 to 50.9 ps at SS. The setup loss came from the hold margin itself: with the input delay at 0 for hold and
at 65% of the period for setup, the LLR input paths have a fixed window, and the repair at global route spent their
setup slack on hold buffers. The repair at global route now keeps 15 ps of hold everywhere, as before, and adds up to
25 ps only where setup keeps 40 ps (83f1380).

2 Clean-checkout run
====================

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 83f1380 with an empty build folder. Table 2
gives the stage times on 8 threads.

.. list-table:: Table 2  Stage times, 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 33
   * - floorplan and grid
     - 46
   * - placement
     - 199
   * - scan stitching
     - 29
   * - clock tree and repair
     - 231
   * - routing, hold repair included
     - 4,695
   * - finishing and GDS
     - 114
   * - signoff run and own checks
     - about 1,500 (by difference)

The clock tree stage re-fed the same 17 leaves as the first build, and the port registers lay within 27.3 ps of the
mean with estimated wires. Global routing ended with no overflow (449,267 um). Its hold repair inserted 183 buffers
to 15 ps and 5,369 more to 25 ps, about 20 minutes of the routing stage. Detailed routing converged to no violation::

    [INFO DRT-0199]   Number of violations = 13960.
    [INFO DRT-0199]   Number of violations = 1373.
    [INFO DRT-0199]   Number of violations = 839.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

Every check ran in that one invocation, and the run took 6,937 s in all. It ended::

    SIGNOFF PASS mildura_ldec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 15 figures to runs/signoff.csv, and the own checks that follow passed: scan shift on all 16
chains, BIST on the final netlist (passes with no fault and flags exactly macro 1 with one faulty model), the
four-state reset run on the RTL and the netlist, the targets script (16 of 16) and flow/check_targets.py on the final
database. Table 3 gives the checks by class and the figures of the routed database.

.. list-table:: Table 3  Sign-off of the clean-checkout run (83f1380)
   :header-rows: 1

   * - class
     - checks
     - figures
   * - function
     - design, bench, coverage, mutants, gatesim: pass
     - 12 runs; 99.7% of lines and branches; mutants 28 of 30 and 18 of 20
   * - logic
     - lock, size, equiv, rtl, structure, crossings: pass
     - 49,182 cells synthesized, one listed latch, 244 crossings
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions: pass
     - setup +37.5 ps at SS, hold +13.9 ps at FF (Table 4); port registers within 20.7 ps of the mean at SS
       (at most 47.2); clock slew 30.3 ps at TT; signal slew 0.288 ns at SS (at most 0.32)
   * - layout
     - placement, macros, grid, routing, drc, lvs, power, ir, goals: pass
     - die 27,550 um2 (goal 27,540 to 27,560); 62,397 cells placed, 58.7% of the core; 359,465 um of wire, 0 opens,
       0 shorts, 0 rule violations; IR drop VDD 1.17%, VSS 2.05% (at most 2.4%); 67.9 mW on the workload, 47.9 mW
       of it the macros (estimate, typical-only SRAM views)
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults, record
     - each with the command's reason; record wrote the figures instead of comparing them

Against run 07, setup at SS stays at +37.5 ps (+37.2), hold at FF rises from +4.2 to +13.9 ps, the port registers
lie within 20.7 ps of the mean (19.4), clk skew falls from 68.6 to 41.9 ps and SLVT from 11.9% to 10.7%. The hold
buffers raise the placed cells from 56,972 to 62,397 and the routed utilization from 57.2% to 58.7%.

3 Timing
========

Table 4 gives the worst setup and hold path of each mode at each corner, from the sign-off reports.

.. list-table:: Table 4  Worst paths per mode and corner (ps)
   :header-rows: 1
   :widths: 10 6 10 32 10 32

   * - mode
     - corner
     - setup
     - path
     - hold
     - path
   * - func, capture, bist
     - SS
     - +37.5
     - g_engine[1] list_store write_count[0] to shadow[186]
     - +48.5
     - tap_tms to u_tap.state[11]
   * - func, capture, bist
     - TT
     - +131.0
     - llr_in_data[112] to u_intake.capture_data[112]
     - +28.9
     - llr_in_data[19] to u_intake.capture_data[19]
   * - func, capture
     - FF
     - +172.5
     - llr_in_data[117] to u_intake.capture_data[117]
     - +13.9
     - g_engine[3] list_store read_row_held[3] to u_list0 addr_in[7]
   * - bist
     - FF
     - +172.5
     - llr_in_data[117] to u_intake.capture_data[117]
     - +14.2
     - llr_in_data[10] to u_intake.capture_data[10]
   * - shift
     - SS
     - +661.3
     - trst_n to u_tap.instruction_shift[0]
     - +48.5
     - tap_tms to u_tap.state[11]
   * - shift
     - TT
     - +752.8
     - trst_n to u_tap.instruction_shift[0]
     - +28.9
     - llr_in_data[19] to u_intake.capture_data[19]
   * - shift
     - FF
     - +801.5
     - trst_n to u_tap.instruction_shift[0]
     - +13.9
     - g_engine[3] list_store read_row_held[3] to u_list0 addr_in[7]

The setup path at SS, from the sign-off report of func (ns)::

    g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)   0.3703 ^
    g_engine[1].u_engine.u_list_store.write_count[0]$_SDFFE_PP0P_/QN  (SDFHx1_ASAP7_75t_R)   0.5082 ^
    g_engine[1].u_engine.u_list_store.shadow[186]$_DFF_P_/D           (SDFHx1_ASAP7_75t_R)   1.2081 v
    g_engine[1].u_engine.u_list_store.shadow[186]$_DFF_P_/CLK                                1.2642 ^
                              -0.0280    1.2362   clock uncertainty
                               0.0286    1.2648   clock reconvergence pessimism
                              -0.0192    1.2457   library setup time
                                         0.0375   slack (MET)

The hold path at FF::

    g_engine[3].u_engine.u_list_store.read_row_held[3]$_DFFE_PP_/CLK  (SDFHx1_ASAP7_75t_R)   0.1940 ^
    g_engine[3].u_engine.u_list_store.read_row_held[3]$_DFFE_PP_/QN   (SDFHx1_ASAP7_75t_R)   0.2340 ^
    g_engine[3].u_engine.u_list_store.u_list0.u_macro/addr_in[7]      (fakeram7_256x34)      0.2769 v
    clkbuf_sram_g_engine_3__u_engine_u_list_store_u_list0_u_macro/Y   (BUFx8_ASAP7_75t_L)    0.2203 ^
    g_engine[3].u_engine.u_list_store.u_list0.u_macro/clk                                    0.2224 ^
                               0.0080    0.2304   clock uncertainty
                              -0.0173    0.2131   clock reconvergence pessimism
                               0.0500    0.2631   library hold time
                                         0.0139   slack (MET)

Hold at FF was read on the worst path and the next ten in both runs. In run 07 the worst, +4.2 ps, was a scan
path from a combiner flop's QN straight to the next flop's SI, launched from a gated branch of the tree and captured
from the register branch, which share only the clk port. The next four were SRAM write-data pins with their 50 ps
library hold, at +8.1 to +9.4 ps, and then ring and TAP inputs. Global route had repaired all of them to 15.0 ps,
and legalization, detailed routing and extraction took up to 11 ps back. That margin was set by the repair settings,
not by the structure, and the extra hold margin at global route confirms it: the scan path is no longer among the
worst, and every mode holds +13.9 ps or more at FF. In func the worst eleven paths lie between +13.9 and +24.3 ps.
Two are SRAM address and data pins (+13.9 and +15.6 ps), two are LLR inputs (+14.2 and +14.6 ps), one is a
combiner to merge flop (+15.5 ps), and six are TAP, ring and snapshot paths from +22.5 ps. In shift the BIST
collars' paths to the SRAM pins follow at +14.3 and +14.9 ps. On the SRAM pins the repair
reached 25 ps at global route and routing took about 10 ps back, as before. On the LLR inputs the repair stops where
setup keeps 40 ps, so their hold is bounded by the input window, a structural limit of the 65% input budget. A
further run would add an ECO stage on the routed database that repairs hold with the extracted parasitics, at a
margin of 20 ps on the SRAM pins alone, and would leave the LLR inputs as they are.

4 Clocks
========

Table 5 gives the insertion delay and skew of each clock from the clocks table of the hand-off, which reads the
routed database with its SPEF one corner at a time. A register's insertion lies midway between its early and late
arrival, so these means lie below the late arrivals that the flow prints.

.. list-table:: Table 5  Clock arrival at the registers
   :header-rows: 1
   :widths: 12 8 16 20 14 30

   * - clock
     - corner
     - mean insertion, all registers (ps)
     - earliest to latest, all registers (ps)
     - skew, all registers (ps)
     - port registers, farthest from the mean (ps)
   * - clk
     - SS
     - 351.6
     - 330.4 to 372.3
     - 41.9
     - 20.7 (285 registers)
   * - clk
     - TT
     - 256.7
     - 238.4 to 275.5
     - 37.0
     - 18.7 (285 registers)
   * - clk
     - FF
     - 204.9
     - 187.7 to 222.3
     - 34.6
     - 17.3 (285 registers)
   * - ring_clk
     - SS
     - 116.3
     - 107.2 to 123.7
     - 16.5
     - 5.1 (111 registers)
   * - ring_clk
     - TT
     - 84.4
     - 77.6 to 91.0
     - 13.4
     - 4.5 (111 registers)
   * - ring_clk
     - FF
     - 66.9
     - 61.2 to 73.0
     - 11.8
     - 4.1 (111 registers)
   * - tck
     - SS
     - 141.4
     - 134.4 to 143.7
     - 9.3
     - 6.6 (22 registers)
   * - tck
     - TT
     - 103.1
     - 98.1 to 105.1
     - 7.0
     - 4.6 (22 registers)
   * - tck
     - FF
     - 81.8
     - 77.8 to 83.6
     - 5.8
     - 3.6 (22 registers)

The tck figures changed with the falling-edge registers. The instruction register, BIST_CTRL and tap_tdo now take
an inverted branch of the tck tree, which puts the mean insertion at 141.4 ps at SS against 86.0 ps in run 07, with
9.3 ps of skew (11.3 in run 07). The 22 tck port registers lie within 6.6 ps of the mean at SS (9.8 in run 07), and
within 3.6 ps at FF. clk's port registers lie within 20.7 ps of the mean at SS, 18.7 at TT and 17.3 at FF, against
the 30 ps target and the sign-off bar of 47.2 ps.

Layout: runs/final.png.

.. image:: final.png
   :width: 300
