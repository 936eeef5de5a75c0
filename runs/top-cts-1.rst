================================================================
top-cts-1 to top-cts-3: the top's clock tree against the slices
================================================================

These runs built the top's clock tree on the placed top of top-place-6, with
the routed slice's views of slice-final-1, and read the tree before repair.

top-cts-1 used the tree builder as the slice does. It puts the eight slices
and the 32 copy-buffer clock gates on a macro tree and pads the register
tree to the slices' insertion delay from their views. The figures before
repair::

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 873.7 min 813.1 max 1066.1 spread 253.0 ps
    STAGE mgt_top cts_tree slow tck registers 6245 mean 1172.7 min 453.0 max 1415.8 spread 962.8 ps
    STAGE mgt_top cts_tree slow setup WNS -446.7 TNS -21378.7 hold WNS -1113.7 TNS -196946.7 ps

Three causes were read from the paths. The reset ports' input delays were
taken at the registers' mean arrival, so their wire bound, which ignores
clock latency, counted 1.2 ns of tree as wire (the -446.7 ps). The flow mode
timed ``ring_clk`` against ``tck``, which reaches the core registers through
the clock muxes, for hold (the -1113.7 ps). And the handshakes between the
ring node, the TAP and the core were timed as paths of ``tck`` alone, with
the two trees about 700 ps apart. The SDC was corrected for all three: the
flow mode drops those hold checks, which no sign-off mode has, and the reset
delays are given without the reference pin.

top-cts-2 took the clock gates off the net before the tree and hung them on
the register tree afterwards, each with a level of buffers below it. The
spread rose to 426 ps at SS, because the tree builder still padded the
register tree to the slices, so the step was dropped.

top-cts-3 keeps the tree builder's tree and adds the project's balancing
step (flow/mgt_top/clock_balance.tcl). It delays every slice, clock gate and
free leaf buffer whose registers arrive ahead of their target. The slices'
own registers are set 120 ps behind the top's, since every path out of a
slice ends in a top register just past its pins and missed hold by up to
80 ps at FF, while the paths into a slice cross the bands. The step added
101 buffers::

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 898.9 min 855.3 max 1092.7 spread 237.3 ps
    STAGE mgt_top cts_tree fast core_clk registers 5969 mean 554.8 min 527.6 max 659.2 spread 131.6 ps
    STAGE mgt_top cts_tree slow setup WNS -374.1 TNS -15582.2 hold WNS -285.5 TNS -66742.6 ps

Setup repair then reached -41.5 ps on three endpoints. Hold repair worked
on 4,172 endpoints (worst -274 ps, a scan input of the ring request
synchronizer's first stage), inserted 1,752 buffers and stopped short::

    STAGE mgt_top cts slow core_clk registers 5969 mean 903.0 min 832.6 max 1144.2 spread 311.6 ps
    STAGE mgt_top cts slow setup WNS -66.2 TNS -1029.5 hold WNS -227.7 TNS -12512.9 ps
    STAGE mgt_top cts fast setup WNS 145.6 TNS 0.0 hold WNS -205.3 TNS -35037.1 ps
    STAGE mgt_top 5_cts 2146 s

With hold missed by 205 ps at FF the database was not routed.

The table compares the register arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - top-cts-2
     - top-cts-3
   * - Mean arrival (ps)
     - 873.7
     - 833.6
     - 898.9
   * - Spread (ps)
     - 253.0
     - 396.9
     - 237.3
   * - Hold TNS at FF before repair (ps)
     - -165,284
     - -236,910
     - -67,427
   * - Hold TNS at FF after repair (ps)
     -
     -
     - -35,037

What is left: a top insertion delay near 900 ps at SS is far over what a
tree of this size needs. The tree builder pads the register tree to the
slices' clock-tree path from their views, and the 5:1 die puts the copy
buffers and the north band on long branches. A trunk of the project's own
along the die, with the slices and the bands tapped from it, is the next
change.
