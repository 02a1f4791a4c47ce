=========================
Mildura-LDEC interface
=========================

1 Ports
=======

Mildura-LDEC takes LLRs from the detector on its west edge and returns results to the LDPC decoder on its east
edge. The register ring, the TAP, scan, clocks and resets reach it on its south edge. Table 1 lists the ports in the
order of the module header. Input and output delays are shares of the
port's own clock period. Every input is timed as driven by a BUFx2_ASAP7_75t_R cell and every output into a 10 fF
load.

.. list-table:: Table 1  Ports
   :header-rows: 1
   :widths: 14 6 6 9 9 20 36

   * - name
     - dir
     - width
     - clock
     - edge
     - timing budget
     - description
   * - clk
     - in
     - 1
     -
     - south, middle
     - 943 ps period, 10 ns in shift
     - Data path clock.
   * - rst_n
     - in
     - 1
     - clk
     - south
     - asynchronous, synchronized inside
     - clk-domain reset, active low, at least 8 clk cycles.
   * - ring_clk
     - in
     - 1
     -
     - south
     - 8 ns period, 10 ns in shift
     - Register ring clock.
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - south
     - asynchronous, synchronized inside
     - Ring-domain reset, active low, at least 8 ring_clk cycles.
   * - tck
     - in
     - 1
     -
     - south
     - 40 ns period
     - TAP clock.
   * - trst_n
     - in
     - 1
     - tck
     - south
     - released with tck low or stopped, at least 10 ns before a rising edge
     - TAP reset, active low, at least 10 ns, acting without a tck edge.
   * - llr_in_valid
     - in
     - 1
     - clk
     - west
     - input 613 ps (65%)
     - A codeword is on llr_in_data in this cycle. The input is never stalled.
   * - llr_in_sof
     - in
     - 1
     - clk
     - west
     - input 613 ps (65%)
     - The codeword is the first of a sector.
   * - llr_in_data
     - in
     - 120
     - clk
     - west
     - input 613 ps (65%)
     - LLR i at [5i+4:5i], two's complement, -16 to 15, positive favouring bit 0.
   * - llr_out_valid
     - out
     - 1
     - clk
     - east
     - output 425 ps (45%)
     - A result is on llr_out_data in this cycle. Registered.
   * - llr_out_sof
     - out
     - 1
     - clk
     - east
     - output 425 ps (45%)
     - The llr_in_sof of the codeword. Registered.
   * - llr_out_empty
     - out
     - 1
     - clk
     - east
     - output 425 ps (45%)
     - The codeword had no valid candidate and every result is 0. Registered.
   * - llr_out_data
     - out
     - 144
     - clk
     - east
     - output 425 ps (45%)
     - Result i at [6i+5:6i], two's complement, -31 to 31. Registered.
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - south
     - input 3.6 ns (45%)
     - A frame is on ring_in_data in this cycle.
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - south
     - input 3.6 ns (45%)
     - Ring frame.
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - south
     - output 3.6 ns (45%)
     - A frame is on ring_out_data in this cycle. Registered.
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - south
     - output 3.6 ns (45%)
     - Forwarded ring frame. Registered.
   * - tap_tms
     - in
     - 1
     - tck
     - south
     - input 18 ns (45%)
     - Test mode select, sampled on the rising edge of tck.
   * - tap_tdi
     - in
     - 1
     - tck
     - south
     - input 18 ns (45%)
     - Test data in, sampled on the rising edge of tck.
   * - tap_tdo
     - out
     - 1
     - tck
     - south
     - output 18 ns (45%) before the rising edge
     - Test data out. Changes on the falling edge of tck and is 0 when not shifting. It has no tri-state.
   * - scan_en
     - in
     - 1
     - clk
     - south
     - constant in each mode
     - Scan shift enable. Opens every clock gate. 0 in functional use.
   * - test_mode
     - in
     - 1
     - clk
     - south
     - constant in each mode
     - Bypasses the two flops with asynchronous reset of each reset synchronizer. 0 in functional use.
   * - scan_in
     - in
     - 16
     - clk
     - south
     - input 4.5 ns (45% of shift)
     - Scan chain inputs, fed by the chip's test-data decompressor.
   * - scan_out
     - out
     - 16
     - clk
     - south
     - output 4.5 ns (45% of shift)
     - Scan chain outputs. 0 in the RTL. Once the chains are stitched after placement, each is driven by the last
       flop of its chain through an AND with test_mode, so it is 0 while test_mode is 0.

tap_tdo is launched on the falling edge and sampled by the chip on the next rising edge. Its output delay of 18 ns
before that rising edge leaves 2 ns from the falling edge.

2 LLR streams
=============

Both LLR streams are valid-only. The block never stalls its input and the LDPC decoder never stalls the output. A
codeword is taken at each clk edge that samples llr_in_valid = 1 (its input beat), with llr_in_sof and llr_in_data
from the same edge. Each accepted codeword gives one output beat with llr_out_valid = 1, in input order and at most
one per cycle, unless rst_n is asserted before it leaves. The decode function, the throughput, the latency contract
and the drop rule are given in the Mildura-LDEC specification, sections 3 to 6. llr_out_data has no meaning while
llr_out_valid is 0.

3 Register ring
===============

The ring node passes every frame on through one register stage. Table 2 gives the frame format.

.. list-table:: Table 2  Ring frame
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [31]
     - write
     - 1 for a write, 0 for a read
   * - [30:24]
     - node id
     - The node addressed. This node's id is NODE_ID = 5.
   * - [23:16]
     - address
     - Register address
   * - [15:0]
     - data
     - Write data, or read data on the way back

A frame sampled with ring_in_valid = 1 at ring_clk edge E is driven on ring_out_valid and ring_out_data from edge E,
after the clock-to-output delay, so it appears on ring_out one ring_clk cycle after it was presented on ring_in. A
read frame whose node id is 5 leaves with [15:0] replaced by the register's value, or by 0 for an
unmapped address. A write frame whose node id is 5 updates the register and leaves unchanged. A write to a read-only
or unmapped address changes nothing. Frames for other nodes leave unchanged. An edge that samples ring_in_valid = 0
drives ring_out_valid and ring_out_data to 0.

Table 3 is the register map. Unused data bits read as 0.

.. list-table:: Table 3  Register map
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - LLR_SCALE
     - RW
     - 8
     - [3:0] scale s in eighths (8 is 1.0). data[15:4] is ignored.
   * - 0x01
     - LLR_SAT
     - RW
     - 31
     - [4:0] saturation t. data[15:5] is ignored.
   * - 0x02
     - LIST_SIZE
     - RW
     - 16
     - [4:0] list size L. With v = data[4:0], the stored value is 1 when v is 0, 16 when v is above 16, and v
       otherwise. data[15:5] is ignored.
   * - 0x10
     - CW_IN_LO
     - RO
     - 0
     - [15:0] of the count of codewords accepted into the buffer
   * - 0x11
     - CW_IN_HI
     - RO
     - 0
     - [31:16] of CW_IN, from the holding register
   * - 0x12
     - CW_OUT_LO
     - RO
     - 0
     - [15:0] of the count of output beats (llr_out_valid = 1)
   * - 0x13
     - CW_OUT_HI
     - RO
     - 0
     - [31:16] of CW_OUT, from the holding register
   * - 0x14
     - CW_DROP_LO
     - RO
     - 0
     - [15:0] of the count of codewords with llr_in_valid = 1 that were not accepted while the clk logic was out of
       reset
   * - 0x15
     - CW_DROP_HI
     - RO
     - 0
     - [31:16] of CW_DROP, from the holding register
   * - 0x16
     - CW_EMPTY_LO
     - RO
     - 0
     - [15:0] of the count of output beats with llr_out_empty = 1
   * - 0x17
     - CW_EMPTY_HI
     - RO
     - 0
     - [31:16] of CW_EMPTY, from the holding register

The four counters are 32 bits wide in the clk domain, wrap, and are cleared by rst_n only. CW_IN and CW_DROP count an
input beat at the 2nd clk edge after the edge that samples it, and CW_OUT and CW_EMPTY count an output beat at the
edge after it. A free-running toggle
handshake copies all four, taken in one clk cycle, into a snapshot in the ring domain continually. A read returns a
snapshot taken no more than 8 ring_clk cycles before the read frame arrives. The exception is the start of the ring
domain after ring_rst_n, when the snapshot is 0 until the first copy after the reset lands (Table 10). Reading a _LO address returns bits
[15:0] of the latest snapshot and loads that snapshot's bits [31:16] into the counter's HI holding register. Reading
the _HI address returns the holding register, which is 0 after ring_rst_n. A LO read followed by a HI read of the same
counter thus gives one consistent 32-bit value.

The configuration registers reach the clk domain by the transfer described in the Mildura-LDEC specification,
section 7. A write is in use within 8 ring_clk cycles and 4 clk cycles and applies from the next dispatched codeword.

4 TAP
=====

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It is a block-level TAP, so it has no
boundary register and no SAMPLE, PRELOAD or EXTEST. Table 4 lists the instructions.

.. list-table:: Table 4  Instructions
   :header-rows: 1
   :widths: 12 18 12 58

   * - code
     - instruction
     - length
     - data register
   * - 4'b0001
     - IDCODE
     - 32
     - Device identification. Selected in Test-Logic-Reset.
   * - 4'b0010
     - BIST_CTRL
     - 11
     - BIST start and macro mask, read and write
   * - 4'b0011
     - BIST_STATUS
     - 12
     - BIST busy, done and fail mask, read only
   * - 4'b1111
     - BYPASS
     - 1
     - One flop that captures 0. Every other code also selects BYPASS.

The instruction register captures 4'b0001 in Capture-IR. Every register shifts with its least significant bit
nearest tap_tdo, so bit 0 leaves first and the bit shifted in first lands in bit 0. tap_tms and tap_tdi are sampled
on the rising edge of tck. tap_tdo changes on the falling edge and carries the shift stage in Shift-IR and Shift-DR,
and is 0 in every other state.

Update-IR and Update-DR load the instruction register and BIST_CTRL on the falling edge of tck in the Update state,
as IEEE 1149.1 requires. Test-Logic-Reset, whether reached by trst_n or by five rising edges of tck with tap_tms at
1, selects IDCODE and clears BIST_CTRL. trst_n acts at once, and the path through tap_tms acts on the falling edge of
tck in Test-Logic-Reset. A start bit cleared this way counts as seen low, so the next write of start = 1 begins a run.

The IDCODE value is set by three parameters of the top, so the chip can give its own JEP106 code without a change
to the RTL. Table 5 gives the fields and their defaults, which make 32'h14C4_4001.

.. list-table:: Table 5  IDCODE
   :header-rows: 1
   :widths: 15 25 20 40

   * - bits
     - field
     - value
     - note
   * - [31:28]
     - version
     - 4'h1
     - parameter IDCODE_VERSION
   * - [27:12]
     - part number
     - 16'h4C44
     - parameter IDCODE_PART
   * - [11:1]
     - manufacturer
     - 11'h000
     - parameter IDCODE_MANUFACTURER, the JEP106 bank and code
   * - [0]
     - marker
     - 1
     - fixed, as IEEE 1149.1 requires

Table 6 gives BIST_CTRL. Capture-DR loads its current value. Update-DR writes the shifted start bit, and writes
the shifted mask only when start was 0 before the update. Both fields are reset in Test-Logic-Reset.

.. list-table:: Table 6  BIST_CTRL
   :header-rows: 1
   :widths: 12 18 10 60

   * - bits
     - field
     - reset
     - meaning
   * - [0]
     - start
     - 0
     - A level. A run starts when the clk side sees it at 1 after having seen it at 0.
   * - [10:1]
     - mask
     - 0
     - Bit 1 + m set tests macro m. Held while start is 1 and sampled in clk when a run starts. The two list banks
       of an engine share one BIST chip enable, so both are exercised when either of their bits is set.

Table 7 gives BIST_STATUS. Capture-DR loads it and Update-DR does nothing.

.. list-table:: Table 7  BIST_STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - busy
     - 1 from a start until the end of the run, drain included
   * - [1]
     - done
     - 1 from the end of a run until the next start or rst_n
   * - [11:2]
     - fail
     - Bit 2 + m is 1 when macro m is masked and any of its reads mismatched. Stable while done is 1, and read as 0
       unless done is 1.

Table 8 numbers the macros for the mask and the fail bits.

.. list-table:: Table 8  Macro numbers
   :header-rows: 1
   :widths: 20 80

   * - macro m
     - instance
   * - 0
     - codeword buffer bank 0 (256x128)
   * - 1
     - codeword buffer bank 1 (256x128)
   * - 2 + 2e
     - engine e list bank 0 (256x34), e = 0 to 3
   * - 3 + 2e
     - engine e list bank 1 (256x34), e = 0 to 3

start crosses to clk through a two-flop synchronizer. The clk side is armed once it has seen the synchronized level at
0 since its own reset or since the last start. A start fires when the level is 1, the detector is armed and BIST is
idle. A start held at 1 across rst_n or trst_n therefore never starts BIST again. The mask is not synchronized. It is
sampled at the clk edge at which the start fires, which for a start queued during a run is the end of that run. From
release 1.1 BIST_CTRL therefore holds the mask in hardware while start is 1, as Table 6 gives. A write that sets start
from 0 to 1 may set the mask with it, because start reaches clk through the synchronizer after the mask has settled. A
write made while start is 1 changes start alone, whether it keeps start at 1 or clears it, so a new mask is loaded
only by a later write made while start is 0. A run closes the intake, waits until the buffer is empty and dispatch,
every engine and llr_out are idle, then runs March C- on the macros of the mask in parallel. At the end the buffer
pointers and the dispatch order restart and the intake reopens. The March and its duration are given in the
Mildura-LDEC specification, section 11. busy and done reach tck through two-flop synchronizers.

5 Reset behaviour at the ports
==============================

Table 9 gives each port's behaviour while the logic behind it is in reset and when that reset ends. With test_mode
at 0, the logic of clk and ring_clk is cleared at the 3rd rising edge after the pin falls, and the 5th rising edge after the pin rises
is the first edge at which it samples its ports.

.. list-table:: Table 9  Ports in reset
   :header-rows: 1
   :widths: 22 14 64

   * - ports
     - reset
     - behaviour
   * - llr_in_*
     - rst_n
     - Ignored and not counted in reset. From the 5th rising edge after rst_n rises, codewords are dropped and
       counted in CW_DROP until the first configuration transfer lands and a codeword with llr_in_sof = 1 arrives.
   * - llr_out_valid, llr_out_sof, llr_out_empty
     - rst_n
     - 0 from the 3rd rising edge after rst_n falls. Codewords in flight are lost and not counted.
   * - llr_out_data
     - rst_n
     - No meaning while llr_out_valid is 0.
   * - ring_in_*
     - ring_rst_n
     - Ignored in reset.
   * - ring_out_valid, ring_out_data
     - ring_rst_n
     - 0 from the 3rd rising edge after ring_rst_n falls.
   * - tap_tms, tap_tdi
     - trst_n
     - Ignored while trst_n is 0. The controller is held in Test-Logic-Reset with IDCODE selected and BIST_CTRL 0.
   * - tap_tdo
     - trst_n
     - 0 while trst_n is 0.
   * - scan_in, scan_out, scan_en, test_mode
     - none
     - Not reset. test_mode = 1 takes the two flops with asynchronous reset out of each reset synchronizer
       (Mildura-LDEC specification, section 8).

6 Requests that meet
====================

Table 10 gives the outcome wherever two requests can meet on one address or resource, or states that the order is
free.

.. list-table:: Table 10  Requests that meet
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Buffer write and dispatch read on one bank in one cycle
     - The write wins. The read waits one cycle, and the dispatch with it, as the latency contract states.
   * - Codeword arriving at a full buffer
     - Dropped and counted in CW_DROP, and the intake enters drop-until-sof state. A slot being read counts as
       full until its read data has been captured. A codeword sampled at the edge that captures a slot's read data
       can take that slot.
   * - Dispatch to an engine whose previous codeword is still in its list store
     - The engine accepts only 32 cycles after its previous dispatch. Its list bank toggle has flipped, so the new
       list is written to one bank while the old one is read from the other.
   * - Two engine results in one cycle
     - Cannot occur, because dispatches are at least one cycle apart and every engine has the same latency.
   * - Ring write during a configuration transfer
     - The transfer in flight carries the values copied when it started. The write goes with the next transfer and is
       in use within 8 ring_clk cycles and 4 clk cycles.
   * - Configuration transfer landing at the edge that captures a codeword's read data
     - The codeword takes the configuration held before that edge, and the transfer applies from the next one.
   * - Two configuration registers written in consecutive frames
     - They can land in separate transfers, so one codeword can be dispatched with one changed and the other not.
   * - Ring read of a counter at the edge where a snapshot lands
     - The read returns the snapshot held before that edge. Both snapshots meet the 8 ring_clk cycle bound.
   * - Counter increment in the clk cycle of a snapshot copy
     - The snapshot takes the value before that edge, and the increment appears in the next snapshot.
   * - LO read followed by HI read of one counter
     - The HI read returns bits [31:16] of the snapshot whose bits [15:0] the LO read returned, whatever snapshots
       landed in between. A HI read with no earlier LO read since ring_rst_n returns 0.
   * - Write to a read-only or unmapped address
     - Ignored. The frame leaves unchanged.
   * - BIST start against traffic
     - The intake closes when the start is seen in clk, and codewords from then on are dropped and counted.
       Codewords accepted before are decoded and output. BIST takes the macros only once the buffer is empty and the
       engines and output are idle. Afterwards the intake reopens, in drop-until-sof state if anything was dropped.
       A codeword sampled at the edge where busy rises, the 3rd clk edge after start rises, is dropped, and one
       sampled at the edge where done rises is accepted.
   * - BIST start while BIST runs
     - No effect on the run, because a start fires only when BIST is idle. If start went to 0 and back to 1 during
       the run, one new run starts when the current one ends, with the mask held then. The queued run starts at the
       edge after done rises, so a codeword sampled at the edge where done rises is accepted and decoded before the
       queued run takes the macros. If start stayed at 1, nothing more happens.
   * - BIST_CTRL mask rewritten while start is 1
     - From release 1.1 the write's mask bits are ignored and start is written. A start queued during a run
       therefore tests the mask written with its 0-to-1 write, and the fail bits follow that mask. Release 1.0 loads
       the mask at every Update-DR and leaves it to the test program not to rewrite it while start is 1.
   * - Capture of BIST_STATUS while busy or done changes
     - The order is free. The capture sees the old or the new value of each bit, and the fail mask is read while
       done is 1, when it is stable.
   * - rst_n alone
     - As in the Mildura-LDEC specification, Table 7. A running BIST is aborted with busy 0 and done 0. A start held at
       1 does not start BIST again.
   * - ring_rst_n alone
     - As in the Mildura-LDEC specification, Table 7. Codewords go on being decoded with the configuration in use
       until the defaults land.
   * - trst_n alone
     - As in the Mildura-LDEC specification, Table 7. start goes to 0, which arms the detector for the next start.
   * - Resets together, in any order of release
     - Each domain as alone. The intake opens at the first configuration transfer that lands once clk logic is out
       of reset, as after rst_n alone. While ring_clk logic is in reset, that can be the transfer of the defaults
       that its reset makes (Mildura-LDEC specification, Table 8). The intake then accepts from the next codeword
       with llr_in_sof = 1.
   * - Ring frame in the first cycle after ring_rst_n
     - A frame sampled at the 5th rising edge after ring_rst_n rises is handled normally. A read returns the
       register defaults. A counter read sampled at the 5th to 8th edge returns 0, and from the 9th edge a counter
       read returns a snapshot. Frames sampled earlier are ignored.
   * - Codeword in the first cycle after rst_n
     - The outcome is free between two. A codeword sampled at the 5th rising edge after rst_n rises is accepted when
       it carries llr_in_sof = 1 and the first configuration transfer has landed at that edge, which the transfer's
       request synchronizer allows because it has no reset. Otherwise it is dropped and counted in CW_DROP, and the
       intake accepts from the next codeword with llr_in_sof = 1 after the transfer lands. The sector rule holds in
       both cases.
   * - trst_n with tck stopped
     - The TAP resets without a tck edge, and IDCODE is selected. The controller acts on the first rising edge of tck
       after trst_n rises, given at least 10 ns after the release.
