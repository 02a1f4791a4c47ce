=========================================
02 First placement in every mode
=========================================

The first placement of the full design (commit 8f52246, flow through ``make place``, scan flops and clock gates in)
met setup in func and failed badly in capture and bist::

    func     setup_wns_ps     89.8 setup_tns_ps        0.0 hold_wns_ps     -4.9
    capture  setup_wns_ps  -3615.6 setup_tns_ps -1856038.9 hold_wns_ps     -4.9
    bist     setup_wns_ps   -491.7 setup_tns_ps   -11541.5 hold_wns_ps     -4.9

The worst bist paths ended at the list macros' write data, 1,357 ps after the clock::

    g_engine[3].u_engine.u_list_store.u_list1.u_macro/wd_in[30] (fakeram7_256x34)  865.00 1356.70 -491.70 (VIOLATED)

Cause. Placement and repair ran with the func case analysis, which holds the BIST select and the test mode constant.
The BIST select net (370 loads across the die) and the test-mode reset bypass were therefore left unbuffered, and
their paths only appeared when the capture and bist SDCs were read for the report.

Fix. The case analysis is released before placement and repair, so every mode's paths are repaired, and the flow
sets a maximum fanout of 40 so that scan_en is buffered as a tree rather than a chain. The next run (record 03)
brought capture and bist to the func figure.

The first ``signoff run --early`` on this database failed the sdc check in shift, because the LLR port budgets were
written in picoseconds from the 943 ps period while the specification's budget is a share of each mode's own
period::

    fail input_delay/shift: llr_in_data[0], ... [0, 0.613] ns as written at SS (min at most 0, max at least 6.5)

The budgets are now computed from the clock period of each mode (65% and 45%). The run after the fix passed lock,
placement, exceptions, constrained and sdc.
