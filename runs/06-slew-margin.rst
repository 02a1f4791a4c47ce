=========================================
06 Slew margin at global route
=========================================

Run 05 left 18 pins over the 0.32 ns slew limit at SS, worst 0.3287 ns. Extracted wires came out some 3% slower than
the global-route estimate that repair_design worked from, so flow/route.tcl now repairs with a 10% slew and load
margin after global route (``repair_design -slew_margin 10 -cap_margin 10``). The back end was rebuilt from the same
placed database and ran twice with identical figures.

``signoff run --only layout,timing`` on the new database: electrical now passes (its pending row is removed), and
so do placement, macros, grid, power, corners, parasitics, slack, clocks, sdc, constrained and exceptions. Routing
(9 VSS rail shorts) and ir (VSS 2.47%) stay open, unchanged.

.. list-table:: Table 1  Before and after
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - pins over the slew limit at SS
     - 18
     - 0
   * - setup slack, SS (ps)
     - +30.2
     - +39.8
   * - hold slack, FF (ps)
     - +7.4
     - +8.4
   * - router violations
     - 0
     - 0

The function, logic and deck checks (bench, gatesim, equiv, rtl, crossings, drc, lvs) and the own netlist scripts
were not run again on this database; their results in run 05 belong to the earlier routing.
