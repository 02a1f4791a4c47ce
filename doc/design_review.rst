===========================
Mildura-LDEC design review
===========================

1 Review of the architecture
============================

The architecture was reviewed against the requirements before any design work, in three independent passes that
worked concrete cases through it and recomputed its budgets. Table 1 lists the faults they showed, with the fix
that the specification now holds and the run that covers each one. A state of "covered by test=NAME" means that the
named testbench run checks the case, and all twelve runs pass on the RTL. A flow run is named by its record in
runs/.

.. list-table:: Table 1  Findings of the architecture review
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - 1
     - An idle block receives codewords 0 to 4 on cycles 0 to 4. Codeword 4 waits 28 cycles for engine 0 and leaves
       after 113 cycles, against a limit of 96. A 512-codeword burst gives its last codeword some 3,600 cycles.
     - high
     - A latency contract on dispatch times, a wait row in the latency budget, and a stated latency for input that
       breaks the latency contract.
     - test=workload and test=jitter check every codeword against 96 cycles, and test=jitter checks each latency
       against the latency contract's formula. test=burst checks that no codeword leaves later than the formula.
     - covered by test=workload, test=jitter and test=burst
   * - 2
     - With four engines, engine 1 receives only codewords 1, 5, 9 and so on. A list bank chosen by codeword index
       mod 2 is always bank 1, so the list of codeword k+4 is written while that of codeword k is still read from the
       same single-port macro.
     - high
     - The list bank is named by a toggle per engine that flips on each dispatch to it.
     - test=workload compares every result with the reference model. An RTL assertion fails on a list bank read and
       written in one cycle.
     - covered by test=workload
   * - 3
     - A read frame must leave one ring_clk cycle after it arrives, but a snapshot fetched on demand reaches the ring
       domain two or more cycles later. The first counter read after traffic returns 0.
     - medium
     - A free-running snapshot, read with a staleness of at most 8 ring_clk cycles. A LO read holds the HI half.
     - test=ring reads each counter after known traffic and checks it within the staleness bound.
     - covered by test=ring
   * - 4
     - 4 x 24 bits per 32 cycles at 943 ps is 3181 Mb/s, so a limit of 3200 Mb/s could never pass.
     - medium
     - The 3.2 Gb/s of the requirements is 0.75 bits per cycle per engine, rounded. The goal is 3180 Mb/s.
     - test=workload reports the throughput against the goal bench_throughput_mbps.
     - covered by test=workload
   * - 5
     - The buffer is full when the first codeword of sector B arrives. It is dropped, and the rest of B follows
       sector A with llr_out_sof low. A sector that starts during BIST meets the same fault.
     - high
     - Drop-until-sof state. After a drop, the rest of the sector is dropped and counted up to the next
       llr_in_sof.
     - test=overflow fills the buffer in mid-sector. test=bist starts a run during traffic. Both check the sector
       boundaries on llr_out and CW_DROP.
     - covered by test=overflow and test=bist
   * - 6
     - The ring writes list size 8 and then scale 2, which leaves a per-write toggle at 0. rst_n alone sets the clk
       copy to its defaults and its toggle to 0, so no transfer follows. The engines use list size 16 while the ring
       reads back 8.
     - high
     - Free-running configuration transfer. The intake stays closed after rst_n until the first transfer lands.
       Minimum reset lengths are derived.
     - test=reset_alone resets each domain in mid-traffic after an odd and an even number of writes and compares the
       configuration in use with the ring's. test=config.
     - covered by test=reset_alone and test=config
   * - 7
     - tck is parked and trst_n is pulsed at power-up. A TAP with synchronous reset keeps its power-up state, and a
       start bit of 1 launches BIST. A synchronized release also loses the first tck edges.
     - medium
     - The TAP controller, instruction register and BIST_CTRL are reset asynchronously by trst_n and are not
       scanned. The first tck edge acted on is stated.
     - test=tap pulses trst_n with tck stopped and checks IDCODE and an idle BIST from the stated edge.
     - covered by test=tap
   * - 8
     - Bump grids placed from the die origin leave pads hanging off the die and a corner far from any VSS pad. A
       sheet estimate gives 3.4% drop against 3%.
     - medium
     - The bumps of both rails are placed as one centred 48 um array, with every pad whole on the die (F4). The M8
       and M9 straps run every 8 um per rail from that array, so that every pad covers two whole M9 straps of its
       rail (Table 5, F2).
     - Static IR drop with the bumps as sources, from the first routed run on.
     - covered by signoff ir (run 17: VDD 1.36%, VSS 1.42%, against 2.4%)
   * - 9
     - ASAP7 scan flops have no asynchronous reset, so the reset synchronizers cannot be scan flops.
     - low
     - The synchronizer flops stay out of scan and test_mode bypasses them.
     - flow/check_targets.py lists the unscanned flops with their reason.
     - covered by flow/check_targets.py (run 03) and the scan shift
       simulation (run 04)
   * - 10
     - Codewords inside the engines at a BIST start are read from list banks under test and leave corrupted and
       uncounted.
     - medium
     - A start closes the intake and waits for the buffer, engines and output to drain before BIST takes the
       macros.
     - test=bist starts a run during traffic and checks that every codeword is output correctly or counted as
       dropped.
     - covered by test=bist
   * - 11
     - The capture flops at the west edge and the output flops at the east edge, some 120 um apart, must all arrive
       within 30 ps of their mean.
     - medium
     - The clock tree balances both edges' port registers to the mean.
     - Signoff clocks at the first routed run.
     - covered by signoff clocks (run 08, port skew 20.7 ps)
   * - 12
     - Every fakeram input needs about 50 ps of hold at every corner, so the 628 macro inputs need some 3,000 hold
       buffers.
     - low
     - The channels in front of the macro pin edges leave room for them.
     - Placed utilization in flow/check_targets.py, and hold at the first routed run.
     - covered by signoff slack (run 08, hold +13.9 ps at FF)

The same review raised the lesser points of Table 2 without working them through. Each has a fix or a stated
outcome.

.. list-table:: Table 2  Lesser points of the architecture review
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - L1
     - A full flag that frees a slot in the cycle its read is issued lets a write overwrite the codeword before its
       read data is captured.
     - medium
     - A slot is free again only after its read data has been captured.
     - test=overflow
     - covered by test=overflow
   * - L2
     - The next codeword reaches an engine's LRP finder while the candidate generator still works on the current
       one, so shared hard decisions and LRP magnitudes would be overwritten.
     - medium
     - The candidate generator keeps its own copy of the hard decision and LRP magnitudes, and the engine its own
       copy of the codeword and configuration.
     - test=burst dispatches to each engine every 32 cycles. test=workload.
     - covered by test=burst and test=workload
   * - L3
     - A tournament with one comparison level per stage for the five LRPs takes near 900 ps at SS.
     - medium
     - A flatter structure spread over the 5 cycles of the LRP finder.
     - Placement timing report.
     - covered by the placement timing report (run 03)
   * - L4
     - LIST_SIZE 0 or above 16 and a saturation above 31 had no stated outcome.
     - low
     - LIST_SIZE 0 is stored as 1 and 17 to 31 as 16. LLR_SAT keeps 5 bits, so it cannot exceed 31.
     - test=ring writes LIST_SIZE 0, 17 and 31 and values with upper bits set, and checks the value read back and
       the value in use.
     - covered by test=ring
   * - L5
     - Engine bands of about 44 um around 42 um macros are dense.
     - low
     - Halos cover the pin channels only and rows are filled flush with the macro edges.
     - flow/check_targets.py checks utilization and keep-outs at placement.
     - covered by flow/check_targets.py (run 03)
   * - L6
     - Only M6 runs west to east over the 256x128 banks.
     - low
     - None needed. Each bank is 84 um tall, which gives over 1,300 M6 tracks for the roughly 130 signals that cross
       it.
     - Routing congestion at the first routed run.
     - covered by global routing without overflow (run 05)

2 Second review
===============

A second review of the interfaces, resets and latency rule found the cases of Table 3. The fixes are part of the
specification.

.. list-table:: Table 3  Findings of the second review
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - S1
     - ring_rst_n falls just before a ring_clk edge. The synchronizer output, asserted at once, reaches the
       synchronous reset of the output register inside its setup window, so some bits of ring_out take the reset
       value and others the frame. The same can happen to an LLR beat under rst_n.
     - high
     - Two more flops without reset follow each synchronizer, so assertion is synchronous as well as release. The
       TAP keeps its asynchronous assertion.
     - test=reset_alone and test=reset_together check llr_out and ring_out at 0 from the 3rd edge of each reset and
       the first edge that samples the ports. The setup window itself is not seen in RTL simulation and is left to
       the timing of the reset paths at sign-off.
     - covered by test=reset_alone and test=reset_together, and by the routed timing of run 05
   * - S2
     - BIST_CTRL.start is held at 1 and rst_n is pulsed. A start detector whose history is reset sees a new rising
       edge and starts BIST again in mid-traffic.
     - high
     - start is sent as a level, and the clk side is armed only after it has seen the level at 0 since its reset or
       the last start.
     - test=bist holds start at 1 and pulses rst_n.
     - covered by test=bist
   * - S3
     - Codewords arrive in groups of four every 21 cycles, which keeps the 21-cycle arrival rule. Codeword 8 waits 22
       cycles, and a bank collision adds one, so its latency exceeds 96.
     - high
     - The latency contract is stated on dispatch times, d_k = max(a_k + P, d_(k-1) + 1, d_(k-4) + 32), with the
       bank collisions in the formula as Table 4 states.
     - test=jitter, generated from the formula, and test=burst.
     - covered by test=jitter and test=burst
   * - S4
     - rst_n falls in mid-sector. The intake opens on the next codeword, which belongs to the cut sector, and the
       LDPC decoder receives it as a continuation of the output before the reset, with codewords lost in between.
     - high
     - rst_n puts the intake in drop-until-sof state, and it accepts only from the next llr_in_sof after the first
       configuration transfer lands.
     - test=reset_alone
     - covered by test=reset_alone
   * - S5
     - trst_n is released through a synchronizer. The TAP stays in reset for the first tck edges after the release,
       and the tms values driven on them are lost, so the scan ends in the wrong state.
     - medium
     - trst_n drives the asynchronous reset of the TAP flops directly.
     - test=tap
     - covered by test=tap
   * - S6
     - A new dispatch reaches an engine while its older codeword's list is still being read. A combiner that reads
       the current bank bit and configuration combines the older codeword from the wrong bank or with the new
       configuration.
     - high
     - The bank bit and the configuration are sampled at dispatch and travel with the codeword.
     - test=config and test=workload, with the RTL assertion on list bank read and write.
     - covered by test=config and test=workload

3 Found in verification
=======================

Testing the RTL against the specification found the case of Table 4. The fix is part of the specification,
section 5.

.. list-table:: Table 4  Findings of verification
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - V1
     - A contract that charged a bank collision at the dispatch cycle, not at the read cycle two cycles earlier,
       and held one cycle of an 18-cycle wait budget back for it, admitted a jitter stream in which codeword 60
       took 97 cycles (test=jitter on the first integrated RTL). Latencies then differed from that rule by up to
       two cycles either way.
     - high
     - The contract uses the exact recurrence. The buffer read of codeword k is issued two cycles before its
       dispatch and waits while a write takes its bank, so d_k is the first cycle at or after
       max(a_k + 4, d_(k-1) + 1, d_(k-4) + 32) whose read cycle has no write to bank k mod 2. The contract holds
       when d_k - (a_k + 4) <= 18 for every k.
     - test=jitter checks all 600 latencies against the formula, with a worst case of 96 cycles. test=burst checks
       that no codeword leaves later than the formula.
     - covered by test=jitter and test=burst

4 Found in layout
=================

The first routed runs and the project's own netlist checks found the cases of Table 5. Each fix is in the flow, and
the specification, section 11 or 12, states it.

.. list-table:: Table 5  Findings of the layout runs
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - F1
     - A macro whose south edge lies on a row boundary takes half of that boundary's followpin rail (9 nm) into its
       obstruction, and the grid does not cut that rail: 9 shorts of VSS M2 rails in run 05.
     - high
     - Each macro is raised one M4 track (48 nm) off its row boundary, so the rail clears it by 39 nm.
     - signoff routing
     - covered by signoff routing (run 07, 0 shorts)
   * - F2
     - With M9 straps every 12 um per rail, each VSS pad reached only one strap: VSS drop 2.47% against 2.4% in
       run 05.
     - medium
     - M9 straps aligned to the bump sites, every 8 um per rail from the 48 um array (F4); flow/bumps.py stops when
       a pad covers fewer than two straps of its rail, as it did on the run-06 database.
     - signoff ir
     - covered by signoff ir (run 17: VDD 1.36%, VSS 1.42%, against 2.4%)
   * - F3
     - Every chain ends on a data flop with no reset, so scan_out is unknown after reset in functional use (the
       four-state netlist check failed on run 05).
     - medium
     - Each chain reaches scan_out through an AND with test_mode.
     - tests/reset_x on the final netlist; the scan shift simulation passes through the gate
     - covered by tests/reset_x and the scan shift simulation (run 07)
   * - F4
     - Each rail's bumps sat on its own 48 um grid, the VSS grid offset by 24 um in x and y, so bumps of the two
       rails lay 33.9 um apart, closer than the required 48 um bump pitch. The drop analysis was fed from 23 pads
       where a 48 um array over the die holds 15.
     - high
     - Both rails share one centred 48 um array, VDD on the sites whose column and row add up to an even number
       (8 pads) and VSS on the others (7). The M8 and M9 straps, 2 um wide every 8 um per rail, are laid from that
       array. flow/check_targets.py fails when two bump sites lie closer than 48 um; it failed on the former rule.
     - flow/check_targets.py (make check-targets, in CI); signoff ir with the new sources
     - covered by flow/check_targets.py and signoff ir (run 17: VDD 1.36%, VSS 1.42%, against 2.4%)

5 Review of the interface before hand-off
=========================================

The signed-off design of run 07 was read against IEEE 1149.1 and against its own records before hand-off. Table 6
lists what that reading found (H1 to H5) and the BIST mask hazard that release 1.1 removes (H6). The TAP fixes of H1
to H3 are the one RTL change before release 1.0. H6 is fixed by a functional ECO on the release 1.0 database, with
its RTL and tests as patches.

.. list-table:: Table 6  Findings of the hand-off review
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - H1
     - A board without trst_n takes the TAP to Test-Logic-Reset with tap_tms, and BIST_CTRL keeps its start and
       mask, so the test logic cannot be returned to its reset state.
     - medium
     - Test-Logic-Reset clears BIST_CTRL however it is reached. A start cleared this way counts as seen low.
     - test=tap, TAP unit testbench
     - covered by test=tap
   * - H2
     - Update-IR and Update-DR loaded their registers on the rising edge that leaves the Update state, half a cycle
       after the falling edge that IEEE 1149.1 names, so a standard-conformance test fails.
     - medium
     - The instruction register and BIST_CTRL load on the falling edge of tck. Their paths to and from the
       rising-edge flops have half of the 40 ns period.
     - test=tap, TAP unit testbench
     - covered by test=tap
   * - H3
     - The IDCODE value was a constant, so a chip with its own JEP106 code had to edit the RTL.
     - low
     - Version, part number and manufacturer are parameters of the top, with the old value as default.
     - TAP unit testbench with non-default parameters
     - covered by the TAP unit testbench
   * - H4
     - Hold slack at FF was +4.2 ps in run 07, on a scan path from a combiner flop to the next flop's SI. Global
       route estimated it at over 15 ps, and legalization, detailed routing and extraction took the rest.
     - low
     - The hold repair at global route keeps 15 ps everywhere and adds up to 25 ps where setup keeps 40 ps. Without
       that bound the LLR input paths gave their setup slack to hold buffers (+13.7 ps at SS in the first build).
     - signoff slack
     - covered by signoff slack (run 08, +13.9 ps at FF, +37.5 ps setup at SS)
   * - H5
     - After the TAP change the tree builder hung some leaves up to 96 um from their parent buffer, and the LLR
       output flops at the north-east corner came 37 ps after the mean arrival of clk at the tree stage, over the
       30 ps target (signoff bar 47.2 ps).
     - medium
     - A leaf more than 60 um from its parent is fed from the nearest parent of its tree. At the tree stage the port
       registers then lie within 27.0 ps of the mean, and clk skew falls from 68.5 to 50.9 ps at SS.
     - signoff clocks
     - covered by signoff clocks (run 08, 20.7 ps at SS)
   * - H6
     - During a run, start is cleared and set again, which queues a run for the end of the current one. A later
       write of BIST_CTRL with start 1 and another mask can change the mask at the clk edge where the queued start
       fires, and the mask is sampled there without a synchronizer. Release 1.0 only forbids that write to the test
       program.
     - medium
     - ECO for release 1.1. An Update-DR of BIST_CTRL loads the mask only while start, as held before the update,
       is 0, and writes start as before. Test-Logic-Reset and trst_n clear both.
     - test=bist_mask_hold, TAP unit testbench (make eco-tap-unit), BIST simulation of the ECO's final netlist
     - covered by test=bist_mask_hold and the TAP unit testbench
