===============================================
05 Routing and the first sign-off of the layout
===============================================

Global routing on M1 to M7 (grid to M9) ended with no overflow and 447,092 um of wire. Detailed routing took
61 minutes on 6 threads and converged to no violation::

    [INFO DRT-0199]   Number of violations = 13606.
    [INFO DRT-0199]   Number of violations = 1521.
    [INFO DRT-0199]   Number of violations = 750.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Finishing added fill, extracted parasitics and streamed build/flow/final.gds with KLayout. The signoff command was
then run on build/flow/final.odb and final.gds (flow scripts as committed in cfac967, in two partial runs that together
cover every check). Its verdicts:

.. list-table:: Table 1  Sign-off checks on the first routed database
   :header-rows: 1

   * - group
     - passed
     - failed
   * - function
     - bench (17 of 17), coverage, mutants, gatesim (24 of 24)
     - none
   * - logic
     - size, equiv, rtl, structure, crossings
     - none
   * - timing
     - corners, parasitics, slack, clocks, constrained, exceptions
     - electrical (slew); sdc failed on the scan port budgets and passed after the configuration named them
   * - layout
     - placement, macros, grid, power
     - routing (9 shorts), ir (VSS 2.47% with the bumps as sources)
   * - decks
     - drc, lvs
     - none
   * - project
     - lock, goals, record (after the second run)
     - none

Slack is positive in every mode at every corner: setup +30.2 ps at SS and hold +7.4 ps at FF in func, capture and
bist, and setup +712.5 ps in shift. Clock skew is 50.7 ps, port skew 21.5 ps and clock slew 35.0 ps. Power on the
workload is 67.7 mW, 47.9 mW of it the ten macros; these rest on the typical-only SRAM views and are estimates. The
static IR drop read 0.97% in the first run, with the grid fed at its block pins. A second run with the bumps of
signoff/bumps.toml as sources (``--only timing,layout --record``) read 1.17% on VDD and 2.47% on VSS against
2.4%::

    fail drop/VSS: 2.4723 % (at most 2.4), 17.3 mV at g_engine[3].u_engine.u_list_store.u_list1.u_macro (116.569, 182.784)
    note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 24 points of power.sources

Each VSS pad lies over only one M9 strap of its rail, where each VDD pad lies over two, so VSS has a quarter of the
feed points. The M9 strap pitch must be set so that every pad of both rails covers two straps.

The failures, their causes and the fixes:

* routing, shorts: the M2 followpin rails of VSS run into the obstruction of the eight 256x34 macros at their
  edges, for example ``VSS to the obstruction of g_engine[0].u_engine.u_list_store.u_list0.u_macro on M2 at
  73.531 19.445 um``. The rails must stop at the macro edges in the grid script, which needs a new power grid,
  placement and route.
* electrical: 18 pins over the 0.32 ns slew limit at SS, worst 0.3287 ns on ``_51955_/A2``. An ECO of the routed
  database (repair_design and incremental routing) is the planned fix.
* sdc: the scan ports carried 45% budgets in the SDC that no [[timing.port]] entry named. The configuration now
  gives scan_* 45% of each mode's clk period, and sdc passed 44 of 44 items in the second run.
* record: runs/signoff.csv was missing. The second run wrote its twelve figures.
* ir: VSS at 2.47%, as above.

The own checks on the netlist of this database: scan shift passed on all 16 chains, BIST passed with no fault and
flagged exactly macro 1 with a fault in u_buffer.u_bank1, and the targets script passed 16 of 16 (utilization
53.00% at the floorplan, SLVT 12.1% of cells, clk skew 54.8 ps and insertion 412.2 ps at SS, latency 78 and 96
cycles). The four-state reset simulation passed on the RTL and failed on the netlist, because scan_out is unknown
after reset: every chain ends on a data flop with no reset.

.. image:: final.png
   :width: 300
