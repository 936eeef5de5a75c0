================================================
slice-final-1: the slice from placement to GDS
================================================

This run took the placed slice of slice-place-2 through the clock tree,
global and detailed routing, fill, extraction and the GDS merge, and wrote
the slice's timing views from the routed database, one corner a session.
The first pass failed two sign-off items, which the flow now handles: setup
missed by 1.0 ps on ``u_expand.vector_final`` and the four ``scan_out`` ports
met lockup latches with no buffer. The second pass gave the figures below.

The stage lines of the second pass::

    STAGE mgt_slice cts slow setup WNS 4.0 TNS 0.0 hold WNS 12.0 TNS 0.0 ps
    STAGE mgt_slice cts fast setup WNS 59.9 TNS 0.0 hold WNS 5.8 TNS 0.0 ps
    STAGE mgt_slice route DRC violations 0
    STAGE mgt_slice 5_2_route 3028 s

The clock tree hangs each SRAM's clock pin on its own buffer beside the
nearest register leaf, sizes the clock gates to ``ICGx3``, feeds the scan-out
lockup latches from the top of their branch, and delays ``vector_final`` by
three buffers (about 70 ps), whose own paths had 136 ps to spare. The AND
reduction in front of that register came from synthesis and is a candidate
for an RTL change.

The table gives the figures of the final database, read with its extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS (ps)
     - +2.3
     - +66.7
   * - Hold WNS (ps)
     - +18.8
     - +5.2
   * - Mean register clock arrival (ps)
     - 264.2
     - 157.5
   * - SRAM clock pins (ps)
     - 270.6 to 280.3
     - 160.3 to 167.8
   * - Worst clock pin slew (ps)
     - 32.4
     -
   * - Port register skew (ps)
     - 42.3
     -

Other figures: 24,864 cells and 3,365 um2 of cell area, 58.4% of the core
as sign-off counts it, global route overflow 0, detailed route violations 0,
2,457 hold buffers at the clock tree and 30 at global route. The mean
insertion delay from the ``clk`` port, as the views give it, is 238.8 ps at
SS, 180.9 ps at TT and 147.9 ps at FF. The slice's ``slow.spef`` and
``fast.spef`` come from one extraction, since the kit has one set of rules.

The sign-off command passed placement, macros, grid, routing, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, drc and
lvs on this database (antenna is N/A, the kit has no antenna rules). Hold at
FF has 5.2 ps to spare, and flat timing at the top may read a few ps worse.
