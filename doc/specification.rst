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
     - ENGINES = 4 (3 to 6 accepted after trial synthesis), NODE_ID = 5, IDCODE_VERSION, IDCODE_PART and
       IDCODE_MANUFACTURER (the IDCODE fields, defaults 32'h14C4_4001)

The ports, the register map and the TAP are specified in the Mildura-LDEC interface.

The RTL was frozen at commit ba08b51 together with the outline of section 12. A later RTL change needs a reason from
a report, a review or a failing test, and names it in its commit. The one change before release 1.0 brings the TAP
in line with IEEE 1149.1 (falling-edge update, Test-Logic-Reset clearing BIST_CTRL) and makes IDCODE a parameter, for
the reasons given in the review of the interface (Mildura-LDEC design review, Table 6). Release 1.1 adds one
functional ECO on the release 1.0 database, which holds the BIST macro mask in BIST_CTRL while start is 1 (section 11,
and finding H6 of the same table).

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
     - Finds the five least reliable positions, two cycles per position.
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
     - Keeps the best 16 valid candidates in a sorted register list with one insertion per cycle.
     - 16 x 33 flops
   * - list store
     - per engine
     - Writes the list in 16 cycles to the bank named by bit 0 of the engine's dispatch count, while the combiner
       reads the other bank. Entry 0 comes straight from the sorter and entries 1 to 15 from a shadow list.
     - 15 x 33 flops, 2 x fakeram7_256x34
   * - LLR combiner
     - per engine
     - Scales each metric as it is read and computes each position's result from the list.
     - 48 x 11 flops
   * - output merge
     - 1
     - Passes one engine result per cycle to the east-edge output flops.
     - 147 flops

Each engine accepts a start at most once every 32 cycles. At its start it copies the codeword, the configuration and
its own 5-bit dispatch count, and it then runs a fixed schedule of 74 cycles to its output flop whatever the
configuration (Table 5). Results therefore leave in dispatch order, which is input order, and the merge needs no
reorder buffer. Two results never reach the merge in one cycle, because dispatches are at least one cycle apart and
every engine has the same latency.

The engine keeps the codeword's sof bit, list address and configuration in a second copy from 16 cycles after its
start until the list is written, because the next start may replace the first copy 32 cycles after this one. The
sorter is refilled by the next codeword from the cycle after entry 0 has been written, so the shadow list holds only
entries 1 to 15. A list word has the layout of Table 3. Its address is {row, entry}, where entry is the list position
0 to 15 and row is bits 4:1 of the dispatch count. Bit 0 of the dispatch count selects the bank, so the bank
alternates on every start of that engine.

.. list-table:: Table 3  List word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [33]
     - sof
     - llr_in_sof of the codeword
   * - [32]
     - valid
     - The entry holds a valid candidate.
   * - [31:24]
     - metric
     - Metric of the candidate, 0 to 80
   * - [23:0]
     - pattern
     - Candidate bits c[23:0]

The combiner multiplies each metric by the scale s as the entry is read and keeps, for each position and bit value,
the scaled metric of the first used entry with that value. The list is in ascending order of metric and s is not
negative, so that entry holds the minimum, and s x M1 - s x M0 = s x (M1 - M0) with no rounding before the shift by
3. The result therefore equals that of step 7 of section 3 exactly.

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

A list never holds more than 16 valid candidates, so the limit in step 5 never drops one. Each LRP lies on an even or
an odd position, so both parity checks are linear in the five flips over GF(2). Either the two checks are independent
and 8 of the 32 patterns pass them, or all five LRPs share one parity class and 0 or 16 patterns pass. The MTR check
can only remove patterns.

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
are valid, and Table 4 gives them in list order.

.. list-table:: Table 4  Sorted list of the worked example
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
engine). The sign-off goal is at least 3180 Mb/s. The sustained workload of the testbench, one codeword every 8
cycles, measures 3181.3 Mb/s. The detector's average rate must stay within one codeword per 8 cycles.

5 Latency
=========

Latency is counted from a codeword's input beat (the clk edge that captures it at the pins) to the clk edge that puts
its result on llr_out. A codeword that does not wait for an engine has a latency of L_pipe = 78 cycles. Every
codeword that keeps to the latency contract below has a latency of at most 96 cycles.

Table 5 gives the schedule of a codeword that does not wait. Edge a captures its input beat, and edge s = a + 4 is
its dispatch, at which its engine starts. P = 4 is the number of cycles from the input beat to the earliest dispatch.

.. list-table:: Table 5  Schedule of one codeword
   :header-rows: 1
   :widths: 22 78

   * - clk edge
     - step
   * - a
     - Input beat captured in the intake flops.
   * - a + 1
     - Buffer write.
   * - a + 2
     - Buffer read issued.
   * - a + 3
     - Read data captured, configuration sampled, start sent to the engine.
   * - s = a + 4
     - Engine start. Copy of the codeword, configuration and dispatch count, LRP finder loaded.
   * - s + 2 + 2j
     - LRP j found, for j = 0 to 4, two cycles per position.
   * - s + 3 + p
     - Test pattern p formed, for p = 0 to 31. It is checked at s + 4 + p.
   * - s + 5 to s + 36
     - Sorter insertions, one per pattern.
   * - s + 37 to s + 52
     - List write of entries 0 to 15.
   * - s + 53 to s + 68
     - List read of entries 0 to 15.
   * - s + 54 to s + 71
     - For each entry, read data captured, metric scaled and minimum registers loaded on three successive edges.
   * - s + 72
     - Differences.
   * - s + 73
     - Scale, saturation and sign, engine result register.
   * - s + 74 = a + 78
     - Merge and east-edge output flops, result on llr_out.

The latency contract is stated on dispatch times. The buffer read of codeword k is issued two cycles before its
dispatch d_k. A write always wins its bank, so the read waits one cycle whenever a buffer write to the same bank falls
in that cycle. The write of codeword m lands at a_m + 1 in bank m mod 2, where a_m is its input beat. d_k is the first
cycle at or after

.. code-block:: text

   max(a_k + 4, d_(k-1) + 1, d_(k-4) + 32)

whose read cycle d_k - 2 has no write to bank k mod 2. The input keeps to the latency contract when
d_k - (a_k + 4) <= 96 - 78 = 18 for every k. The latency of codeword k is then exactly 78 + d_k - (a_k + 4), and
outside the contract the same formula gives it. A stream of one codeword every 8 cycles never waits, because
d_(k-4) + 32 = a_k + 4 and its reads never meet a write to their own bank. Four codewords back to back every 32 cycles
also never wait.

A limit on the spacing of arrivals alone is not enough. With four codewords back to back every 21 cycles, codeword 4
waits 11 cycles and codeword 8 waits 23, because the waits add up while the engines need 32 cycles per group of four,
and codeword 8 also meets a write to its bank.

Outside the latency contract, codewords are still decoded without loss while the buffer has room. In a back-to-back
burst into an idle block, codeword k waits 28 x floor(k/4) cycles, so codeword 4 leaves after 106 cycles and the last
of 512 codewords after 3,634 cycles.

Table 6 gives the latency measured by the testbench on the RTL.

.. list-table:: Table 6  Measured latency
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - traffic
     - latency
   * - workload
     - 1,024 codewords at one every 8 cycles
     - 78 cycles for every codeword
   * - jitter
     - 600 codewords at random spacing, each moved later where needed to keep to the contract
     - worst 96 cycles, equal to the formula for every codeword
   * - burst
     - 396 codewords in bursts of up to 160 back to back, then a stream within the contract
     - worst 1,266 cycles, none later than the formula

6 Drop and sector rules
=======================

A codeword is dropped, which means it is not written and is counted in CW_DROP, in these cases:

* the buffer is full (a slot is free again only after its read data has been captured, and a codeword sampled at
  the edge that captures a slot's read data can take that slot),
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

Each codeword samples the clk-domain configuration at the edge that captures its buffer read data, one cycle before
its dispatch, and the values travel with it to its combiner. A change therefore applies from the next dispatched
codeword and never within one. A transfer that lands at the sampling edge of a codeword applies from the next one. Registers written in separate frames can land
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

Each clock domain has its own active-low reset pin. Table 7 gives what each reset does alone. No port accepts a
transfer while the logic behind it is in reset.

.. list-table:: Table 7  Each reset alone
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
       completes. Five rising edges of tck with tap_tms at 1 give the same state on the next falling edge.

When the resets are asserted together, each domain behaves as in Table 7 and the releases may come in any order. The
intake opens at the first configuration transfer that lands once clk logic is out of reset, as after rst_n alone.
While ring_clk logic is in reset, that can be the transfer of the defaults that its reset makes (Table 8).

The rst_n and ring_rst_n pins each drive a reset synchronizer of two flops with asynchronous reset, followed by two
plain flops without reset. Assertion and release therefore both reach the logic on a clock edge, and the logic flops
use synchronous reset only. A corrupted ring frame or LLR beat cannot come from a reset that falls between edges. The
internal reset is asserted 2 edges after the pin falls and released 4 edges after the pin rises. A synchronous-reset
flop acts on it at the following edge, so the logic is cleared at the 3rd rising edge after the pin falls, and the
5th rising edge after the pin rises is the first edge at which the logic samples its ports. Outputs such as
llr_out_valid and ring_out_valid are 0 from the 3rd edge. In silicon each count can be one edge longer when the first
flop of a synchronizer resolves late. With test_mode at 1 the pin replaces the output of the two flops with
asynchronous reset and still passes through the two plain flops, so the logic is cleared at the 3rd rising edge
after the pin falls and samples its ports from the 3rd after it rises.

Two free-running toggle handshakes cross between clk and ring_clk, and Table 8 gives how each behaves under a reset
of one side. In both, the ring side owns the request toggle, and the clk side's request synchronizer and acknowledge
flop have no reset. The acknowledge copies the synchronized request at every clk edge, in reset too, so a reset of
clk alone never stops a handshake.

.. list-table:: Table 8  Handshakes under a reset of one side
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - configuration transfer, ring_clk to clk
     - counter snapshot, clk to ring_clk
   * - request
     - Ring side. A new request starts when the synchronized acknowledge equals the request, and the transfer
       register is loaded with the three ring registers at the same edge.
     - Ring side. A new request starts when the synchronized acknowledge equals the request, and the snapshot is
       loaded from the clk side's copy at the same edge.
   * - flops without reset
     - Request synchronizer and acknowledge on the clk side, acknowledge synchronizer on the ring side.
     - Request synchronizer, acknowledge and the 128-bit copy on the clk side, acknowledge synchronizer on the ring
       side.
   * - data stable when sampled
     - The clk side takes the transfer register at the edge where it sees the new request, at least two clk edges
       after the register was loaded. The register changes again only after that acknowledge has crossed back.
     - The clk side copies the counters at the edge where it sees the new request and changes the copy only on the
       next request. The ring side takes the copy at least two ring_clk edges after it was made, at the edge that
       sends that next request.
   * - ring_rst_n alone
     - Request 0 and transfer register at the defaults. The clk side has taken any earlier request within four clk
       cycles, less than one ring_clk period, so no sample is in progress when the register changes. The first
       transfer after the reset delivers the ring registers.
     - Request 0, and the snapshot and HI holding registers 0. The first request after the reset takes no copy,
       because the clk side's copy can be from before the reset. A counter read sampled at the 5th to 8th ring_clk
       edge after ring_rst_n rises returns 0, and reads from the 9th edge return a snapshot.
   * - rst_n alone
     - The clk copy goes to the defaults and the intake closes. A request that arrives while the clk logic is in
       reset is acknowledged and its data is not taken. The first request seen at or after the 5th clk edge after
       rst_n rises loads the ring registers and opens the intake.
     - The handshake runs on. The counters go to 0, and the snapshots show them once a copy made after the reset
       has crossed.

The configuration request synchronizer keeps the ring side's state through rst_n, so the first transfer after rst_n
can land at the 5th clk edge after rst_n rises. A codeword sampled at that edge is accepted only when it carries
llr_in_sof and that transfer has landed, and it is dropped and counted otherwise. Which of the two happens depends on
the phase of the handshake, and the sector rule holds either way.

Every TAP flop has an asynchronous reset driven directly by trst_n, with no release synchronizer, so the controller
acts on the first rising edge of tck after trst_n rises. The instruction register and BIST_CTRL load on the falling
edge of tck, in the Update states and in Test-Logic-Reset, and the other TAP flops on the rising edge. trst_n is released while tck is stopped or low, at least
10 ns before the next rising edge of tck. The two tck-side synchronizers of BIST busy and done have no reset.

The minimum reset lengths are 8 clk cycles for rst_n, 8 ring_clk cycles for ring_rst_n and 10 ns for trst_n. Table 9
derives them by counting, in series, the edges needed while the pin is low, which is conservative.

.. list-table:: Table 9  Minimum reset lengths
   :header-rows: 1
   :widths: 16 64 20

   * - reset
     - what the pulse must cover
     - length
   * - rst_n
     - 3 edges for the assertion to reach the logic, 2 through the plain flops and 1 for a first flop that resolves
       late. 1 edge for the synchronous clear of every logic flop, including the pipeline valid bits, the buffer
       pointers and the BIST start detector. 1 edge for a buffer or list read issued before the clear to return,
       with every macro enable then low. 2 edges to refill the clk-side synchronizers of the configuration request,
       the snapshot request and the BIST start from their source domains, so that no acknowledge or start detector
       acts on a power-up value of those synchronizers when the reset ends. These 7 edges are rounded up to 8. The
       ring logic keeps its power-up values until ring_rst_n clears it. At power-up, and after scan test, rst_n is
       released only after ring_clk has given 4 rising edges with ring_rst_n low, so that the ring logic is
       cleared before the clk logic samples its ports.
     - 8 clk cycles
   * - ring_rst_n
     - 3 edges for the assertion to reach the logic, 2 through the plain flops and 1 for a first flop that resolves
       late. 1 edge for the synchronous clear of the registers, the ring output flops, both request toggles, the
       transfer register, the snapshot and the HI holding registers. 2 edges to refill the ring-side synchronizers
       of the two acknowledges, so that both handshakes are at request = acknowledge = 0 when the reset ends. These
       6 edges are rounded up to 8, which leaves 2 edges of margin.
     - 8 ring_clk cycles
   * - trst_n
     - The asynchronous reset of the TAP flops needs no tck edge. 10 ns covers the insertion delay of the trst_n net
       to every TAP flop and the cells' minimum reset pulse width, both well under 1 ns. The tck-side synchronizers
       of busy and done have no reset and refill in 2 tck edges, fewer than any instruction load takes before
       BIST_STATUS can be captured.
     - 10 ns

9 Clocking and crossings
========================

The three clocks in Table 10 are asynchronous to each other. No clock is divided inside the block.

.. list-table:: Table 10  Clocks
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
edge and the output flops at the east edge, some 130 um apart, within 30 ps of the mean arrival of the port registers.

Table 11 lists the crossings. Each has a synchronizer wrapper (sync_2ff, two plain flops without reset) and a bounded
delay. Every data path between the asynchronous clocks is held to a maximum delay of 943 ps.

.. list-table:: Table 11  Crossings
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
     - Start level synchronized. The mask is held in BIST_CTRL, which loads it only while start is 0, and is
       copied into clk when the synchronized start fires.
   * - clk
     - tck
     - BIST busy, done, fail mask
     - Busy and done synchronized. The fail mask is held stable while done is 1 and reads 0 unless the
       synchronized done is 1.
   * - pins
     - clk, ring_clk
     - rst_n, ring_rst_n
     - Asynchronous assertion into two flops with asynchronous reset, synchronized release, then two plain flops.
       Assertion and release reach the logic on clock edges.
   * - pin
     - tck
     - trst_n
     - Asynchronous reset of every TAP flop except the busy and done synchronizers, direct from the pin.

10 Modes
========

The block is closed in the four modes of Table 12. In shift the tester drives clk and ring_clk with one waveform, so the
chain hops between them are timed.

.. list-table:: Table 12  Modes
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
synchronizer. Each chain reaches its scan_out port through an AND with test_mode, so the port is 0 in functional use,
where the last flop of a chain holds no reset value. scan_en opens every clock gate. The tck flops, those of the TAP and of the busy and done synchronizers,
are not scanned, because they belong to the test access controller, and the TAP is tested by its own IEEE 1149.1
sequences.

BIST runs March C- at clk, from one sequencer in the south strip. The elements are up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0) and up(r0) over addresses 0 to 255, with data all zeros or all ones. That is 10 operations a
word, or 2,560 cycles for the 256 words. A collar beside each macro registers the sequencer's address, data and chip
enable, muxes them onto the macro when bist_sel is 1, and compares the read data in 16-bit groups into a sticky fail
bit that is cleared at the start. A read reaches the fail bit four cycles after the sequencer issues it, and no BIST
path crosses the die in one cycle.

Each buffer bank has its own BIST chip enable, but the two list banks of an engine share one. Both list banks of
engine e are therefore exercised when either mask bit 2 + 2e or 3 + 2e is set. The fail bits are reported for the
masked macros only, so an unmasked macro always reports 0.

The start bit of BIST_CTRL is sent to clk as a level through a two-flop synchronizer. The clk side is armed once it
has seen the level at 0 since its own reset or since the last start, and a start fires when the level is 1, the
detector is armed and BIST is idle. A start held at 1 across rst_n therefore never starts BIST again, while
Test-Logic-Reset clears it, so the next write of start = 1 fires. The mask is not synchronized. It is sampled at the
clk edge at which the start fires, which can be at the end of a run in progress, so it must not change while start
is 1. From release 1.1 an Update-DR of BIST_CTRL loads the mask only while start, as held before that update, is 0,
and it writes start in every case. A write that sets start from 0 to 1 may therefore set the mask in the same
update, because the start reaches clk through two synchronizer flops after the mask has settled. A write made while
start is 1 changes start alone, whether it keeps start at 1 or clears it, and its mask bits are ignored. Release 1.0
loads the mask at every Update-DR and leaves it to the test program not to rewrite the mask while start is 1.
Test-Logic-Reset and trst_n clear start and mask together in both releases.

A start closes the intake and waits until the buffer is empty and dispatch, every engine and llr_out are idle. This
drain takes no time in an idle block and up to 4,096 + L_pipe cycles with a full buffer. The March then takes 2,560
cycles plus a few cycles of drain check, flush and finish, about 2.4 us at 943 ps. At the end the buffer pointers and
the dispatch order restart, so the next accepted codeword is k = 0 and goes to engine 0. The engines keep their
dispatch counts. The intake reopens, in drop-until-sof state if anything was dropped. A start that fires while a run
is in progress cannot occur, because the detector fires only when BIST is idle. When start goes to 0 and back to 1
during a run, one new run starts when the current one ends, with the mask held at that moment. The queued run
starts at the edge after done rises, so a codeword sampled at the edge where done rises is accepted and decoded
before the queued run takes the macros. From release 1.1 that
is the mask of the write that set start from 0 to 1. When start stays at 1, nothing more happens. The start, mask and
status bits are specified in the Mildura-LDEC interface, section 4.

12 Floorplan
============

The die is 1.6 times taller than it is wide, so the four engines lie as bands across the west-to-east flow. The
outline comes from the first synthesis and floorplan of the flow (flow/synth.tcl and flow/floorplan.tcl) at 53%
utilization. The die is 131.220 x 209.952 um (27,550 um2) and the core 126.900 x 205.470 um (26,074 um2), 2.16 um
inside each die edge at the west, east and south. The outline is frozen with the RTL: flow/common.tcl fixes the core
width at 126.9 um, and utilization at the floorplan is 53.00%. LLR inputs are on the west
edge, LLR outputs on the east edge, and the ring, TAP, scan, clock and reset pins on the south edge, with clk at its
middle. Pins are placed in bit order along each edge.

From west to east the die holds these units:

1. The intake strip, with the 122 capture flops each within a few microns of its pin.
2. The two 256x128 banks stacked north and south, mirrored about the y axis (MY) so that their pins, which the LEF
   puts on the left edge in M4, face east. The capture-flop outputs cross the banks on M6.
3. The dispatch channel, with buffer control, the write and read registers, and dispatch.
4. Four engine bands, one per engine, each a west-to-east pipeline of LRP finder, candidate generator,
   checker and sorter, then its two 256x34 banks with the combiner between them. List bank 0 is mirrored (MY) and
   list bank 1 is not (R0), so both pin edges face the combiner.
5. The output column at the east edge, with the merge and the 147 output flops.

A south strip holds the ring node, the TAP, the BIST sequencer and the reset synchronizers beside their pins. Every
macro pin edge has a channel of at least 10 um in front of it, with room for the hold buffers that the SRAM inputs
need (about 50 ps at every corner, some 3,000 buffers). Each macro's south edge lies one M4 track (48 nm) above a row
boundary, so that the followpin rail on that boundary clears the macro's obstruction. Rows are cut at the macros'
edges, and halos keep cells out of the pin channels only.

The power grid uses M1 and M2 rails, M5 to M7 straps, which also cross the macros' M4 supply pins, and M8 and M9
straps for power only. Signals use M1 to M7. The M8 and M9 straps are 2 um wide every 8 um per rail, the two rails
4 um apart, placed from the bump array below.

The bumps of both rails are 16 um pads on one array of 48 um pitch, the required bump pitch, so no two bumps lie
closer than 48 um centre to centre. The array is placed by this rule in each axis of a die dimension D:

* The number of sites is n = floor((D - 16) / 48) + 1, the most that hold a whole 16 um pad.
* The first site is at (D - 48 (n - 1)) / 2, so the sites are centred and every pad centre lies at least 8 um
  inside the die edge, which keeps the whole pad on the die.
* VDD takes the sites whose column and row, counted from the south-west, add up to an even number, and VSS the
  others, so the two rails alternate along every row and column of the array.

For the 131.220 x 209.952 um die, x has n = 3 sites from x = 17.61 um and y has n = 5 sites from y = 8.976 um, 15 in
all. Table 13 gives the resulting pads and the distance from each die corner to the nearest pad of each rail. The
array is symmetric about the middle of the die in x and in y, so all four corners are alike.
flow/check_targets.py fails when any two sites lie closer than 48 um.

.. list-table:: Table 13  Bumps on the 131.220 x 209.952 um die
   :header-rows: 1
   :widths: 10 52 8 30

   * - rail
     - sites, x and y (um)
     - pads
     - distance from each corner to the nearest pad
   * - VDD
     - (17.61, 8.976), (113.61, 8.976), (65.61, 56.976), (17.61, 104.976), (113.61, 104.976), (65.61, 152.976),
       (17.61, 200.976), (113.61, 200.976)
     - 8
     - 19.8 um
   * - VSS
     - (65.61, 8.976), (17.61, 56.976), (113.61, 56.976), (65.61, 104.976), (17.61, 152.976), (113.61, 152.976),
       (65.61, 200.976)
     - 7
     - 59.6 um

Each bump feeds the M9 straps beneath it. M9 runs north to south with straps of each rail every 8 um, a VDD strap
2 um west and a VSS strap 2 um east of every site column. Since 48 um is six pitches, every pad of either rail covers
two whole straps of its own rail, 2 um and 6 um either side of its centre. M8 runs west to east with the same
pitch, VDD 2 um south and VSS 2 um north of every site row. A pad that reaches a single strap drops about twice as
much; flow/bumps.py stops when a pad covers fewer than two.

13 Budgets
==========

Table 14 gives the timing budget. Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF, with 5% OCV in
every case.

.. list-table:: Table 14  Timing budget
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

Table 15 gives the size and area from the first synthesis and floorplan of the flow at ENGINES = 4. The earlier
estimate of about 50,000 cells holds. ENGINES = 4 is the only value in the accepted range that
gives 10 macros and the required throughput, so the synthesis corrects the estimate and not the engine count.

.. list-table:: Table 15  Size and area
   :header-rows: 1
   :widths: 45 55

   * - item
     - first synthesis and floorplan
   * - cells
     - 49,308, of which 11,499 are flops that become scan flops and 72 flops with asynchronous reset; one
       engine alone gives 11,635
   * - standard-cell area
     - 7,831 um2 before the scan flops
   * - macro area
     - 5,809 um2 (2 x 16.72 x 84 and 8 x 8.93 x 42)
   * - core at 53% utilization
     - 126.900 x 205.470 um, 26,074 um2
   * - die
     - 131.220 x 209.952 um, 27,550 um2, ratio 1.6
   * - cell threshold voltage
     - SLVT at most 35% of cells, LVT free

Sustained decode power is the power of the testbench workload at full rate, with 1.5 mW added for each 256x34 and
3 mW for each 256x128 macro. The macros thus add 18 mW. The static IR drop must stay within 3% per rail at 1.25 times
that power. Static drop is linear in current, so this is 2.4% at the workload's own power, the figure held at the
typical corner. The macros alone give about 0.75 W/mm2 over the die at 1.25 times, and the clock pins of some
11,800 scan flops take about 12 mW, so the drop is estimated at the first placed run before the M8 and M9 straps are sized. The
power and IR figures rest on the abstract SRAM models and are estimates.

Synthesis maps the logic to LVT and SLVT cells and the flops, clock gates, taps and ties to RVT. From release 1.2 a
leakage recovery step on the routed database moves each standard cell to the highest threshold voltage of its
footprint (SLVT, then LVT, then RVT) for which every path through it keeps at least 40 ps of setup slack at SS in each
of the four modes of section 10, and for which slew, capacitance and fanout stay within the Liberty and SDC limits.
The guard is the setup margin that the flow's hold repair keeps at global route, 10 ps above the 30 ps floor of the
release goals. Paths that start below the guard keep their cells, so the worst setup slack of the block stays that of
the database the step starts from. Hold must stay at least 10 ps at SS, TT and FF in every mode. Clock tree buffers
and clock gates keep their threshold voltage because skew and insertion delay are signed off as built. The
synchronizer flops keep theirs because a higher threshold voltage lengthens their resolution time. Lockup latches,
macros, taps, ties and filler are not swapped. Every pair of flavours that the step uses has the same size, pin shapes
and obstructions in the kit's LEF, so the step changes masters only and no cell or wire moves.

14 Verification
===============

The testbench drives the block from its ports only and compares every output codeword with the vectors of the
bit-exact model. It has the runs of Table 16, and the signoff command runs them on the RTL, on the synthesized
netlist and on the final netlist. The twelve runs of release 1.0 take about 4 s of simulation together. Release 1.1
adds the case bist_mask_hold, which runs after bist_fault in the same simulation (+test=bist_fault,bist_mask_hold),
so the number of runs stays twelve. Coverage (99.7% of lines and branches) and the mutant draw (28 of 30 and 18 of
20 caught, survivors 24, 27, 99 and 102) are the same on both releases.

.. list-table:: Table 16  Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - workload
     - 1,024 codewords in sectors of 16 at one per 8 cycles under configuration 0, output order, latency and the
       throughput figure
   * - jitter, burst
     - gaps and bursts at the intake within the input contract, and the latency bound
   * - overflow
     - a full buffer, drop-until-sof and the drop counters
   * - config
     - list sizes 1 and 16, and ring writes during and between configuration transfers
   * - empty
     - chosen cases and every empty list, under three configurations
   * - reset_alone, reset_together
     - each reset alone, with the release moved over the ring_clk cycles, and the resets together from random
       start states
   * - ring
     - the register map, read-only registers, frames for other nodes and counter snapshots
   * - tap
     - IDCODE, BYPASS, BIST_CTRL and BIST_STATUS scans, paused scans, Test-Logic-Reset by trst_n and by tap_tms, the
       falling-edge update of BIST_CTRL seen at the intake with tck stopped, and a start after Test-Logic-Reset
   * - bist
     - March C- on every macro, idle and during traffic, and the decoder after it
   * - bist_fault
     - the faulty memory models: every masked macro is flagged, and a stuck valid bit in one list bank of engine 3
       empties exactly the codewords whose list goes to that bank (7, 15, 23 and 31 after reset, 3 and 11 after
       BIST), which checks the alternation of the list banks
   * - bist_mask_hold
     - start cleared and set again during a run to queue another, then BIST_CTRL rewritten with start 1 and a
       different mask. The queued run must test the mask written with the 0-to-1 write of start, and its fail bits
       follow that mask. It runs after bist_fault with every macro faulty, so the fail mask of a run equals the mask
       that it tested, and the accepted and rejected masks differ in all ten bits (release 1.1)

A unit testbench of the TAP controller (make tap-unit) checks the instruction register and BIST_CTRL at both edges of
tck in the Update states and in Test-Logic-Reset, and reads back IDCODE from an instance with non-default parameters.
In release 1.1 it also checks that an Update-DR of BIST_CTRL loads the mask only while start is 0, and make
eco-tap-unit runs it on the RTL of the ECO. A script beside the model proves, by enumeration, the list property behind
mutant 27 below (python3 model/list_prefix.py, 83 s on four cores).

The signoff mutants check draws 30 mutants over all modules and 20 more in control logic. The testbench catches 28
of the 30 and 18 of the 20. Table 17 lists the four survivors with the reason that each changes no output.

.. list-table:: Table 17  Surviving mutants
   :header-rows: 1
   :widths: 6 34 60

   * - no.
     - mutated expression
     - reason
   * - 24
     - rtl/engine.sv line 83, bit 4 of g_engine[3].u_engine.start_countdown inverted at the register output
     - The countdown's one functional use is to load the second copy of the codeword's tags at count 16. With bit 4
       inverted the count still reaches 16 exactly 16 cycles and 0 exactly 32 cycles after every start. The load
       differs only during reset and on the first edge after it, and the next start's load replaces that copy before
       any list is written. Argued, not proved.
   * - 27
     - rtl/list_store.sv line 85, g_engine[1].u_engine.u_list_store.shadow[426] stuck at 0
     - The mutant clears metric bit 6 of list entries 13 to 15. The combiner takes each position's metrics from the
       first used entry with each bit value, and in every list that entry is at index 8 or lower, so LIST_SIZE 9 to
       16 give identical outputs. A list of more than nine entries needs all five LRPs in one parity class, and
       model/list_prefix.py checks every such list (1,251,012 lists over the 20,349 magnitude tuples and 42 metric
       orders per pattern set) with no difference. Proved by enumeration on the model.
   * - 99
     - rtl/list_store.sv line 112, bit 1 of the reset value of read_count inverted (2 in place of 0)
     - read_count is set to 0 on the edge that starts every list read. Between reads it reaches only the list banks'
       address pins while their chip enable is low, and an index register that the combiner reads only when
       read_slot is 1. Argued, not proved.
   * - 102
     - rtl/list_store.sv line 136, the reset value of read_issued stuck at 1
     - The mutant adds one read_slot pulse on the first edge after a reset. After a reset of two or more edges at the
       logic that pulse carries entry index 0, so it can only start a list that the next real list overwrites. Only
       a reset of exactly one edge landing on the edge that issues entry 15 gives an extra output beat. With
       test_mode at 0 the synchronizer stretches any rst_n pulse to two edges or more, and with test_mode at 1 this
       takes a pulse shorter than the 8 clk cycles of section 8. Argued, not proved.

Coverage of the twelve runs is 99.7% of lines and 99.7% of branches. The one branch not reached is the default state
of the BIST sequencer, which no input reaches.
