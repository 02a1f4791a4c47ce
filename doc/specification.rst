==============================
Mildura-LDEC specification
==============================

1 Design
========

Mildura-LDEC is a soft-output list decoder for the 24-bit MTR code of a two-reader hard-disk read channel. It takes
one codeword of 24 five-bit LLRs per input beat from the two-dimensional detector, decodes it by a 32-pattern list
search in one of four engines, and returns 24 six-bit extrinsic LLRs per output beat to the LDPC decoder, in input
order. Configuration and status are reached over a register ring, and memory BIST is started and read through an
IEEE 1149.1 TAP. The block is flat, has one level, and is built in ASAP7 at 1.06 GHz with about 50,000 cells and 10
SRAM macros.

The names in Table 1 are used in every file of the project and in the sign-off limits.

.. list-table:: Table 1  Fixed names
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module and level
     - mildura_ldec
   * - clocks
     - clk 943 ps, ring_clk 8 ns, tck 40 ns, asynchronous to each other
   * - resets
     - rst_n (clk), ring_rst_n (ring_clk), trst_n (tck), active low
   * - modes
     - func, shift, capture, bist
   * - port prefixes
     - llr_in\_, llr_out\_, ring_in\_, ring_out\_, tap\_, scan\_
   * - parameters
     - ENGINES = 4 (3 to 6 accepted after trial synthesis), NODE_ID = 5

The ports, the register map and the TAP are specified in the Mildura-LDEC interface.

2 Data path
===========

Codewords flow west to east through the units of Table 2. An LLR is a 5-bit two's complement value from -16 to 15,
positive favouring bit 0. A result is a 6-bit two's complement value from -31 to 31 with the same sign convention.
LLR i of a codeword is llr_in_data[5i+4:5i] and its result is llr_out_data[6i+5:6i].

.. list-table:: Table 2  Units in data-flow order
   :header-rows: 1
   :widths: 18 10 50 22

   * - unit
     - count
     - function
     - storage
   * - intake
     - 1
     - Capture flops at the west pins. Codeword k is written to buffer bank k mod 2 at address (k/2) mod 256, where
       k counts accepted codewords since the last clk-domain reset or BIST end.
     - 122 flops
   * - codeword buffer
     - 1
     - Holds 512 waiting codewords. The word is {7'b0, sof, llr[119:0]}. A write always wins its bank.
     - 2 x fakeram_256x128
   * - dispatch
     - 1
     - Sends the oldest waiting codeword k to engine k mod ENGINES, at most one per cycle, when that engine's
       previous dispatch was at least 32 cycles earlier.
     -
   * - LRP finder
     - per engine
     - Finds the five least reliable positions over 5 cycles.
     -
   * - candidate generator
     - per engine
     - Forms one test pattern per cycle from the engine's own copy of the hard decision and LRP magnitudes.
     -
   * - constraint checker
     - per engine
     - Marks a candidate invalid on an MTR or parity violation.
     -
   * - metric sorter
     - per engine
     - Keeps the best 16 valid candidates in a sorted register list with one insertion per cycle, then copies the
       list to a shadow list.
     - 2 x 16 x 33 flops
   * - list store
     - per engine
     - Writes the shadow list in 16 cycles to the bank named by the engine's toggle, which flips on each dispatch to
       that engine, while the combiner reads the other bank.
     - 2 x fakeram7_256x34
   * - LLR combiner
     - per engine
     - Computes each position's result from the list.
     - 48 x 8 flops
   * - output merge
     - 1
     - Passes one engine result per cycle to the east-edge output flops.
     - 147 flops

A list word holds the 24-bit pattern, the 8-bit metric, an entry-valid bit and the codeword's sof bit. Each engine
takes a copy of its codeword, the list bank toggle and the configuration at its dispatch, and runs a fixed 32-cycle
schedule from that cycle whatever the configuration. Results therefore leave in dispatch order, which is input order,
and the merge needs no reorder buffer. Two results never reach the merge in one cycle, because dispatches are at least
one cycle apart and every engine has the same latency.

3 Decode function
=================

The decode function below is bit-exact, and the reference model and the RTL agree on it. For one codeword with LLRs
l[0] to l[23] and configuration SCALE s (0 to 15), SAT t (0 to 31) and LIST_SIZE L (1 to 16):

1. The hard decision h[i] is 1 when l[i] < 0. The magnitude m[i] is \|l[i]\|, from 0 to 16 (-16 gives 16).
2. LRP0 is the position with the smallest magnitude, ties going to the lower index. LRP1 is the smallest among the
   rest, and so on to LRP4.
3. Test pattern p, for p = 0 to 31, is the candidate c equal to h with position LRPj flipped for every j where bit j
   of p is 1. Its metric is the sum of m[LRPj] over the flipped j, from 0 to 80, held in 8 bits.
4. A candidate is valid when it has no run of 4 or more consecutive ones (MTR j = 3, runs do not wrap from position
   23 to 0), the XOR of c over the even positions (0, 2 to 22) is 0, and the XOR over the odd positions (1, 3 to 23)
   is 0.
5. The valid patterns, taken in order of p, are stable-sorted by ascending metric, so equal metrics keep ascending p.
   The first 16 are kept. n is the number kept (0 to 16).
6. K = min(L, n) entries are used, the first K of the sorted list. When K = 0, all 24 results are 0 and
   llr_out_empty is 1.
7. Otherwise, for each position i, M0 is the smallest metric over the used entries with c[i] = 0 and M1 the same
   with c[i] = 1. When both exist, d = M1 - M0 (from -80 to 80), mag = (\|d\| x s) >> 3 and y = min(mag, t), and the
   result is -y when d < 0 and y otherwise. When only M0 exists the result is +t, and when only M1 exists it is -t.
   llr_out_empty is 0.
8. llr_out_sof is the codeword's llr_in_sof.

The worked example below uses the reset configuration (s = 8, t = 31, L = 16). The codeword is
llr_in_data = 120'h760cbe95b711f6a241160ea3e60f29, and its LLRs, hard decision, magnitudes and results are these:

.. code-block:: text

   position  0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23
   l         9  -7   3  12  -2 -15  -6   1 -10   8 -16   4  10  -5   7   2  -9  13   5  -3  11   6  -8  14
   h         0   1   0   0   1   1   1   0   1   0   1   0   0   1   0   0   1   0   0   1   0   0   1   0
   m         9   7   3  12   2  15   6   1  10   8  16   4  10   5   7   2   9  13   5   3  11   6   8  14
   result   31 -31   5  31  -5 -31 -31  31 -31  31 -31  31  31 -31  31   5 -31  31  31  -5  31  31 -31  31

The LRPs are positions 7, 4, 15, 2 and 19, with magnitudes 1, 2, 2, 3 and 3. Positions 4 and 15 tie at 2, so
position 4 comes first. Pattern 1 flips position 7, which makes positions 4 to 7 a run of four ones, so it is invalid.
Pattern 2 flips position 4 only and leaves odd parity over the even positions, so it is invalid too. Four patterns
are valid, and Table 3 gives them in list order.

.. list-table:: Table 3  Sorted list of the worked example
   :header-rows: 1
   :widths: 15 25 20 40

   * - entry
     - pattern p
     - metric
     - flipped positions
   * - 0
     - 0
     - 0
     - none
   * - 1
     - 10
     - 5
     - 4, 2
   * - 2
     - 20
     - 5
     - 15, 19
   * - 3
     - 30
     - 10
     - 4, 15, 2, 19

Patterns 10 and 20 tie at metric 5 and keep ascending p. At position 2, M0 = 0 (entry 0) and M1 = 5 (entry 1), so
d = 5, mag = (5 x 8) >> 3 = 5 and the result is 5. At position 4, M1 = 0 and M0 = 5, so the result is -5. Every entry
has c[7] = 0, so position 7 gives +t = 31. The output is llr_out_data = 144'h7e17dfedf7e115f85f7e17e17e187b7c585f with
llr_out_empty = 0. With s = 12 and t = 20 the results at positions 2 and 15 become 7 ((5 x 12) >> 3), those at 4 and
19 become -7, and every other position gives 20 or -20. With L = 2 only entries 0 and 1 are used, so positions 15 and
19 give 31 and -31.

4 Throughput
============

Each engine takes one codeword every 32 cycles, so four engines give 4 x 24 bits per 32 cycles, which is 3 bits a
cycle or 3181 Mb/s at 943 ps. The 3.2 Gb/s of the requirements is this figure rounded (0.75 bits per cycle per
engine). The sign-off goal is at least 3180 Mb/s, measured by the sustained workload of the testbench. The detector's
average rate must stay within one codeword per 8 cycles.

5 Latency
=========

Latency is counted from a codeword's input beat (the clk edge that captures it at the pins) to the clk edge that puts
its result on llr_out. It is at most 96 cycles for every codeword that keeps to the latency contract below.

The budget in Table 4 uses the planned pipeline. P is the fixed number of cycles from the input beat to the earliest
dispatch, and L_pipe is the latency of a codeword that neither waits nor meets a bank collision. The planned values
are P = 4 and L_pipe = 85. The measured values are fixed by the RTL simulation and are written as P and L_pipe in
this section.

.. list-table:: Table 4  Latency budget
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - input capture, buffer write
     - 2
   * - wait for dispatch, within the latency contract
     - 0 to 96 - L_pipe - 1 (10 planned)
   * - bank collision at the buffer read
     - 0 or 1
   * - buffer read, read-data capture, transfer to the engine
     - 4
   * - LRP finder
     - 5
   * - 32 candidates through checker and sorter
     - 34
   * - shadow copy, list write of 16 entries
     - 17
   * - list read of 16 entries with capture
     - 18
   * - difference, scale, saturate, merge, output flop
     - 5
   * - total
     - L_pipe to 96 (85 to 96 planned)

The latency contract is stated on dispatch times. With a_k the input cycle of codeword k, its dispatch cycle is

.. code-block:: text

   d_k = max(a_k + P, d_(k-1) + 1, d_(k-4) + 32)

and the dispatch comes one cycle later when a buffer write takes the bank of the read in that cycle. The input keeps
to the latency contract when d_k - (a_k + P) <= 96 - L_pipe - 1 for every k. The cycle held back in that bound
covers the bank collision. A
stream of one codeword every 8 cycles never waits, because d_(k-4) + 32 = a_k + P. Four codewords back to back every
32 cycles also never wait.

A limit on the spacing of arrivals alone is not enough. With four codewords arriving every 21 cycles, codeword 4 waits
11 cycles and codeword 8 waits 22, because the waits add up while the engines need 32 cycles per group of four.

Outside the latency contract, codewords are still decoded without loss while the buffer has room. Codeword k then
has a latency of L_pipe + d_k - (a_k + P), plus one cycle for a bank collision. In a back-to-back burst into an idle
block, codeword k waits 28 x floor(k/4) cycles, so codeword 4 leaves after L_pipe + 28 cycles (113 planned) and the
last of 512 codewords after L_pipe + 3556 cycles.

6 Drop and sector rules
=======================

A codeword is dropped, which means it is not written and is counted in CW_DROP, in these cases:

* the buffer is full (a slot is free again only after its read data has been captured),
* the intake is closed, which it is while a BIST run is pending or running, and after rst_n until the first
  configuration transfer has landed,
* the intake is in drop-until-sof state.

Any drop puts the intake in drop-until-sof state, and rst_n also puts it in that state. In that state a codeword with
llr_in_sof = 1 that finds the intake open and the buffer with room is accepted and leaves the state. The rest of a
sector after a dropped codeword is thus dropped up to the next llr_in_sof, and llr_out never joins two sectors.

7 Configuration
===============

LLR_SCALE, LLR_SAT and LIST_SIZE are held in the ring domain. A free-running toggle handshake copies all three to the
clk domain continually, and a new transfer starts as soon as the last one is acknowledged. At the start of each
transfer the three registers are copied into a transfer register that is held until the acknowledge returns. A
register write is in use in the clk domain within 8 ring_clk cycles and 4 clk cycles.

Each codeword samples the clk-domain configuration at its dispatch, and the values travel with it to its combiner. A
change therefore applies from the next dispatched codeword and never within one. A codeword dispatched at the edge
where a transfer lands takes the configuration held before that edge. Registers written in separate frames can land
in separate transfers, so a codeword can be dispatched with one of them changed and the other not.

The register fields have these stated outcomes:

* LIST_SIZE keeps only data[4:0]. A value of 0 is stored as 1 and a value from 17 to 31 is stored as 16. A write of
  32 has data[4:0] = 0 and so stores 1.
* LLR_SAT keeps only data[4:0], so t is 0 to 31 and cannot exceed the 6-bit result range. With t = 0 every result
  is 0 while llr_out_empty stays 0 for a non-empty list.
* LLR_SCALE keeps only data[3:0], in eighths (8 is 1.0, 15 is 1.875). With s = 0 every position where both M0 and
  M1 exist gives 0, while a position on which every used entry agrees still gives +t or -t.

8 Resets
========

Each clock domain has its own active-low reset pin. Table 5 gives what each reset does alone. No port accepts a
transfer while the logic behind it is in reset.

.. list-table:: Table 5  Each reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - rst_n
     - The clk logic is reset. The buffer and engines empty, and codewords in flight are lost without being
       counted. The counters go to 0 and the clk copy of the configuration goes to its defaults. The intake is
       closed until the first configuration transfer lands and is then in drop-until-sof state. A running BIST is
       aborted with busy 0 and done 0.
   * - ring_rst_n
     - The ring registers go to their defaults, and a write in flight is lost. The snapshot and the HI holding
       registers go to 0. The configuration transfer then delivers the defaults to clk, in use from the next
       dispatch.
   * - trst_n
     - The TAP goes to Test-Logic-Reset, the instruction register to IDCODE and BIST_CTRL to 0. A running BIST
       completes.

When the resets are asserted together, each domain behaves as in Table 5 and the releases may come in any order. The
first configuration transfer after rst_n starts only once both clk and ring_clk logic are out of reset, and the
intake opens after it lands.

The rst_n and ring_rst_n pins each drive a reset synchronizer of two flops with asynchronous reset, followed by two
plain flops without reset. Assertion and release therefore both reach the logic on a clock edge, and the logic flops
use synchronous reset only. A corrupted ring frame or LLR beat cannot come from a reset that falls between edges. The
internal reset is asserted 2 edges after the pin falls and released 4 edges after the pin rises. A synchronous-reset
flop acts on it at the following edge, so the logic is cleared at the 3rd rising edge after the pin falls, and the
5th rising edge after the pin rises is the first edge at which the logic samples its ports. In silicon each count can
be one edge longer when the first flop of a synchronizer resolves late. When test_mode is 1 the synchronizer's output
is the pin.

While a domain is in reset, the sending side of each handshake holds its request toggle and data at their reset
values, and the receiving side copies the synchronized request into its acknowledge and takes no data. The first
transfer after a reset is thus a complete new one from the other domain.

Every TAP flop has an asynchronous reset driven directly by trst_n, with no release synchronizer, so the controller
acts on the first rising edge of tck after trst_n rises. trst_n is released while tck is stopped or low, at least
10 ns before the next rising edge of tck.

The minimum reset lengths are 8 clk cycles for rst_n, 8 ring_clk cycles for ring_rst_n and 10 ns for trst_n. Table 6
derives them by counting, in series, the edges needed while the pin is low, which is conservative.

.. list-table:: Table 6  Minimum reset lengths
   :header-rows: 1
   :widths: 16 64 20

   * - reset
     - what the pulse must cover
     - length
   * - rst_n
     - 3 edges for the assertion to reach the logic, 2 through the plain flops and 1 for a first flop that resolves
       late. 1 edge for the clock gates of registers that are reset, whose enables are forced on in reset, to latch
       open. 1 edge for the synchronous clear of every
       logic flop, including the pipeline valid bits, the handshake receivers and the BIST start detector. 1 edge for
       a buffer or list read issued before the clear to return, with every macro enable then low. 2 edges to refill
       the clk-side synchronizers of every crossing from their source domains, so that no acknowledge or start
       detector sees a power-up value when the reset ends.
     - 8 clk cycles
   * - ring_rst_n
     - 3 edges for the assertion to reach the logic, 2 through the plain flops and 1 for a first flop that resolves
       late. 1 edge for the synchronous clear of the registers, the ring output flops, the snapshot and the HI
       holding registers. 2 edges to refill the ring-side synchronizers of the configuration acknowledge and the
       snapshot request, so that the acknowledge copied in reset is a real one. These 6 edges are rounded up to 8,
       which leaves 2 edges of margin.
     - 8 ring_clk cycles
   * - trst_n
     - The asynchronous reset of the TAP flops needs no tck edge. 10 ns covers the insertion delay of the trst_n net
       to every TAP flop and the cells' minimum reset pulse width, both well under 1 ns. The tck-side synchronizers
       of busy and done have no reset and refill in 2 tck edges, fewer than any instruction load takes before
       BIST_STATUS can be captured.
     - 10 ns

9 Clocking and crossings
========================

The three clocks in Table 7 are asynchronous to each other. No clock is divided inside the block.

.. list-table:: Table 7  Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - period
     - frequency
     - drives
   * - clk
     - 943 ps
     - 1.06 GHz
     - data path, counters, BIST sequencer and collars
   * - ring_clk
     - 8 ns
     - 125 MHz
     - ring node and registers
   * - tck
     - 40 ns
     - 25 MHz
     - TAP controller, instruction register, BIST_CTRL, BIST_STATUS

Clock gates are instances of one wrapper around ICGx1_ASAP7_75t_R, with scan_en on its test enable. The sorter
entries and the combiner accumulators are gated by their enables. The clock tree holds the capture flops at the west
edge and the output flops at the east edge, some 120 um apart, within 30 ps of the mean arrival of the port registers.

Table 8 lists the crossings. Each has a synchronizer wrapper (sync_2ff, two plain flops without reset) and a bounded
delay. Every data path between the asynchronous clocks is held to a maximum delay of 943 ps.

.. list-table:: Table 8  Crossings
   :header-rows: 1
   :widths: 12 12 28 48

   * - from
     - to
     - signals
     - scheme and bound
   * - ring_clk
     - clk
     - LLR_SCALE, LLR_SAT, LIST_SIZE
     - Free-running toggle request synchronized, transfer register held. A write is in use within 8 ring_clk cycles
       and 4 clk cycles.
   * - clk
     - ring_clk
     - counter snapshot (4 x 32 bits)
     - Free-running toggle request synchronized, snapshot register held. A read returns a snapshot taken no more than
       8 ring_clk cycles before the read frame arrives.
   * - tck
     - clk
     - BIST start, macro mask
     - Start level synchronized. The mask is held in BIST_CTRL and copied into clk when a run starts.
   * - clk
     - tck
     - BIST busy, done, fail mask
     - Busy and done synchronized. The fail mask is held stable while done is 1.
   * - pins
     - clk, ring_clk
     - rst_n, ring_rst_n
     - Asynchronous assertion into two flops with asynchronous reset, synchronized release, then two plain flops.
       Assertion and release reach the logic on clock edges.
   * - pin
     - tck
     - trst_n
     - Asynchronous reset of every TAP flop, direct from the pin.

10 Modes
========

The block is closed in the four modes of Table 9. In shift the tester drives clk and ring_clk with one waveform, so the
chain hops between them are timed.

.. list-table:: Table 9  Modes
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - mode
     - clk
     - ring_clk
     - tck
     - held
   * - func
     - 943 ps
     - 8 ns
     - 40 ns
     - scan_en 0, test_mode 0, bist_sel 0
   * - shift
     - 10 ns
     - 10 ns, with clk
     - 40 ns
     - scan_en 1, test_mode 1
   * - capture
     - 943 ps
     - 8 ns
     - 40 ns
     - scan_en 0, test_mode 1
   * - bist
     - 943 ps
     - 8 ns
     - 40 ns
     - scan_en 0, test_mode 0, bist_sel 1

bist_sel is the one internal BIST select net, a flop output in the BIST sequencer.

11 Scan and BIST
================

Every clk and ring_clk flop is a scan flop (SDFH, whose QN output inverts the chain) except the four reset
synchronizer flops with asynchronous reset, which test_mode bypasses. The flops are stitched after placement into 16
chains of equal length within one flop, ordered by placement, between scan_in[15:0] and scan_out[15:0]. A DLLx1
lockup latch sits wherever a chain passes from one clock to the other, and no chain ends on the first stage of a
synchronizer. scan_en opens every clock gate. The tck flops, those of the TAP and of the busy and done synchronizers,
are not scanned, because they belong to the test access controller, and the TAP is tested by its own IEEE 1149.1
sequences.

BIST runs March C- on the masked macros in parallel at clk, from one sequencer in the south strip. The elements are
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) over addresses 0 to 255, with data all zeros or all
ones. That is 10 operations a word, or 2,560 cycles for the 256 words. A collar beside each macro registers the
sequencer's address and data, muxes them onto the macro when bist_sel is 1, and compares the read data one cycle after
each checked read into a sticky fail bit that is cleared at the start. No BIST path crosses the die in one cycle.

The start bit of BIST_CTRL is sent to clk as a level through a two-flop synchronizer. The clk side is armed once it
has seen the level at 0 since its own reset or since the last start, and a start fires when the level is 1, the
detector is armed and BIST is idle. A start held at 1 across rst_n or trst_n therefore never starts BIST again. A
start first closes the intake and waits until the buffer is empty and every engine and the output are idle. This
drain takes no time in an idle block and up to 4,096 + L_pipe cycles with a full buffer. The March then takes 2,560
cycles plus the few cycles of the collar pipeline, about 2.4 us at 943 ps. When it ends, the buffer and engines
restart empty with k = 0, and the intake reopens, in drop-until-sof state if anything was dropped. The start, mask
and status bits are specified in the Mildura-LDEC interface, section 4.

12 Floorplan
============

The die is 1.6 times taller than it is wide, so the four engines lie as bands across the west-to-east flow. The
planned outline is 120 x 193 um. It is fixed at RTL freeze from the trial synthesis. LLR inputs are on the west
edge, LLR outputs on the east edge, and the ring, TAP, scan, clock and reset pins on the south edge, with clk at its
middle. Pins are placed in bit order along each edge.

From west to east the die holds these units:

1. The intake strip, with the 122 capture flops each within a few microns of its pin.
2. The two 256x128 banks stacked north and south, mirrored about the y axis (MY) so that their pins, which the LEF
   puts on the left edge in M4, face east. The capture-flop outputs cross the banks on M6.
3. The dispatch channel, with buffer control, the write and read registers, and dispatch.
4. Four engine bands of about 44 um, one per engine, each a west-to-east pipeline of LRP finder, candidate generator,
   checker and sorter, then its two 256x34 banks side by side, mirrored (MY) with their pins facing the combiner, then
   the combiner.
5. The output column at the east edge, with the merge and the 147 output flops.

A south strip holds the ring node, the TAP, the BIST sequencer and the reset synchronizers beside their pins. Every
macro pin edge has a channel of at least 10 um in front of it, with room for the hold buffers that the SRAM inputs
need (about 50 ps at every corner, some 3,000 buffers). Macros sit on the placement grid, rows are filled flush with
their edges, and halos keep cells out of the pin channels only.

The power grid uses M1 and M2 rails, M5 to M7 straps, which also cross the macros' M4 supply pins, and M8 and M9
straps for power only. Signals use M1 to M7. The width and pitch of the M8 and M9 straps are derived from a drop
estimate at the first placed run.

Each rail is fed from 16 um bumps on a 48 um grid, and the VSS grid is offset from the VDD grid by 24 um in x and y.
Together the two grids use sites of one 24 um lattice, which is placed by this rule in each axis of a die
dimension D:

* The number of sites is n = floor((D - 16) / 24) + 1, the most that hold a whole 16 um pad.
* The first site is at (D - 24 (n - 1)) / 2, so the sites are centred and every pad lies at least 8 um inside the
  die.
* VDD takes the sites with an even index in both axes and VSS those with an odd index in both axes, counted from the
  south-west.

For the planned die, x has n = 5 sites from x = 12 um and y has n = 8 sites from y = 12.5 um. Table 10 gives the
resulting pads and the distance from each die corner to the nearest pad of each rail. Placing the grids from the die
origin instead leaves the pads of the first column and row hanging off the die.

.. list-table:: Table 10  Bumps on the planned 120 x 193 um die
   :header-rows: 1
   :widths: 10 22 28 10 30

   * - rail
     - x (um)
     - y (um)
     - pads
     - distance from the south and north corners to the nearest pad
   * - VDD
     - 12, 60, 108
     - 12.5, 60.5, 108.5, 156.5
     - 12
     - 17.3 um south, 38.4 um north
   * - VSS
     - 36, 84
     - 36.5, 84.5, 132.5, 180.5
     - 8
     - 51.3 um south, 38.1 um north

Each bump feeds the M9 straps beneath it. M9 runs north to south, so at least one M9 strap of each rail lies under each
of its bump columns.

13 Budgets
==========

Table 11 gives the timing budget. Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF, with 5% OCV in
every case.

.. list-table:: Table 11  Timing budget
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - consequence
   * - clk period
     - 943 ps
     - 28 ps setup and 8 ps hold uncertainty
   * - LLR input delay, 65%
     - 613 ps
     - about 300 ps from the west pins to the capture flops, with nothing but a buffer between them
   * - LLR output delay, 45%
     - 425 ps
     - about 490 ps for clock-to-output and the wire to the east pins
   * - ring port delay, 45% of 8 ns
     - 3.6 ns
     - inputs and outputs
   * - TAP port delay, 45% of 40 ns
     - 18 ns
     - inputs and outputs
   * - SRAM read
     - 218 ps, plus 10%
     - straight into flops, with the derate covering the typical-only view
   * - sorter insertion
     - 1 cycle
     - 16 metric compares, a position select and a shift mux

Table 12 gives the size and area estimates. ENGINES = 4 is the only value in the accepted range that gives 10 macros
and the required throughput, so a trial synthesis far from 50,000 cells corrects the estimate and not the engine
count.

.. list-table:: Table 12  Size and area
   :header-rows: 1
   :widths: 45 55

   * - item
     - estimate
   * - cells
     - about 50,000, of which some 10,000 are scan flops and 40,000 logic cells, three quarters of them in the
       engines
   * - standard-cell area
     - about 6,500 um2
   * - macro area
     - 5,810 um2 (2 x 16.72 x 84 and 8 x 8.93 x 42)
   * - core at 53% utilization
     - about 23,000 um2, roughly 120 x 193 um at 1.6:1
   * - cell threshold voltage
     - SLVT at most 35% of cells, LVT free

Sustained decode power is the power of the testbench workload at full rate, with 1.5 mW added for each 256x34 and
3 mW for each 256x128 macro. The macros thus add 18 mW. The static IR drop must stay within 3% per rail at 1.25 times
that power. Static drop is linear in current, so this is 2.4% at the workload's own power, the figure held at the
typical corner. The macros alone give about 1 W/mm2 over the die at 1.25 times, and the clock pins of 10,000 scan
flops take some 10 mW, so the drop is estimated at the first placed run before the M8 and M9 straps are sized. The
power and IR figures rest on the abstract SRAM models and are estimates.
