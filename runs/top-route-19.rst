=============================================================================
top-route-19: the mended top RTL with the slower-Vt hold stage in the flow
=============================================================================

top-route-19 lays out the RTL of commit c9afea5 (the top's three mends)
again from an empty ``build/``, with the flow of commit 1e795df, which adds
stage ``5_11_hold_vt`` for the hold miss of run signoff-9a22619. The run is
not finished: this record gives what it had reached when it was written.

The run
=======

A fresh clone of commit d7647af with ``build/`` linked to an empty folder
and an empty environment but for ``PATH``, ``FLOW_HOME`` and ``HOME``::

    make THREADS=8 NUM_CORES=8 slice-final slice-views
    make THREADS=4 NUM_CORES=4 top-synth

side by side, and then, on the same clone moved to commit 1e795df::

    make THREADS=14 NUM_CORES=14 top-final

No input of the slice's stages or of the top's synthesis differs between
the two commits. The slice ran on 8 threads, as in slice-final-2, and the
top on 14, as in top-route-18.

The slice
=========

Every stage line of the slice equals slice-final-2's::

    STAGE mgt_slice final slow setup WNS 9.1 TNS 0.0 hold WNS 17.6 TNS 0.0 ps
    STAGE mgt_slice final fast setup WNS 65.5 TNS 0.0 hold WNS 5.9 TNS 0.0 ps
    STAGE mgt_slice final cells 24868 area 3366.1 um2

Stage times in seconds: floorplan 15, pdn 32, place 257, tree 48, cts 333,
grt 312, route 2,752, eco 84 (nothing to repair), final 86.

``signoff run signoff/mgt_slice.toml -j 4 --out build/signoff/mgt_slice``
on this build, beside the top's first stages::

    SIGNOFF PASS mgt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +8.875 ps and hold +5.921 ps, and its record check 20 of 20.
The clone has no locked limits beside it, so its lock check had nothing to
compare.

The top
=======

Stage figures as the stages print them (SS unless marked FF, ps). Every
line up to detailed routing equals top-route-18's::

    STAGE mgt_top place instances 42194
    STAGE mgt_top place setup WNS -1.7 TNS -2.1 hold WNS 13.2 ps
    STAGE mgt_top cts slow setup WNS -2.7 TNS -5.2 hold WNS -49.8 TNS -378.2 ps
    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt slow setup WNS -53.6 TNS -1182.4 hold WNS -115.7 TNS -2763.0 ps
    STAGE mgt_top grt fast setup WNS 0.0 TNS 0.0 hold WNS -112.8 TNS -2832.3 ps
    STAGE mgt_top route utilization 64.6%
    STAGE mgt_top route instances 238854
    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0

Stage times in seconds on 14 threads (top-route-18's in brackets):
floorplan 15 (14), pdn 242 (276), place 623 (664), tree 751 (732), cts
971 (916), grt 3,036 (3,103), route 4,964 (5,392). ``5_3_eco`` was running
when this record was written.

The slower-Vt hold swaps on the routed top
==========================================

``make NUM_CORES=2 top-probe-hold-vt`` ran the script of ``5_11_hold_vt``
beside ``5_3_eco``, on a copy of this run's ``5_2_route`` database and its
own extraction, for the update skid buffer's ``second_data`` registers
alone. No stage reads its result. Before the ECO stages the paths have no
delay cells yet, so the hold misses are far larger than those that
``5_11_hold_vt`` will meet. The probe shows how the swaps behave, not the
layout's result.

It swapped 165 cells on the worst hold paths of 62 endpoints, each for its
twin in the next slower Vt (all LVT to RVT here): 58 HB4xp67 delay cells,
49 OA211x2, 43 BUFx2 and 15 others. A swap bought 0.6 to 8.5 ps of hold
at FF, 3.0 ps at the median, the most on the delay cells already in
place::

    endpoint ECO: u_update_skid.second_data[45]$_SDFFE_PN0P_/D hold -28.8 -> -23.2 ps: hold26837 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_R (6 s)
    endpoint ECO: u_update_skid.second_data[45]$_SDFFE_PN0P_/D hold -23.2 -> -20.1 ps: _27755_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_R (7 s)
    endpoint ECO: u_update_skid.second_data[45]$_SDFFE_PN0P_/D hold -20.1 -> -17.9 ps: input179 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (9 s)
    endpoint ECO: u_update_skid.second_data[45]$_SDFFE_PN0P_/D hold -17.9 ps left: no swap keeps the margins (9 s)

The sign-off tables made again on the result, a session for each mode and
corner, gave every mended endpoint within 0.05 ps of the hold that the
stage predicted, but for two that came out 1.1 and 1.8 ps better. No
endpoint fell under the least of its own setup and the stage's margins (1
ps, 3 ps on the 23 paths from data inputs under 3 ps), so no swap was
undone. Endpoints under 0 ps of hold at FF in shift fell from 381 to 350.
The stage took 874 s, of which the tables made on the result took 130 s.

From the cell libraries, one LVT to RVT swap adds about 4 ps at FF and 10
ps at SS to a small cell's delay, read at a mid-table slew and load (BUFx2 4.0 and 9.6 ps, HB2xp67 4.7 and
12.3 ps), 2.3 to 2.6 ps of setup for each ps of hold, against about 2.75
for a delay cell. A swap is so a finer step than the smallest delay cell,
not a cheaper one: an endpoint that keeps under about 10 ps of setup at SS
beyond its margin can take no swap on a path that its setup shares.

Not yet run
===========

``5_3_eco`` to ``5_11_hold_vt``, the final stage and GDS, the top's whole
sign-off run with ``--record``, the project checks on both final netlists,
and the hand-off views. Whether ``5_11_hold_vt`` meets the hold of
``second_data[64]`` on this layout is not known.
