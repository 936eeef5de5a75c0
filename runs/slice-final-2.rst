==========================================================
slice-final-2: the slice with the denser grid, to GDS
==========================================================

This run built the slice from synthesis to its views with the committed
flow: the power grid with a second M5 pair over each SRAM column and at the
row ends beside the SRAMs, the clock-tree stage in two sessions (``5_0_tree``
and ``5_cts``), the 10 ps setup margin at the global-route repair, and
routing in three stages (``5_1_grt``, ``5_2_route``, ``5_3_eco``). It
replaces slice-final-1, whose static drop missed the 0.4% share.

Two runs on a branch came first. slice-ir-1 had the new grid alone. It met
the share, but its global-route repair worked to 0 ps of margin, detailed
routing moved setup by -7 to +2 ps, and the slice ended at -6.8 ps at SS.
slice-ir-2 added the 10 ps margin and closed (+8.2 ps setup, +5.9 ps hold;
sign-off of ir, drc, lvs, timing, routing, grid and macros only). The cause
of the old drop was that the short rows next to the SRAMs were fed from one
side only, and that the SRAMs' thin M4 rails used most of the share. The
worst point lay beside the east SRAM column.

The stage lines::

    STAGE mgt_slice cts slow setup WNS 4.0 TNS 0.0 hold WNS 12.0 TNS 0.0 ps
    STAGE mgt_slice cts fast setup WNS 59.9 TNS 0.0 hold WNS 5.8 TNS 0.0 ps
    STAGE mgt_slice grt overflow 0
    STAGE mgt_slice grt slow setup WNS 5.1 TNS 0.0 hold WNS 26.5 TNS 0.0 ps
    STAGE mgt_slice grt fast setup WNS 59.1 TNS 0.0 hold WNS 8.0 TNS 0.0 ps
    STAGE mgt_slice route DRC violations 0
    STAGE mgt_slice 5_2_route 2603 s
    STAGE mgt_slice eco nothing to repair
    STAGE mgt_slice final slow setup WNS 9.1 TNS 0.0 hold WNS 17.6 TNS 0.0 ps
    STAGE mgt_slice final fast setup WNS 65.5 TNS 0.0 hold WNS 5.9 TNS 0.0 ps
    STAGE mgt_slice final cells 24868 area 3366.1 um2

The first pass of this run wrote the ECO stage's database after extracting
it in the same session. Extraction drops the detailed router's patches, and
sign-off's drc then found 9,761 V1.M2.EN.2 markers, 875 M3.S.6, 159 M2.S.6
and 4 V1.S.3 in the GDS, with four wires missing. The ECO stage now extracts
in a process of its own and copies a database that needs no repair; the
second pass, whose figures are given here, passed drc.

Other figures: 2,457 hold buffers at the clock tree and 28 at global route;
mean register clock arrival 263.7 ps at SS and 157.3 ps at FF (222 to
332 ps at SS). The views give a mean insertion delay of 238.5 ps at SS,
180.6 ps at TT and 147.6 ps at FF, against 238.8, 180.9 and 147.9 ps for
slice-final-1. The abstract LEF and the scan-chain file are byte-identical
to slice-final-1's, so the top's floorplan and chains stand; the Liberty
views differ by about 1 ps in their arcs (the first input arc at SS, for
one, moved from 151.3 to 150.3 ps).

The whole sign-off run of this database passed every check but one row of
``signoff/pending``: ir gave 0.20% on VDD and 0.25% on VSS (1.42 and 1.72 mV,
worst at clock buffers ``clkbuf_4_3_0_clk_regs`` and
``clkbuf_4_10_0_clk_regs``) against the 0.4% share, so the pending row
``mgt_slice:ir`` was removed and the run repeated.

The repeated whole run ended ``SIGNOFF PASS mgt_slice: 27 passed`` (frozen,
antenna, rebuilt, levels, goals, faults and record not applicable; the kit
has no antenna rules). Its figures, recorded in ``runs/signoff.csv``: setup
+8.9 ps and hold +5.9 ps over every mode and corner, 24,868 cells, 58.4% of
the core, 26.18 mW on the bench's workload, clock skew 110.2 ps, port skew
41.5 ps, worst clock slew 28.5 ps, DRC 0, line and branch coverage 100%,
mutants 90% and 95% (control).
