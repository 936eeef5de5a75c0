====================================================
top-route-1 to top-route-3: the top's first routing
====================================================

These runs routed the top from the clock tree of top-cts-10.

top-route-1 found no overflow at global routing (12.6% of the resources
used), but the global-route parasitics moved the top's timing well away from
the placement estimate, mainly because the clock nets no longer had the M5
resistance that the tree stage assumes::

    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt_initial slow setup WNS -146.4 TNS -21547.4 hold WNS -34.2 TNS -344.7 ps
    STAGE mgt_top grt_initial fast setup WNS 166.5 TNS 0.0 hold WNS -95.1 TNS -11787.6 ps

Setup repair reached -56.7 ps. Hold repair on the global-route parasitics
then worked on 1,846 endpoints for 25 minutes without a result, and the run
was stopped. The top now repairs hold on placement parasitics ahead of global
routing, with the HB hold cells freed. A 40 ps margin gave 7,616 endpoints,
which were not done after 20 minutes either (top-route-2). top-route-3 used
15 ps. That repair read the clock nets at the platform's resistance, so it
saw setup -103.1 ps and hold -85.6 ps at FF and placed only 77 buffers. On
the global-route parasitics the top then stood at::

    STAGE mgt_top grt_initial slow setup WNS -209.9 TNS -52465.8 hold WNS -1.7 TNS -2.0 ps
    STAGE mgt_top grt_initial fast setup WNS 28.8 TNS 0.0 hold WNS -22.0 TNS -178.7 ps

and after setup repair::

    STAGE mgt_top grt slow core_clk registers 5969 mean 750.1 min 713.2 max 975.2 spread 261.9 ps
    STAGE mgt_top grt slow setup WNS -153.2 TNS -616.2 hold WNS 2.1 TNS 0.0 ps
    STAGE mgt_top grt fast setup WNS 43.6 TNS 0.0 hold WNS -29.9 TNS -502.6 ps
    STAGE mgt_top grt antenna nets 0

The worst setup endpoint is ``u_slice7/scan_in[1]``: scan data from a lockup
latch in the north band, which launches on the falling edge, reaches the
slice's scan input in half a cycle of ``core_clk``. The slice's view times
that pin in every mode, although the slice reads it only in shift. Eleven
endpoints miss setup.

Detailed routing started with about 6,000 violations in its first pass.
