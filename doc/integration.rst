================================
Mildura-LDEC integration notes
================================

1 Clocks
========

Mildura-LDEC takes three clocks, with no phase or frequency relation between them. clk runs at 943 ps (1.06 GHz) and
is shared with the detector and the LDPC decoder on either side of the block. ring_clk runs at 8 ns (125 MHz) and is
the clock of the chip's register ring. tck runs at 40 ns (25 MHz) and is the test clock. No clock is divided inside
the block, so every port is timed on one of these three clocks at the boundary.

In shift mode the tester drives clk and ring_clk with one 10 ns waveform, because scan chains pass from one to the
other through lockup latches. In every other mode the clocks are free-running and asynchronous.

The clk pin is at the middle of the south edge. The block's clock tree holds its west-edge capture flops and east-edge
output flops within 30 ps of their mean arrival, so the chip sees one insertion delay at both LLR interfaces. That
insertion delay is given in the Liberty abstract.

2 Resets
========

Each clock domain has its own active-low reset. Table 1 gives the minimum lengths, derived in the Mildura-LDEC
specification, section 8.

.. list-table:: Table 1  Reset lengths
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum low time
     - condition
   * - rst_n
     - 8 clk cycles
     - clk running
   * - ring_rst_n
     - 8 ring_clk cycles
     - ring_clk running
   * - trst_n
     - 10 ns
     - needs no tck edge, and is released with tck low or stopped, at least 10 ns before the next rising edge

At power-up all three resets are held low while the clocks start, for at least the lengths of Table 1 once the clocks
run. The releases may come in any order. rst_n and ring_rst_n are synchronized inside the block and need no timing
against their clocks. trst_n drives the TAP flops' asynchronous reset directly, so its release must keep the 10 ns
from the next rising tck edge.

After rst_n and ring_rst_n are both released, the first configuration transfer lands within 13 ring_clk cycles and 9
clk cycles of the later release, about 113 ns. Codewords before that are dropped and counted, and the intake accepts
from the first codeword with llr_in_sof = 1 after it. A sector start sampled at the first edge after rst_n is accepted
only when the transfer has already landed, which depends on the phase of the handshake. The detector should therefore
start its first sector after this time. Configuration written over the ring before the first sector is in use for it when the write comes at least 8
ring_clk cycles and 4 clk cycles before that sector's first codeword.

After ring_rst_n the configuration registers return to their defaults, and the ring master writes them again.
Each reset may be asserted alone in mid-traffic. What it does is given in the Mildura-LDEC specification, Table 7.
rst_n alone loses the codewords in flight and the current sector, and the LDPC decoder sees the next output at the
start of a later sector.

3 BIST through the TAP
======================

BIST is started and read with ordinary IEEE 1149.1 scans. Table 2 gives the two scan sequences, starting and ending
in Run-Test/Idle. Bits are listed in the order of the tck edges, and tap_tdi is shifted least significant bit first.

.. list-table:: Table 2  Scan sequences from Run-Test/Idle
   :header-rows: 1
   :widths: 22 40 38

   * - scan
     - tap_tms on successive rising edges
     - tap_tdi and tap_tdo
   * - instruction, 4 bits
     - 1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
     - tap_tdi carries code bits 0 to 3 on the four shift edges. tap_tdo gives 1, 0, 0, 0, the capture value 4'b0001.
   * - data, N bits
     - 1, 0, 0, then N - 1 zeros and a 1 while shifting, then 1, 0
     - tap_tdi carries bits 0 to N - 1 of the new value. tap_tdo gives bits 0 to N - 1 of the captured value.

Five rising edges with tap_tms = 1, or trst_n, put the controller in Test-Logic-Reset, and one edge with tap_tms = 0
then brings it to Run-Test/Idle. Only trst_n clears BIST_CTRL. The BIST mask must not change while start is 1, so the
mask is set together with start in one scan and start is cleared with the mask unchanged. To run BIST on every macro and read the result:

1. Load BIST_CTRL (tap_tdi 0, 1, 0, 0).
2. Scan 11 bits of 11'h7FF, which sets start and all ten mask bits.
3. Load BIST_STATUS (tap_tdi 1, 1, 0, 0).
4. Scan 12 bits of zeros and read busy, done and fail[0] to fail[9] from tap_tdo in that order. Repeat the data
   scan until done is 1. A passing run reads 12'h002, with busy 0, done 1 and no fail bit.
5. Load BIST_CTRL and scan 11'h7FE, which takes start back to 0 and arms the block for the next start.

The instruction load in step 3 takes longer than the crossings, so the first capture already shows busy = 1. An idle
block completes a run in about 2.4 us, which is four data scans of BIST_STATUS. A block carrying traffic first drains
its buffer, which can add up to 4,096 clk cycles. IDCODE is selected after Test-Logic-Reset, and a 32-bit data scan
from there reads 32'h14C4_4001.

A run closes the intake, so codewords sent during it are dropped and counted. rst_n aborts a run. trst_n does not,
and a run in progress completes.

4 Scan
======

The block has 16 scan chains of equal length within one flop, about 735 flops each at the first synthesis. scan_in[15:0] is fed by the
chip's run-length test-data decompressor, so the chains need equal length and the block holds no decompression logic
of its own. A Hybrid Test Compression Technique for Efficient Testing of Systems-on-a-Chip describes run-length codes
of the kind such a decompressor expands. scan_out[15:0] returns the chain outputs to the chip. In the RTL scan_out is
0, and the final netlist drives it from the last flop of each chain through an AND with test_mode, so it stays 0 in
functional use and follows the chain when test_mode is 1. The chains hold 718 or 719 flops each in the final netlist.

The chains are ordered by placement. A DLLx1 lockup latch sits wherever a chain passes from clk to ring_clk or back.
The scan flops are SDFH cells, and a chain stitched through a QN output inverts its data there, so the pattern
generation takes each chain's polarity from the final netlist. The reset synchronizer flops and the tck flops are not
scanned. scan_en opens every clock gate, and test_mode makes every reset synchronizer's output follow its pin, so
rst_n and ring_rst_n are controlled directly in test. Shift runs at 100 MHz, so one chain load takes about 7.4 us.

5 Mode pins
===========

Table 3 gives the pin settings and clocks of each mode. bist mode is entered through the TAP and has the functional
pin settings.

.. list-table:: Table 3  Mode settings
   :header-rows: 1
   :widths: 14 12 12 20 42

   * - mode
     - scan_en
     - test_mode
     - clk, ring_clk
     - use
   * - func
     - 0
     - 0
     - 943 ps, 8 ns
     - decoding
   * - shift
     - 1
     - 1
     - 10 ns, one waveform
     - loading and unloading the chains
   * - capture
     - 0
     - 1
     - 943 ps, 8 ns
     - at-speed capture
   * - bist
     - 0
     - 0
     - 943 ps, 8 ns
     - March C- through the TAP, tck at 40 ns

6 Port budgets
==============

The block's ports are timed as shares of their own clock periods, as Table 4 shows. The chip's side of each path must
fit in the remainder.

.. list-table:: Table 4  Port budgets
   :header-rows: 1
   :widths: 28 20 20 32

   * - ports
     - share
     - delay outside the block
     - clock
   * - llr_in_*
     - 65%
     - 613 ps
     - clk
   * - llr_out_*
     - 45%
     - 425 ps
     - clk
   * - ring_in_*, ring_out_*
     - 45%
     - 3.6 ns
     - ring_clk
   * - tap_tms, tap_tdi, tap_tdo
     - 45%
     - 18 ns
     - tck
   * - scan_in, scan_out
     - 45%
     - 4.5 ns
     - clk at 10 ns in shift

The LLR input budget is large because the detector drives its last add-compare-select stage into llr_in_*
unregistered, which shortens its iteration loop. The chip must deliver llr_in_* at the west pins no later than 613 ps
after the clk edge, wire and clock skew between the two blocks included. The block then has about 300 ps to its
capture flops, with nothing but a buffer on the way. llr_out_* leaves the east-edge output flops with 425 ps left for
the LDPC decoder's input path. Every input is timed as driven by a BUFx2_ASAP7_75t_R cell and every output into
10 fF.

7 Bumps and IR drop
===================

Each rail is fed from 16 um bumps on a 48 um grid, with the VSS grid offset by 24 um in x and y. The bump positions
for the 131.220 x 209.952 um die are given in the Mildura-LDEC specification, Table 13, and are fixed with the
outline at RTL freeze. The block must be placed in the chip so that these sites lie on the chip's bump grid.

The block's static IR drop limit is 3% per rail at 1.25 times sustained decode power, which is 2.4% at the
workload's power. This limit covers the drop from the block's bumps to its cells only. The drop from the supply to
the bumps is the chip's share, and the two add, so the chip's budget for the supply must leave 3% to the block.
Sustained decode power includes 18 mW for the ten macros at full rate.

8 Hand-off views
================

The hand-off holds the views in Table 5, built from the repository by make.

.. list-table:: Table 5  Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - view
     - use
   * - GDS
     - layout for chip assembly
   * - final netlist
     - Verilog with the scan chains stitched, for chip simulation and equivalence
   * - SDC, one per mode
     - func, shift, capture and bist constraints
   * - LEF abstract
     - outline, pins, blockages and bump sites for chip floorplanning
   * - Liberty abstract
     - port timing of the block for chip timing
   * - SPEF
     - parasitics of the routed block
   * - pin order
     - position of every pin along its edge
   * - scan and BIST simulation results
     - shift through every chain on the netlist, and BIST passing on every macro and flagging an injected fault
