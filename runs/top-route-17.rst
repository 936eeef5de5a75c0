=============================================================================
top-route-17: both levels built again on the mended top RTL
=============================================================================

top-route-17 lays out the RTL of commit c9afea5 (the top's three mends:
the dispatcher's age order, the ring node's answer after an abandoned
request, the TAP's held request) from an empty ``build/``, with the flow of
top-route-16 and, from ``5_5_port_clock`` on, the feed of late port leaves
(commit 86a94ce). The run is not finished: this record gives what it had
reached when it was written, and where it stopped.

The run
=======

A fresh clone with ``build/`` linked to an empty folder and an empty
environment but for ``PATH``, ``FLOW_HOME`` and ``HOME``. At commit f459bf0::

    make THREADS=8 NUM_CORES=8 slice-final slice-views
    make THREADS=10 NUM_CORES=10 top-final

the second once the first had ended. The clone was moved to commit 86a94ce
while ``5_3_eco`` ran; that commit changes ``flow/mgt_top/port_clock.tcl``
alone, which no stage before ``5_5_port_clock`` reads. The slice ran on 8
threads and the top on 10, as in slice-final-2 and top-route-16, so that the
stages before ``5_5_port_clock`` repeat those runs.

The slice
=========

Every stage line of the slice equals top-route-16's and slice-final-2's;
stage times on 8 threads: floorplan 6 s, pdn 17, place 154, tree 24, cts
138, grt 137, route 1,808, eco 80 (nothing to repair), final 75::

    STAGE mgt_slice final slow setup WNS 9.1 TNS 0.0 hold WNS 17.6 TNS 0.0 ps
    STAGE mgt_slice final fast setup WNS 65.5 TNS 0.0 hold WNS 5.9 TNS 0.0 ps
    STAGE mgt_slice final cells 24868 area 3366.1 um2

``signoff run signoff/mgt_slice.toml -j 4 --out build/signoff/mgt_slice``
on this build (ended 03:07 UTC)::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS mgt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so its lock check had nothing to
compare.

The top, stage by stage
=======================

Stage figures as the stages print them (SS unless marked FF, ps). Every
line up to ``5_4_modes`` equals top-route-16's::

    STAGE mgt_top place instances 42194
    STAGE mgt_top place setup WNS -1.7 TNS -2.1 hold WNS 13.2 ps
    STAGE mgt_top cts slow setup WNS -2.7 TNS -5.2 hold WNS -49.8 TNS -378.2 ps
    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt slow setup WNS -53.6 TNS -1182.4 hold WNS -115.7 TNS -2763.0 ps
    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0
    STAGE mgt_top eco round 1: setup -51.6 ps, hold -121.6 ps, 19 slew misses
    STAGE mgt_top eco changed nets 1217 new cells 296

Stage times, in seconds on 10 threads: floorplan 10, pdn 210, place 439,
tree 559, cts 724, grt 2,007, route 2,503.

Then, from ``5_3_eco`` to ``5_4_modes``, again equal to top-route-16::

    STAGE mgt_top eco round 2 routed: setup -76.7 ps, hold 4.3 ps, 0 slew misses
    STAGE mgt_top 5_3_eco 4796 s
    STAGE mgt_top modes routed: setup -22.4 ps, hold -17.9 ps, 0 slew misses
    STAGE mgt_top 5_4_modes 2258 s

The port clock stage with the feed
==================================

Before its edits, on ``5_4_modes``'s extraction, the stage read the same
two port registers past its bound as in top-route-16::

    STAGE mgt_top port clock before slow: 681 port registers from -13.7 to +60.1 ps of the mean (662.2 ps), 2 over 40 ps
    STAGE mgt_top port clock before fast: 681 port registers from -7.3 to +59.5 ps of the mean (421.7 ps), 2 over 40 ps

It moved 12 leaves to other drivers of their roots, as before, and fed
``clkbuf_leaf_201_core_clock`` (``u_regfile.copies_event[2]`` and ``[3]``
among its registers) from higher in the tree, the edit of commit 86a94ce::

    port clock: feed model at fast: 17.0 ps a repeater and 0.232 ps/um, from 583 hops of the tree
    port clock: feed model at slow: 28.8 ps a repeater and 0.295 ps/um, from 583 hops of the tree
    port clock: leaf clkbuf_leaf_201_core_clock, 20.1 ps past the skew limit, fed from clkbuf_3_0_0_core_clock (218 um) through 3 repeater(s): -25.9 ps at FF, -27.4 ps at SS, -6.4 ps past the skew limit, 0.0 ps out of reach

With the leaf off ``wire21969``, the far-branch rule no longer moved that
buffer; it moved ``clkbuf_4_7_0_core_clock`` and ``wire21974`` (with a
repeater), as the stage's rule asks. The stage::

    STAGE mgt_top port clock nets routed again 31
    STAGE mgt_top port clock DRC violations 0
    STAGE mgt_top port clock antenna nets 0
    STAGE mgt_top port clock after slow: 681 port registers from -24.0 to +24.6 ps of the mean (662.2 ps), 0 over 40 ps
    STAGE mgt_top port clock after fast: 681 port registers from -6.9 to +34.2 ps of the mean (421.3 ps), 0 over 40 ps
    STAGE mgt_top port_clock slow setup WNS -33.1 TNS -202.5 hold WNS -28.7 TNS -28.7 ps
    STAGE mgt_top port_clock fast setup WNS 0.0 TNS 0.0 hold WNS -32.0 TNS -295.0 ps
    STAGE mgt_top 5_5_port_clock 2578 s

So every port register now lies within 40 ps of the core clock's mean at
both corners, in the flow's own mode, against sign-off's 50; sign-off has
not yet read it. The prediction was poor: read in a session of the stage's
database and extraction (the flow's mode), the two ``copies_event``
registers moved from +60.1 to -14.0 ps at SS and from +59.5 to +10.2 ps at
FF, 74 and 49 ps earlier against the 27.4 and 25.9 predicted. The fit
counts a hop's delay by its length only, and the leaf's own delay as it was
behind a 92 um wire; a repeater beside the leaf gives it a far sharper input
edge, which the fit does not see. The setup and hold that the stage leaves
(-33.1 ps at SS, -32.0 ps at FF) are for ``5_6_port_paths`` to mend, as in
earlier runs.

Before the port clock stage ran on ``5_4_modes``, its edits were tried on
``5_2_route``'s database and a fresh extraction, with the run stopped ahead
of legalisation: three feeds planned and made, each leaf on its own root
after the edit.

The port path stage
===================

::

    STAGE mgt_top port paths changed nets 549 new cells 227
    STAGE mgt_top port paths routed: setup -10.4 ps, hold -8.8 ps, 0 slew misses
    STAGE mgt_top 5_6_port_paths 2497 s

(SS setup, FF hold, flow mode with shift's port checks.)

Where the run stopped
=====================

``5_7_endpoints`` started on ``5_6_port_paths``'s database and was stopped
with the build before it ended. No later stage, final database, GDS, whole
sign-off run of the top or project check of this run exists. Still
missing: everything from ``5_7_endpoints`` on, the top's whole sign-off
run with ``--record``, which alone can judge the port skew and the hold of
``second_data[64]`` (-0.3 ps at FF in shift in top-route-16's first pass),
the project checks on both final netlists, and the hand-off views.
Rerunning ``make THREADS=10 NUM_CORES=10 top-final`` on a build that keeps
these stages goes on from ``5_7_endpoints``.
