================================
Mildura-LDEC integration notes
================================

Mildura-LDEC is a soft-output list decoder that the chip takes as a flat hard macro in ASAP7, 131.220 x 209.952 um.
It receives LLRs from the detector on its west edge and returns extrinsic LLRs to the LDPC decoder on its east edge.
The register ring, the TAP, scan, clocks and resets reach it on its south edge, and its supplies come from bumps
placed over it. The ports, the register map and the TAP registers are specified in the Mildura-LDEC interface.

Measured figures below come from run 08 of the run log, the full sign-off of release 1.0 from a clean checkout
(flow at commit 83f1380). Figures that rest on the typical-only SRAM views are marked as estimates.

Release 1.1 (run 12, commit ec0cdf1) is the release 1.0 layout with the mask-hold ECO: 21 cells added and 10 removed
by the TAP, 92 nets rerouted, every other wire, cell and clock as in its 1.0 build. Its sign-off figures differ from
run 08's by at most 1.3 ps in slack, 1.0 ps in port-register spread and 0.2 ps in tck insertion (runs/12-release-1.1.rst,
Table 4); the views of the hand-off are built from the release 1.1 database, and Table 14's comparison was repeated on
it (within 0.02 ps on all 4,248 port checks).

Release 1.2 (run 15, commit bd38d1a) is the release 1.1 layout with a threshold swap for leakage: 36,695 standard
cells move to a higher threshold flavour of the same footprint, with no cell moved and no wire changed. Setup at SS
stays at least 40 ps wherever it was 40 ps or more, and the worst setup and hold slack of the block do not fall.
Clock insertion and skew are those of release 1.1, since no clock tree cell is swapped. The hand-off views are built
from the release 1.2 database, and the figures of this document that changed with the swap are given for it in run
15's record. Table 14's comparison was repeated on the release 1.2 database, where the abstracts lie
within 0.05 ps of the derated netlist on all 4,248 port checks.

Release 1.3 (run 17, commits b047ac6 and bba8211) is release 1.2's design laid out again from the floorplan with the
supply bumps of both rails on one 48 um array and the M8 and M9 straps laid from it (section 7). Placement, the clock
tree, routing, the ECO and the swap were all made again on that floorplan, so its figures are run 17's: the hand-off
views, Table 11 and the bumps of section 7 are those of release 1.3.

1 Clocks
========

Mildura-LDEC takes three clocks, with no phase or frequency relation between them. clk runs at 943 ps (1.06 GHz) and
is shared with the detector and the LDPC decoder on either side of the block. ring_clk runs at 8 ns (125 MHz) and is
the clock of the chip's register ring. tck runs at 40 ns (25 MHz) and is the test clock. No clock is divided inside
the block, so every port is timed on one of these three clocks at the boundary. The clk pin is at the middle of the
south edge.

In shift mode the tester drives clk and ring_clk with one 10 ns waveform, because the scan chains pass from one to
the other through a lockup latch. In every other mode the clocks are free-running and asynchronous.

The TAP samples tap_tms and tap_tdi on the rising edge of tck. It launches tap_tdo and loads the instruction register
and BIST_CTRL on the falling edge. tck is therefore timed with its falling edge at mid-period, 20 ns after the rising
edge, and the tap_tdo budget of section 2 rests on that duty cycle.

The port budgets of section 2 count from the clock edge at the block's port registers, which is the edge at the clock
pin delayed by the mean insertion delay of those registers. The chip balances its own clock to that arrival. The
detector's last stage, which drives llr_in_*, and the LDPC decoder's input registers, which take llr_out_*, should
see the clk edge at the time of the block's clk pin plus the mean insertion delay of Table 1. Any difference comes
out of the chip's share of the path. The block's clock tree holds its west-edge capture flops and east-edge output
flops, some 130 um apart, close to their mean arrival. Sign-off holds them within 47.2 ps (5% of the clk period) of
the mean at every corner, and the project's own target is 30 ps.

Table 1 gives the clock arrival for each clock and corner on the routed block of run 08, from clocks.txt of the
hand-off (section 9). A register's insertion is taken midway between its early and late arrival, with the SPEF of the
block and one corner loaded at a time. Port registers are those that capture from a timed input or launch to a timed
output, and the last column gives the farthest of them from the mean over all registers of the clock. The chip
balances its clock to the mean insertion of Table 1 at each corner.

.. list-table:: Table 1  Clock arrival at the registers (run 08)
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


The worst slew at a register clock pin in run 08 is 30.3 ps at TT, against a limit of 60 ps. The Liberty abstracts of
the hand-off carry the insertion delays in their port timing.

2 Port budgets
==============

The chip's share of each path is the input or output delay in Table 2, a share of the port's own clock period counted
from the clock edge at the block's port registers (section 1). The block meets setup and hold with these delays in
all four modes, at SS for setup and at SS and FF for hold (run 08).

.. list-table:: Table 2  Port budgets
   :header-rows: 1
   :widths: 28 14 10 48

   * - ports
     - clock
     - share
     - delay outside the block
   * - llr_in_valid, llr_in_sof, llr_in_data
     - clk
     - 65%
     - 613 ps before the input is sampled
   * - llr_out_valid, llr_out_sof, llr_out_empty, llr_out_data
     - clk
     - 45%
     - 425 ps after the output is launched
   * - ring_in_valid, ring_in_data
     - ring_clk
     - 45%
     - 3.6 ns
   * - ring_out_valid, ring_out_data
     - ring_clk
     - 45%
     - 3.6 ns
   * - tap_tms, tap_tdi
     - tck
     - 45%
     - 18 ns, sampled on the rising edge
   * - tap_tdo
     - tck
     - 45%
     - 18 ns before the next rising edge, launched on the falling edge, which leaves the block 2 ns
   * - scan_in
     - clk
     - 45%
     - 4.5 ns at the 10 ns shift period
   * - scan_out
     - clk
     - 45%
     - 4.5 ns at the 10 ns shift period
   * - rst_n, ring_rst_n, trst_n
     - none
     -
     - Asynchronous. The block bounds its own paths from these pins to 943 ps.
   * - scan_en, test_mode
     - none
     -
     - Constant in each mode (section 4).

Every input, the clocks included, is timed as driven by a BUFx2_ASAP7_75t_R cell, and every output into a 10 fF load.
The chip must drive each input at least as strongly and keep the load of each output, wire and pins together, within
10 fF. Otherwise it times the boundary with its own values against the Liberty abstracts. The minimum input and
output delays are 0, so the block meets hold when the chip's data changes no earlier than the clock edge at the port
registers.

The LLR input budget is large because the detector drives its last add-compare-select stage into llr_in_*
unregistered, which shortens its iteration loop. The chip must deliver llr_in_* at the west pins no later than 613 ps
after the clk edge, wire and clock skew between the two blocks included. The block then has about 300 ps to its
capture flops, with nothing but buffers on the way. In run 08 these paths have +38.0 ps of setup slack at SS
(llr_in_data[50] to its capture flop), within 0.5 ps of the block's worst path, so a late input has little room. llr_out_* leaves the east-edge
output flops with 425 ps left for the LDPC decoder's input path.

3 Resets
========

Each clock domain has its own active-low reset. Table 3 gives the minimum lengths, derived in the Mildura-LDEC
specification, section 8.

.. list-table:: Table 3  Reset lengths
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum low time
     - condition
   * - rst_n
     - 8 clk cycles
     - clk running; at power-up and after scan test, released after 4 rising edges of ring_clk with ring_rst_n low
   * - ring_rst_n
     - 8 ring_clk cycles
     - ring_clk running
   * - trst_n
     - 10 ns
     - needs no tck edge, and is released with tck low or stopped, at least 10 ns before the next rising edge

At power-up all three resets are held low while the clocks start, for at least the lengths of Table 3 once the clocks
run. At power-up, and after scan test, rst_n is released only after ring_clk has given 4 rising edges with ring_rst_n
low, so that the ring logic is cleared before the clk logic samples its ports. The releases may otherwise come in any
order. rst_n and ring_rst_n are synchronized inside the block and need no timing against their clocks. trst_n drives the TAP flops' asynchronous reset directly, so its release must keep the 10 ns
from the next rising tck edge, and tap_tms is held at 1 across the release so that the controller stays in
Test-Logic-Reset. Five rising edges of tck with tap_tms at 1 also put the TAP in Test-Logic-Reset, which selects
IDCODE and clears BIST_CTRL on the following falling edge, as trst_n does.

After rst_n and ring_rst_n are both released, the first configuration transfer lands within 13 ring_clk cycles and
9 clk cycles of the later release, about 113 ns. Until then codewords are dropped and counted, unless the reset of
the ring logic has already delivered the defaults and opened the intake. The intake accepts from the first codeword
with llr_in_sof = 1 after the intake opens. A sector start sampled at the first edge after rst_n is
accepted only when the transfer has already landed, which depends on the phase of the handshake. The detector should
therefore start its first sector after this time. Configuration written over the ring before the first sector is in
use for it when the write comes at least 8 ring_clk cycles and 4 clk cycles before that sector's first codeword.

After ring_rst_n the configuration registers return to their defaults, and the ring master writes them again. Each
reset may be asserted alone in mid-traffic, with the effect given in the Mildura-LDEC specification, Table 7. rst_n
alone loses the codewords in flight and the current sector, and the LDPC decoder sees the next output at the start of
a later sector. rst_n also aborts a BIST run. trst_n and Test-Logic-Reset do not, and a run in progress completes.

4 Scan
======

Table 4 gives the pin settings and clocks of each mode. In functional use the chip holds scan_en and test_mode at 0.
bist mode is entered through the TAP and has the functional pin settings.

.. list-table:: Table 4  Mode settings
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

The block has 16 scan chains from scan_in[15:0] to scan_out[15:0], of equal length within one flop. scan_in is fed by
the chip's run-length test-data decompressor, so the chains need equal length and the block holds no decompression
logic of its own. A Hybrid Test Compression Technique for Efficient Testing of Systems-on-a-Chip describes run-length
codes of the kind such a decompressor expands. Table 5 gives the chains of run 08. The stitch gives the longer length
to the lowest chain numbers.

.. list-table:: Table 5  Scan chains (run 08)
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - flops each
     - data at scan_out
   * - 0 to 6
     - 719
     - inverted from scan_in
   * - 7 to 15
     - 718
     - as at scan_in

The scan flops are SDFH cells, and the chains are stitched through their QN outputs, so each flop inverts the data it
passes on. The pattern generation therefore takes the polarity of every flop from the chain list (scan_chains.txt,
section 9). The chains are ordered by placement. One DLLx1 lockup latch (run 08) sits where a chain passes from clk
flops to ring_clk flops. It is clocked by clk and open while clk is low, so the ring_clk flop after it takes the data
half a cycle late and hold is met across the two clock trees. The reset synchronizer flops and the tck flops are not
scanned.

Each chain reaches its scan_out port through an AND gate with test_mode, so scan_out is 0 in functional use and
follows the chain when test_mode is 1. In the RTL scan_out is 0. scan_en opens every clock gate. With test_mode at 1
the pin of rst_n or ring_rst_n replaces the output of the two flops with asynchronous reset and still passes through
the two plain flops, so the logic is cleared at the 3rd rising edge after the pin falls and samples its ports from
the 3rd after it rises. The tester holds both pins static around each capture clock.

Shift runs at 100 MHz on clk and ring_clk together (10 ns), so one load of the 719-flop chains takes 719 shift
cycles, 7.19 us. Capture runs clk at 943 ps and ring_clk at 8 ns, with scan_en at 0. In run 08 the shift mode has
+661.3 ps of setup slack at SS, and the scan shift simulation of the final netlist passes through all 16 chains in
1,503 shift cycles at 10 ns.

5 BIST through the TAP
======================

BIST is started and read with ordinary IEEE 1149.1 scans through the block's TAP. The instruction register is 4 bits
wide, every register shifts least significant bit first, and tap_tdo leaves on the falling edge of tck. The
instruction register and BIST_CTRL load on the falling edge of tck in Update-IR and Update-DR, as IEEE 1149.1
requires. Table 6 gives the two scan sequences, each starting and ending in Run-Test/Idle. Bits are listed in the
order of the rising tck edges.

.. list-table:: Table 6  Scan sequences from Run-Test/Idle
   :header-rows: 1
   :widths: 18 34 36 12

   * - scan
     - tap_tms on successive rising edges
     - tap_tdi and tap_tdo
     - tck cycles
   * - instruction, 4 bits
     - 1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
     - tap_tdi carries code bits 0 to 3 on the four shift edges. tap_tdo gives 1, 0, 0, 0, the capture value 4'b0001.
     - 10
   * - data, N bits
     - 1, 0, 0, then N - 1 zeros and a 1 while shifting, then 1, 0
     - tap_tdi carries bits 0 to N - 1 of the new value. tap_tdo gives bits 0 to N - 1 of the captured value.
     - N + 5

Table 7 gives the procedure that runs BIST on every macro and reads the result. The tck cycles are those of an idle
block at 40 ns, where the status is polled with back-to-back scans.

.. list-table:: Table 7  BIST procedure
   :header-rows: 1
   :widths: 6 22 56 16

   * - step
     - action
     - sequence
     - tck cycles
   * - 1
     - reset
     - Pulse trst_n with tap_tms at 1, then one edge with tap_tms at 0 to Run-Test/Idle. Without trst_n, five edges
       with tap_tms at 1 and one with tap_tms at 0 do the same. Either way IDCODE is selected and BIST_CTRL is 0.
     - 1 after trst_n, or 6
   * - 2
     - select BIST_CTRL
     - Instruction scan of 4'b0010 (tap_tdi 0, 1, 0, 0).
     - 10
   * - 3
     - start and mask
     - Data scan of 11 bits of 11'h7FF, which sets start (bit 0) and all ten mask bits. start rises on the falling
       edge of tck in Update-DR.
     - 16
   * - 4
     - select BIST_STATUS
     - Instruction scan of 4'b0011 (tap_tdi 1, 1, 0, 0).
     - 10
   * - 5
     - poll
     - Data scan of 12 bits of zeros. tap_tdo gives busy, done and fail[0] to fail[9] in that order. Repeat until
       done is 1. An idle block shows busy = 1 at the first scan and done = 1 at the fourth.
     - 17 a scan, 68 for four
   * - 6
     - read the fail mask
     - Take fail[0] to fail[9] from the scan that shows done = 1. A passing run reads 12'h002, with busy 0, done 1
       and no fail bit. Bit 2 + m is macro m, numbered as in the Mildura-LDEC interface, Table 8.
     - 0
   * - 7
     - clear start
     - Instruction scan of 4'b0010, then a data scan of 11'h7FE, which takes start back to 0 with the mask unchanged.
     - 26

The whole procedure on an idle block, with the reset by tap_tms, takes 136 tck cycles, 5.44 us at 40 ns. The
instruction scan of step 4 takes longer than the start takes to reach clk and busy to return to tck, so the first
status scan already shows busy = 1.

start is a level, and the block starts a run only when it has seen start at 0 since its own rst_n or since the last
run began. A start left at 1 therefore never starts a second run, across rst_n too, and step 7 arms the next run.
Test-Logic-Reset, reached by trst_n or by five tck cycles with tap_tms at 1, clears the whole of BIST_CTRL, and that
also counts as start seen at 0. The mask is sampled in clk, without a synchronizer, at the edge where a run starts,
so it must not change while start is 1. From release 1.1 BIST_CTRL holds it in hardware. An Update-DR loads the mask
only when start was 0 before the update, so a write made while start is 1 changes start alone. Release 1.0 loads the
mask at every Update-DR, and there the test program must repeat the same mask bits in every write while start is 1.
The procedure holds for both releases, because step 3 sets the mask together with start and step 7 clears start
with the same mask bits. A run on fewer macros puts its mask in both steps. Once done is 1, Test-Logic-Reset may
replace step 7, because no run can start before start has been seen at 0.

Table 8 gives the time from the rise of start in BIST_CTRL to done. It was counted from the RTL of the BIST sequencer
and the collars. The ten macros, of 256 words each, are tested in parallel, so the time does not depend on the mask.

.. list-table:: Table 8  Duration of a BIST run
   :header-rows: 1
   :widths: 30 14 56

   * - phase
     - clk cycles
     - basis in the RTL
   * - start to busy
     - 3
     - Two synchronizer flops, then the start detector acts at the next edge. One more when the first flop
       resolves late.
   * - drain check, idle block
     - 2
     - The drained condition is registered once before the March takes the macros.
   * - March C-
     - 2,560
     - up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) are 10 operations a word, one a cycle, over
       256 words, with no idle cycle between elements.
   * - flush
     - 5
     - The last read reaches the sticky fail bits four cycles after it is issued, and the fail mask is loaded in the
       fifth.
   * - finish
     - 1
     - busy falls and done rises.
   * - busy to done
     - 2,568
     - 2.42 us at 943 ps (2,422 ns)
   * - start to done
     - 2,571
     - 2.42 us at 943 ps (2,424 ns)

done reaches tck through two synchronizer flops, so a capture at the third rising tck edge after done rises sees it.
A block carrying traffic first drains its buffer and engines, which adds up to 4,174 clk cycles (4,096 plus the
78-cycle pipeline latency, Mildura-LDEC specification, section 11). A run then takes at most about 6,750 clk cycles,
6.4 us, and the tenth back-to-back status scan sees done at the latest. A run closes the intake, so codewords sent
during it are dropped and counted.

6 IDCODE
========

The IDCODE register is built from three parameters of the top module, so the chip sets its own JEP106 manufacturer
code, part number and version without editing the RTL. Table 9 gives the fields. With the defaults the IDCODE reads
32'h14C4_4001. It is selected in Test-Logic-Reset, so a 32-bit data scan from Run-Test/Idle after a reset reads it
(37 tck cycles).

.. list-table:: Table 9  IDCODE fields
   :header-rows: 1
   :widths: 12 20 28 14 26

   * - bits
     - field
     - parameter
     - default
     - note
   * - [31:28]
     - version
     - IDCODE_VERSION [3:0]
     - 4'h1
     -
   * - [27:12]
     - part number
     - IDCODE_PART [15:0]
     - 16'h4C44
     -
   * - [11:1]
     - manufacturer
     - IDCODE_MANUFACTURER [10:0]
     - 11'h000
     - JEP106 code, with the number of continuation codes in [10:7] and the last code without its parity bit in
       [6:0]
   * - [0]
     - marker
     - none
     - 1
     - fixed, as IEEE 1149.1 requires

The parameters are constants of the synthesized netlist. The flow builds the block with the defaults, so the hand-off
views carry 32'h14C4_4001, and a chip that needs its own code overrides the three parameters at synthesis and builds
the block again to GDS.

7 Bumps and power grid
======================

The block's grid carries power from M1 up to M9, and its M9 straps are the supply pins that the bumps feed. Table 10
gives the supply shapes on each layer. Signals use M1 to M7, and run 08 routed them on M2 to M7.

.. list-table:: Table 10  Supply layers
   :header-rows: 1
   :widths: 12 48 40

   * - layer
     - supply shapes
     - signals
   * - M1, M2
     - rails along every cell row, 18 nm wide
     - cell pins on M1, routing on M2
   * - M3
     - none
     - routing
   * - M4
     - the macros' own supply pins
     - routing
   * - M5
     - straps 0.12 um wide, every 5.4 um per rail, which also cross the macros' M4 supply pins
     - routing
   * - M6
     - straps 0.288 um wide, every 5.4 um per rail
     - routing
   * - M7
     - straps 0.544 um wide, every 10.8 um per rail
     - routing
   * - M8
     - straps 2 um wide, every 8 um per rail, running west to east
     - none
   * - M9
     - straps 2 um wide, every 8 um per rail, running north to south
     - none

The chip routes nothing over the block on M1 to M9. Above M9, only the chip's supply bumps sit over the block.

The bumps of both rails are 16 um pads on one array of 48 um pitch, centred on the die, with 3 sites in x from
17.610 um and 5 sites in y from 8.976 um. VDD takes 8 pads and VSS 7, alternating along every row and column, at the
positions of the Mildura-LDEC specification, Table 13, which are fixed with the outline. The block must be placed in
the chip so that these sites lie on the chip's 48 um bump array. The M8 and M9 straps are aligned to the array, so
every pad covers two whole M9 straps of its own rail, 2 um and 6 um either side of its centre. The sign-off drop
analysis feeds each strap at three points under each pad, 48 points for VDD and 42 for VSS.

The block's static IR drop limit is 3% per rail at 1.25 times sustained decode power, which is 2.4% at the workload's
power. This limit covers the drop from the block's bumps to its cells only. The drop from the supply to the bumps is
the chip's share, and the two add, so the chip's budget for the supply must leave 3% to the block.

8 Power
=======

Power is measured by the sign-off command at TT on the activity of the testbench's sustained workload, one codeword
every 8 clk cycles at 943 ps, which is the full decode rate. Sustained decode power is that figure with 1.5 mW for
each 256x34 and 3 mW for each 256x128 macro added, 18 mW for the ten macros, and the IR drop limit of section 7
applies at 1.25 times it. The SRAM views are typical-only, so every figure in Table 11 is an estimate.

Leakage at TT is the sign-off figure. Leakage at SS, 100 C, comes from OpenSTA at the slow corner with the activity
that sign-off derives from the workload (the targets script). Each macro's view gives 128.9 uW of leakage at every
corner, so the macros' 1.289 mW is the same at SS and TT and is an estimate. Release 1.2 moves most standard cells to
RVT, which leaves the macros with most of the block's leakage.

.. list-table:: Table 11  Power and drop (run 17, release 1.3, estimates)
   :header-rows: 1
   :widths: 44 20 36

   * - figure
     - value
     - limit
   * - power on the workload, TT
     - 67.70 mW
     -
   * - of which the ten macros
     - 47.89 mW
     -
   * - leakage, TT
     - 1.3091 mW, of which 0.0201 mW standard cells
     -
   * - leakage, SS
     - 1.5314 mW, of which 0.2424 mW standard cells
     -
   * - static IR drop, VDD, 8 bumps as sources
     - 1.36%
     - 2.4%
   * - static IR drop, VSS, 7 bumps as sources
     - 1.42%
     - 2.4%

9 Hand-off views
================

``make handoff`` writes the views of Table 12 into build/handoff/ from the shipped database, build/vt/ from release 1.3.
Each view is read back once by the tool that consumes it, and the make target fails on any error or on any warning
about a missing object. MANIFEST.txt lists every file with its size and the result of its read-back.

.. list-table:: Table 12  Hand-off views in build/handoff/
   :header-rows: 1
   :widths: 34 46 20

   * - file
     - content and use
     - read back by
   * - mildura_ldec.gds
     - Layout of the routed block with the top cell mildura_ldec, for chip assembly. The SRAM macros are referenced
       by name and carry no layout of their own, so the chip merges their GDS.
     - KLayout, top cell and bounding box against the die
   * - mildura_ldec.lvs.v
     - Final netlist with the scan chains stitched and the VDD and VSS connections, for chip LVS.
     - OpenSTA, linked against the cell and macro Liberty
   * - mildura_ldec.v
     - Final netlist without supply connections, for simulation and equivalence. Filler and tap cells are left out
       of both netlists.
     - OpenSTA, linked
   * - mildura_ldec.lef
     - Abstract with the outline, every signal pin on its layer, VDD and VSS pins on the M9 straps under each bump
       pad, and obstructions over the whole die on M1 to M9, for chip floorplanning and routing.
     - OpenROAD, pins and bumps against the database
   * - mildura_ldec_SS.lib, mildura_ldec_TT.lib, mildura_ldec_FF.lib
     - Liberty abstracts with the functional port timing of the derated netlist, early and late, and the clock
       pins' insertion at each corner.
     - OpenSTA, pins against the netlist
   * - mildura_ldec.spef
     - Parasitics of the routed block. The kit has one set of extraction rules, so one extraction serves SS, TT
       and FF.
     - OpenSTA, every driver annotated
   * - mildura_ldec_func.sdc, mildura_ldec_shift.sdc, mildura_ldec_capture.sdc, mildura_ldec_bist.sdc
     - Constraints of each mode as the block was signed off, with every value written out and no file sourced.
       Port delays refer to the register whose arrival is the mean. In shift the case on scan_en stands on the pins
       of its buffer tree, so that the clock gates pass their clock edge in OpenSTA (Table 15).
     - OpenSTA, with the netlist and SPEF at SS and FF, func also at TT
   * - mildura_ldec.pins.txt
     - Every pin with its edge, layer, centre position and width, in order along each edge.
     - Python, against the LEF abstract
   * - scan_chains.txt
     - Each chain's length, first and last flop and the result of the scan shift simulation of the final netlist.
     - Python, against the chain list of the flow
   * - bist.txt
     - The BIST simulation of the final netlist through the TAP, per macro with no fault and with one faulty model.
     - Python
   * - clocks.txt, timing_slack.txt, abstract_compare.txt
     - Clock insertion and skew per corner (Table 1), the slack of each mode's SDC read back beside sign-off's, and
       the Liberty abstracts against the full netlist at every timed port (Table 14).
     - Python
   * - MANIFEST.txt
     - Every file with its size and read-back result.
     -

Each Liberty abstract starts from OpenSTA's write_timing_model, run at one corner a session on the functional
constraints without driving cells. It gives the pins, their capacitance and the clock pins' insertion. That model
carries no timing derate and keeps one clock-to-output arc per output, the late one, so its port timing is replaced
by figures measured on the netlist with SPEF (flow/handoff/timing_abstract_ports.tcl and timing_abstract_liberty.py).
The measuring session reads the functional constraints with every port delay at 0 on its own clock edge, with no clock
uncertainty, driving cell or load. Table 13 gives what each kind of arc holds.

.. list-table:: Table 13  Port timing of the Liberty abstracts
   :header-rows: 1
   :widths: 22 26 36 16

   * - arcs
     - pins
     - value
     - derates
   * - setup_rising, hold_rising
     - llr_in_*, ring_in_*, tap_tms, tap_tdi, scan_in
     - Worst over the pin's registers, for a rising and a falling input. Setup is the latest data less the earliest
       clock plus the setup time, and hold is the latest clock plus the hold time less the earliest data.
     - the block's own, included
   * - rising_edge, falling_edge
     - llr_out_*, ring_out_*, tap_tdo
     - Two arcs on each output: the longest clock-to-output and, marked sdf_cond "early", the shortest, each with
       its output transition at the seven loads of the table.
     - none, the chip applies its own
   * - setup_rising
     - rst_n, ring_rst_n, trst_n
     - As write_timing_model writes it from the 943 ps bound of section 2.
     - none
   * - min_clock_tree_path, max_clock_tree_path
     - clk, ring_clk, tck
     - Insertion as write_timing_model writes it.
     - none

A timer never derates a setup or hold check, but it derates the clock-to-output arcs as cell delays. The checks
therefore carry the block's own 5% (10% on the SRAMs), and the chip must set its early and late derates on cell
delays (set_timing_derate -early 0.95 and -late 1.05, as the block's own constraints do) and no -cell_check derate on
the block. With another derate the outputs follow the chip's value, and the inputs keep the block's 5%. OpenSTA
keeps two arcs between one pair of pins only where they differ in a condition, so the early arc carries an sdf_cond
and no when condition. A timer then takes the smaller arc for hold and the larger for setup. The generator fails if
the early arc exceeds the late one at any load. The output pins carry no capacitance of their own, because the
tables already hold the port's wire and pin from the SPEF, and a capacitance there would count twice (up to 0.8 ps
at 10 fF). The generator also fails when a figure and an arc of the model do not match one to one.

abstract_compare.txt times a wrapper around each corner's abstract against the netlist with SPEF, under the
functional constraints with their derates and without driving cells. Every port with a port delay is compared at a
rising and a falling edge, late (setup, or the longest clock-to-output) and early (hold, or the shortest), and
``make handoff`` fails when any of them differs by more than 2 ps in either direction. Each reference register's
arrival is added to the port delays as a plain number, late for -max and early for -min, so both views lack the
common-path credit that the block's own sign-off takes. The llr_in_* setup slack at SS therefore reads -9.98 ps,
against +37.53 ps in sign-off. scan_out is constant in functional use and is untimed in both views.

Table 14 gives the largest difference, abstract less netlist in slack, on the database of run 08 (4,248 port checks
over the three corners). The release 1.0 abstracts, written by write_timing_model alone, are given beside them, and
they fail the comparison.

.. list-table:: Table 14  Liberty abstracts against the derated netlist (run 08), largest difference in ps
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - corner
     - input setup
     - input hold
     - output max
     - output min
     - release 1.0 abstract, worst
   * - SS
     - +0.01
     - +0.00
     - -0.03
     - -0.02
     - +26.05 (ring_in setup)
   * - TT
     - +0.00
     - +0.00
     - -0.01
     - +0.01
     - +18.73 (ring_in setup)
   * - FF
     - -0.01
     - +0.00
     - +0.01
     - -0.01
     - +14.69 (ring_in setup)

On the release 1.0 abstracts the LLR ports read up to 23.8 ps optimistic at input hold, 23.3 ps at input setup and
22.8 ps at output hold. The ring ports read up to 26.1 ps optimistic and the TAP ports up to 15.1 ps. Output
setup was within 0.8 ps.

OpenSTA with the kit's clock gate model passes no rising edge through a gate whose test enable is constant 1. With
the case analysis on the scan_en port, as the shift mode's own constraints set it, the 4,096 register endpoints behind
the 256 clock gates are left untimed there. mildura_ldec_shift.sdc therefore sets that case on the pins of the
scan_en buffer tree instead (3,520 in run 08), on each buffer output whose tree reaches no gate and otherwise on the
scan flops' SE pins, and leaves the gates' test enable without a constant. The gates are open in shift all the same,
and the registers behind them take the same clock insertion as in func mode (364.75 ps at SS at the first gated
register). Table 15 gives the result on the database of run 08 beside sign-off, which times these registers itself.

.. list-table:: Table 15  Shift mode in OpenSTA with mildura_ldec_shift.sdc (run 08), slack in ps
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - corner
     - unconstrained endpoints, release 1.0 and now
     - setup, all and behind gates
     - setup, sign-off
     - hold, all and behind gates
     - hold, sign-off
   * - SS
     - 4,098 and 258
     - +661.26 and +4,656.61
     - +661.26
     - +48.51 and +58.95
     - +48.51
   * - FF
     - 4,098 and 258
     - +801.51 and +4,799.44
     - +801.50
     - +13.88 and +19.72
     - +13.88

No register is left without a clock. The 258 endpoints that stay unconstrained are the test-enable pins of the 256
gates, which now carry neither a constant nor a port delay, and the first stages of the two reset synchronizers,
which are bounded by set_max_delay and have no hold check, as in capture mode. timing_slack.txt counts both.
