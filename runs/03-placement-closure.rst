=========================================
03 Placement within 5% of the period
=========================================

With the case analysis released during repair (record 02), placed timing at SS in every mode was the same as func.
Three more placement runs of the same RTL and flow settings under refinement gave:

.. list-table:: Table 1  Placed func timing at SS
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - area (um2)
   * - first with released case analysis
     - -32.8
     - -615.0
     - -4.9
     - 14,123
   * - second
     - -15.5
     - -419.8
     - -4.9
     - 14,090
   * - committed flow (86f059d)
     - -14.1
     - -237.0
     - -4.9
     - 14,090

The committed run meets the target of -47 ps (5% of 943 ps). The worst ten paths all run from the list store's
write count to the shadow list entries of engine 0, through a decode with about 500 loads::

    g_engine[0].u_engine.u_list_store.write_count[3] -> g_engine[0].u_engine.u_list_store.shadow[143]  -14.1 ps

A one-hot or registered write select would remove them. Hold (-4.9 ps at the LLR capture flops with a 0 ps minimum
input delay) is left for hold repair after the clock tree.

The placed database holds 50,051 cells (2,834 buffers, 90 ties, 5,910 taps), 13.5% SLVT, 60.6% LVT and 25.8% RVT
cells, and 54.0% utilization (53.00% at the floorplan). ``make check-targets`` passed on it, and failed as it should
on a copy with engine 1's list bank 0 turned from MY to R0 (``FAIL macro_orientation``,
``FAIL pin_channel_intruders 1624``, exit 1). ``signoff run --early`` passed lock, placement, exceptions,
constrained and sdc in every mode (SIGNOFF PARTIAL).

.. image:: place.png
   :width: 300

The picture shows the two buffer banks at the west edge, the eight list banks in four engine bands with their pin
channels facing the combiner between them, and the cells around them.
