=================================================================
top-cts-4 to top-cts-10: three clock trees from the core_clk pin
=================================================================

These runs rebuilt the top's clock tree on the placed top of top-place-6,
with the routed slice's views of slice-final-1. The tree stage now writes its
own database (``5_0_tree``), so that repair can be run again without the tree.

Two causes of the 900 ps tree of top-cts-3 were read from its paths. The core
clock mux stood in the west region, 420 um from the ``core_clk`` pin, and the
tree builder's latency balancing walked from ``tck`` through the clock muxes
into the core tree and padded it by several hundred picoseconds. The mux now
moves to the pin, and the builder runs with ``-no_insertion_delay``. The
slices leave the clock net before the builder runs and get a balanced tree of
their own along the north band.

top-cts-4 kept the copy buffers' 32 clock gates as sinks of the register
tree. Their branches arrived up to 250 ps after the free registers, and
nineteen scan lockup latches on gated clocks in the north band made the
builder clone four clock gates there. The latches were moved to their clock
gate's input. Hold repair then stopped at the buffer limit::

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 776.9 min 696.1 max 898.5 spread 202.4 ps
    STAGE mgt_top cts_tree slow setup WNS -152.1 TNS -29708.4 hold WNS -172.1 TNS -85874.5 ps
    [INFO RSZ-0032] Inserted 8773 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

top-cts-5 moved late clock-gate branches up the tree. The longer wires made
the fast corner worse (spread 265 ps at FF), and the step was dropped.
top-cts-6 repaired the tree of top-cts-4 with the hold buffers HB1 to HB4
freed: 3,425 buffers, hold -32.2 ps at FF, but setup -169.0 ps at SS.

top-cts-7 gave the clock gates a tree of their own from a buffer at the mux.
The builder took that buffer for a sink and hung it from a leaf of the
register tree (mean arrival 1,008 ps). top-cts-8 drove the gates from a copy
of the mux with the same inputs, which the builder treats as a second root,
and sized both muxes to AO21x2. The series buffers of the alignment step were
inserted one a round only, and the builder had put four buffers between the
``core_clk`` pin and the two muxes. top-cts-9 fixed both, and the balancing
step now aims at the arrival by which nine in ten registers are clocked::

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 746.4 min 730.1 max 943.8 spread 213.7 ps
    STAGE mgt_top cts_tree slow setup WNS -73.5 TNS -8292.4 hold WNS -270.3 TNS -14544.5 ps
    STAGE mgt_top cts_tree fast setup WNS 146.3 TNS 0.0 hold WNS -198.6 TNS -17508.4 ps

Its repair read the SDC before the parasitics were estimated, so the port
budgets counted from a lockup latch that arrives at 934 ps instead of a
register near the mean, and setup ended at -149.2 ps on the input ports.
top-cts-10 repeated the repair with the parasitics first. 1,843 hold buffers
were inserted::

    STAGE mgt_top cts slow core_clk registers 5969 mean 717.9 min 688.1 max 955.6 spread 267.5 ps
    STAGE mgt_top cts fast core_clk registers 5969 mean 444.1 min 419.9 max 614.9 spread 195.1 ps
    STAGE mgt_top cts slow setup WNS -5.5 TNS -33.1 hold WNS -18.4 TNS -23.1 ps
    STAGE mgt_top cts fast setup WNS 180.3 TNS 0.0 hold WNS -31.3 TNS -1310.1 ps
    STAGE mgt_top cts slow core_clk macro u_slice0/clk 567.0 ps

The spread is set by 60 registers above 800 ps, most of them lockup latches in
the north band. Nine in ten registers arrive between 688 and 760 ps. The
slices' pins arrive at 542 to 567 ps, so their registers follow the top's
mean by about 70 ps at SS, against the 30 ps aimed at. The hold misses left
are scan paths into the north band's lockup latches and the update skid
buffer, which the routing stage repairs again.

The table compares the runs at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-3
     - top-cts-4
     - top-cts-6
     - top-cts-10
   * - Mean register arrival (ps)
     - 903.0
     - 776.9
     - 788.6
     - 717.9
   * - Hold buffers
     - 1,752
     - 8,773 (stopped)
     - 3,425
     - 1,843
   * - Setup WNS after repair (ps)
     - -66.2
     - -87.1
     - -169.0
     - -5.5
   * - Hold WNS at FF after repair (ps)
     - -205.3
     - -94.9
     - -32.2
     - -31.3

What was not checked: the runs judge timing with estimated parasitics and
both corners loaded; the routed and extracted top is judged by the sign-off
run.
