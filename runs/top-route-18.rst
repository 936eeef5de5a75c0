=============================================================================
top-route-18: both levels built again on the mended top RTL, top on 14 threads
=============================================================================

top-route-18 lays out the RTL of commit c9afea5 (the top's three mends:
the dispatcher's age order, the ring node's answer after an abandoned
request, the TAP's held request) from an empty ``build/``, with the flow of
commit eeb01c8, which is top-route-17's. The machine came up with an empty
build folder, so top-route-17's databases were gone. The run is not
finished: this record gives what it had reached when it was written, and
where it stopped.

The run
=======

A fresh clone of commit eeb01c8 with ``build/`` linked to an empty folder
and an empty environment but for ``PATH``, ``FLOW_HOME`` and ``HOME``::

    make THREADS=8 NUM_CORES=8 slice-final slice-views
    make THREADS=4 NUM_CORES=4 top-synth
    make THREADS=14 NUM_CORES=14 top-final

the last once the first two had ended, with the slice's sign-off run
beside it. The slice ran on 8 threads, as in slice-final-2 and
top-route-17. The top ran on 14 threads, not 10, to shorten the stages
that route; the stages up to global routing do not depend on the thread
count, and from detailed routing on the run is a new layout, not a repeat
of top-route-17.

This machine ran the same stages 1.3 to 2.2 times slower than the one of
top-route-17 (below), so that the whole build does not fit one working
session on it.

The slice
=========

Every stage line of the slice equals top-route-17's and slice-final-2's;
stage times on 8 threads (top-route-17's in brackets): floorplan 9 s (6),
pdn 31 (17), place 259 (154), tree 66 (24), cts 294 (138), grt 305 (137),
route 2,950 (1,808), eco 89 (80, nothing to repair), final 97 (75)::

    STAGE mgt_slice final slow setup WNS 9.1 TNS 0.0 hold WNS 17.6 TNS 0.0 ps
    STAGE mgt_slice final fast setup WNS 65.5 TNS 0.0 hold WNS 5.9 TNS 0.0 ps
    STAGE mgt_slice final cells 24868 area 3366.1 um2

``signoff run signoff/mgt_slice.toml -j 4 --out build/signoff/mgt_slice``
on this build (ended 18:42 UTC)::

    SIGNOFF PASS mgt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so its lock check had nothing to
compare.

The top, stage by stage
=======================

Stage figures as the stages print them (SS unless marked FF, ps). Every
line up to global routing equals top-route-17's::

    STAGE mgt_top place instances 42194
    STAGE mgt_top place setup WNS -1.7 TNS -2.1 hold WNS 13.2 ps
    STAGE mgt_top cts slow setup WNS -2.7 TNS -5.2 hold WNS -49.8 TNS -378.2 ps
    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt slow setup WNS -53.6 TNS -1182.4 hold WNS -115.7 TNS -2763.0 ps
    STAGE mgt_top grt fast setup WNS 0.0 TNS 0.0 hold WNS -112.8 TNS -2832.3 ps

Stage times, in seconds on 14 threads (top-route-17's on 10 threads in
brackets): floorplan 14 (10), pdn 276 (210), place 664 (439; the slice's
sign-off run shared the machine), tree 732 (559), cts 916 (724), grt 3,103
(2,007). These stages run mostly on one thread, so the machine, not the
thread count, sets them.

Detailed routing, the first stage that depends on the thread count, routed
clean::

    STAGE mgt_top route utilization 64.6%
    STAGE mgt_top route instances 238854
    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0
    STAGE mgt_top 5_2_route 5392 s

against 2,503 s on 10 threads in top-route-17. The router's log gives
where the time went: pin access 2.6 minutes, then iterations of 25.8,
31.9, 15.2 and 8.9 minutes (13,973, 1,948, 1,379 and 37 violations left),
and under 5 minutes for the last four (2, 2, 2 and 0); 16 h 44 min of
processor time in 86 minutes, so about 11.7 of the 14 threads were busy.

Where the run stopped
=====================

``5_3_eco`` started on ``5_2_route``'s database at 21:25 UTC. It took
4,796 s in top-route-17; at this machine's pace, about twice that, it
ends after the working session, whose runs all stop with it. No later
stage, final database, GDS, whole sign-off run of the top or project check
of this run exists. Still missing: everything from ``5_3_eco`` on, the
top's whole sign-off run with ``--record``, which alone can judge the port
skew and the hold of ``second_data[64]`` (-0.3 ps at FF in shift in
top-route-16's first pass), the project checks on both final netlists, and
the hand-off views. Rerunning ``make THREADS=14 NUM_CORES=14 top-final`` on
a build that keeps these stages goes on from ``5_3_eco``.
