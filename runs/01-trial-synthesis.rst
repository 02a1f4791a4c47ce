=========================================
01 Trial synthesis and outline
=========================================

The first synthesis of the complete RTL at ENGINES = 4 (commit 8f52246, flow/synth.tcl, SS Liberty) gave 60,961
cells, of which 11,763 flip-flops, and 9,196 um2 of standard cells. The floorplan step sized a core of
132.840 x 214.920 um from it at 53% utilization.

Two changes followed before the outline was taken. The infrastructure RTL split the 32-bit status counters into
8-bit segments and replaced the buffer's occupancy counters by pointer compares, which took the deepest generic
paths from 31 and 26 levels to 11. The synthesis script was also changed to map with LVT and SLVT cells at a 720 ps
delay target and no adder map, with flip-flops, clock gates, taps and ties in RVT. With both changes the synthesis gave:

.. list-table:: Table 1  Synthesis before and after
   :header-rows: 1

   * - figure
     - first run
     - after the changes
   * - cells at ENGINES = 4
     - 60,961
     - 49,308
   * - flip-flops (plain, asynchronous reset)
     - 11,763 and 72
     - 11,499 and 72
   * - clock gates (ICGx1)
     - 256
     - 256
   * - standard-cell area (um2)
     - 9,196
     - 7,831
   * - cells of one engine (make synth-engine)
     - not run
     - 11,635
   * - die at 53% (um)
     - 137.160 x 219.456
     - 131.220 x 209.952

The specification's estimate of about 50,000 cells holds. The engines hold about 46,500 of the cells. The die of
the second column (27,550 um2, core 126.900 x 205.470 um, ratio 1.6000) is the outline used from run 02 on.
Area figures rest on the typical-only fakeram views for the macros (5,809 um2), which are exact in size.
