=====================================================================
top-cts-11 and top-route-4: the top from its clock tree to GDS
=====================================================================

top-cts-11 rebuilt the top's clock tree from the placement of top-place-6
with the slices' lockup latches on their slice's clock net, and top-route-4
took it through global routing, detailed routing, the ECO stage, the final
stage and the GDS merge. Both ran on 8 threads.

Cause of the scan-input miss
============================

top-route-3 missed setup by 153.2 ps at SS at ``u_slice7/scan_in[1]``. The
path report showed that the lockup latch ``scan_lockup_29_30`` was not the
start of a half-cycle path, as first read, but was transparent when its
data came: its clock arrived at 916 ps, about 200 ps after that of the flop
feeding it, so the flop's data ran through the open latch into the slice in
under one cycle (318 ps of "time given to startpoint"). A lockup latch must
close before its data changes. The 32 latches that drive the slices' scan
inputs stand about 10 um from their slice's clock pin, and the tree stage
now clocks each from the net that drives that pin, ahead of the top's
registers. The slice tree's buffers are left out of the group balancing.

top-cts-11
==========

Tree stage, then repair::

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 779.9 min 766.2 max 894.6 spread 128.4 ps
    STAGE mgt_top cts slow core_clk registers 5969 mean 750.6 min 724.5 max 878.2 spread 153.7 ps
    STAGE mgt_top cts slow setup WNS -13.7 TNS -186.5 hold WNS -29.8 TNS -126.4 ps
    STAGE mgt_top cts fast setup WNS 169.8 TNS 0.0 hold WNS -38.0 TNS -4500.1 ps

The spread of core_clk arrivals at SS fell from 267.5 ps in top-cts-10 (688
to 956 ps) to 153.7 ps. The mean rose from 717.9 to 750.6 ps: the gate tree's
alignment put 10 buffers ahead of the clock gates for a 236 ps gap, each
buffer giving about 33 ps against the 23 ps that the step assumes, and the
later rounds and the balancing to nine in ten registers followed it. The
repair placed 2,629 hold buffers (1,843 in top-cts-10). The slices' clock
pins arrive at 557.5 to 574.5 ps at SS.

top-route-4
===========

Global routing, after the hold repair on placement parasitics (162 buffers)
and the setup repair at a 10 ps margin::

    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt_initial slow setup WNS -213.2 TNS -50478.7 hold WNS 4.7 TNS 0.0 ps
    STAGE mgt_top grt slow setup WNS -37.2 TNS -187.8 hold WNS 4.7 TNS 0.0 ps
    STAGE mgt_top grt fast setup WNS 155.0 TNS 0.0 hold WNS -29.5 TNS -1028.7 ps
    STAGE mgt_top grt antenna nets 0
    STAGE mgt_top 5_1_grt 2306 s

No scan input misses any more. The worst endpoints at global route were
functional: ``u_regfile.copies_event[1]`` (-47.6 ps),
``u_bist_control.quiet_count[4]`` (-29.4 ps, launched from a copy buffer's
``arrived`` register whose leaf arrives about 240 ps after the capture), and
``g_copy_buffer[5]``'s count.

Detailed routing took 87 minutes: 13,541 violations after the first pass,
2,247 after the second and none after the last::

    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0
    STAGE mgt_top 5_2_route 5215 s

top-route-3's own log gives 13,556 violations after its first pass and 2,366
after its second; the figures of about 6,000 and 8,500 given for it before
were wrong.

The ECO stage read the extracted parasitics of the routed database::

    STAGE mgt_top eco_routed slow setup WNS -27.1 TNS -359.9 hold WNS 1.5 TNS 0.0 ps
    STAGE mgt_top eco_routed fast setup WNS 178.9 TNS 0.0 hold WNS -12.4 TNS -181.1 ps
    STAGE mgt_top eco_repaired slow setup WNS 5.5 TNS 0.0 hold WNS 14.8 TNS 0.0 ps
    STAGE mgt_top eco_repaired fast setup WNS 178.9 TNS 0.0 hold WNS 3.7 TNS 0.0 ps
    STAGE mgt_top eco changed nets 178 new cells 43

Three hold buffers and 50 resized cells closed both. Its first attempt
crashed in the setup repair's buffer removal (signal 11 in
``estimateSlewsAfterBufferRemoval``), which the stage now skips. The router
then went over the whole top again, about 20 minutes a pass, although only
178 nets had lost their wires.

Final stage, on the extraction of the ECO's database::

    STAGE mgt_top final slow core_clk registers 5969 mean 705.4 min 684.1 max 864.1 spread 180.0 ps
    STAGE mgt_top final slow setup WNS -18.5 TNS -18.5 hold WNS 14.9 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 179.9 TNS 0.0 hold WNS 2.6 TNS 0.0 ps
    STAGE mgt_top final cells 41510 area 6120.3 um2

The one setup miss is ``copy1_ready`` to ``u_regfile.copies_event[1]``:
rerouting the ECO's nets took back the 5.5 ps that its repair had given.

The slices in this run are those of slice-final-2: their views were
swapped in ahead of the ECO stage, and the GDS merge took slice-final-2's
GDS. The stages up to detailed routing had read slice-final-1's views, which
differ by about 1 ps in their arcs and have the same LEF.

Sign-off
========

The whole sign-off run of this database (``signoff run`` with ``--record``)
gave:

- pass: lock, design, bench (17 items), coverage, mutants, gatesim (24 items,
  final netlist), size, structure, placement, grid, macros, routing, lvs,
  power, corners, parasitics, clocks (27 items), sdc, constrained,
  exceptions;
- fail: slack, electrical, ir, equiv, rtl and crossings, as below;
- then drc (the deck on 310 of the die's 1,548 windows), levels and goals
  passed, and 18 figures went to ``runs/signoff.csv``. The verdict line::

    SIGNOFF FAIL mgt_top (not signed off): 23 passed; failed: equiv, rtl, crossings, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

slack::

    setup/func/SS: -0.017036 ns, copy1_ready to u_regfile.copies_event[1]; 1 of 13379 endpoints
    hold/shift/SS: -0.87298 ns, u_tap.request_address[3] to u_regfile.clear_copies/D; 294 of 13419 endpoints
    hold/shift/FF: -0.59977 ns, the same path; 599 of 13419 endpoints
    output_hold/shift/SS: -0.36765 ns, u_ring_node.out_data[45] to ring_out_data[45]; 49 of 346 endpoints

In shift, tck reaches the TAP's registers at about 0.27 ns and the register
file's, through the core clock mux and the core tree, at about 1.31 ns at
SS. The flow's own mode false-paths the hold of these functional paths,
since shift captures the scan inputs only; sign-off times the D pins' hold
checks in shift all the same.

ir::

    drop/VDD: 3.8786 % (at most 2), 27.2 mV at u_slice3
    drop/VSS: 9.4893 % (at most 2), 66.4 mV at balance_532_clkbuf22142

electrical: 18 pins over the 320 ps slew limit at SS (worst ``_31716_/A2``,
356 ps), and ``core_clk`` and ``scan_in[32]`` meet logic with no buffer.

equiv and rtl: the 32 slices' ``scan_in`` pins differ from the synthesised
netlist and from the RTL as macro inputs; rtl also found 517 registers
differing behind 68 RTL registers with no partner by name (the dispatcher's
credit array, flattened by synthesis, and a few valid and age flags).

crossings: 720 crossings with no entry in func and in bist; the top's
configuration listed none.

After the run the crossings were listed (a run of crossings alone then
passed 8 of 8 items) and the renamed registers were listed under
``[[retimed]]`` (a run of rtl alone then left 52 registers undecided behind
the scan inputs).

The project's checks on the final netlists (``make project-checks`` with
``CHECK_BUILD=no``): the BIST netlist simulation passed (3 runs) and the
layout figures passed (41,510 cells, all LVT); the scan-shift and reset
simulations failed on a vvp segmentation fault at start-up, which the
bench's SRAM model causes since commit 5ae1a01 (the reset simulation of the
slice's RTL passes with the model from before it); flat timing gave::

    FLAT func  slow setup WNS    -96.5 TNS    -2222.5  hold WNS     14.9 TNS        0.0 ps  FAIL
    FLAT func  fast setup WNS     93.1 TNS        0.0  hold WNS      5.0 TNS        0.0 ps  PASS
    FLAT bist  slow setup WNS    -96.5 TNS    -2222.5  hold WNS     14.9 TNS        0.0 ps  FAIL
    FLAT bist  fast setup WNS     93.1 TNS        0.0  hold WNS      5.0 TNS        0.0 ps  PASS
    FLAT shift slow setup WNS    754.6 TNS        0.0  hold WNS   -873.0 TNS   -51883.4 ps  FAIL
    FLAT shift fast setup WNS    819.2 TNS        0.0  hold WNS   -599.8 TNS   -35174.6 ps  FAIL

The worst flat path runs from ``u_dispatcher.east_lookup_data[31]`` into
``u_slice7``'s ``lookup_data_q[31]``, with 733 ps on the top's wire and the
slice's first buffer.

After the run the bench's SRAM model was changed so that vvp 13.0 no longer
crashes on it (a string concatenated with a byte). The reset simulation
then passed at both levels on the RTL and the final netlists, and the scan
shift passed on the slice's 4 chains and the top's 36 (798 s).
