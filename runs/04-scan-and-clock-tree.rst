=========================================
04 Scan chains and clock tree
=========================================

Scan stitching (flow/scan_stitch.py, on the placed database of record 03) ordered the 11,495 clk and ring_clk scan
flops into 16 chains by placement: chains 0 to 6 hold 719 flops and chains 7 to 15 hold 718. Chain 0 passes once
from clk to ring_clk flops, with one DLLx1 lockup latch (scan_lockup_0). The four SDFH flops of the TAP's status
synchronizers stay off the chains, as do the 72 flops with asynchronous reset. The stitch left 1.44 um of wire a
flop::

    scan_stitch: 16594 um between neighbours, 1.44 um a flop, 4280 changes of clock net

The clock tree (flow/cts.tcl) uses clock wire parasitics for M5, hangs the SRAM clock pins on the register tree,
and balances the LLR port registers at both edges to the mean arrival. Figures at the end of the stage, with
estimated parasitics:

.. list-table:: Table 1  Clock tree
   :header-rows: 1

   * - clock
     - sinks
     - insertion SS (ps)
     - skew SS (ps)
     - port registers from the mean, SS (ps)
   * - clk
     - 11,236
     - 388.4
     - 74.0
     - 23.3 (300 registers)
   * - ring_clk
     - 264
     - 132.9
     - 10.9
     - 4.3 (112 registers)
   * - tck
     - 72
     - 115.0
     - 19.6
     - 16.5 (22 registers)

The SDC is read again after the tree, and setup and hold are repaired at SS and FF in every mode. After repair
every mode met timing with estimated parasitics::

    cts func       slow    setup     4.3 /       0.0  hold    35.1 /       0.0   fast    setup   176.6 /       0.0  hold    11.9 /       0.0
    cts shift      slow    setup   714.1 /       0.0  hold    36.3 /       0.0   fast    setup   816.0 /       0.0  hold    11.2 /       0.0

The own scan shift simulation (tests/netlist/scan_shift.py) shifted 783 bits through every chain of the netlist of
this stage with no mismatch.
