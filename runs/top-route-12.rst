=============================================================================
top-route-12: a second round of the endpoint ECO, rejected
=============================================================================

top-route-12 ran the endpoint ECO's second round, ``5_8_endpoints``
(``flow/mgt_top/endpoint_eco.tcl`` with the settings of
``TOP_ENDPOINT_ROUND2`` in ``flow/flow.mk``), on top-route-11's
``5_7_endpoints`` database, then the final stage and the GDS merge,
through ``make top-final`` on 12 threads. Every earlier stage was found up
to date. The round differs from the first in one rule: a cell with a net
longer than 25 um (half the perimeter of its pins' box) is not swapped,
since in top-route-11 the nets that were routed again moved setup by up to
5.3 ps where they were long.

``5_7_endpoints`` took its record from the script as committed
(``make SIGNATURE_ADOPT=yes``) after the second round's settings were added
to it; their defaults leave the first round as it ran.

Figures of the stage
====================

Start, the nine sessions on top-route-11's extraction::

    STAGE mgt_top endpoints start func slow setup -0.4 ps (1 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints start shift fast setup 825.6 ps (0 under 0) hold 2.0 ps (0 under 0)
    STAGE mgt_top endpoints start: 11 endpoints under 3.0 ps of setup, 0 under 2.0 ps of hold

Swaps, with the endpoint's predicted figure::

    endpoint ECO: u_update_skid.out_data[70]$_SDFFE_PN0P_/D setup -0.4 -> 20.5 ps: hold22744 HB4xp67_ASAP7_75t_L -> HB3xp67_ASAP7_75t_L
    endpoint ECO: u_regfile.copies_event[1]$_SDFF_PP0_/D setup 0.3 ps left: no swap keeps the margins
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D setup 0.5 -> 0.9 ps: endpoint_hold132876 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D setup 0.9 ps left: no swap keeps the margins
    endpoint ECO: u_update_skid.tail_data[46]$_SDFFE_PN0P_/D setup 2.0 -> 4.0 ps: port_path_hold6432779 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_valid$_SDFF_PN0_/D setup 2.1 -> 4.1 ps: input220 BUFx4f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[66]$_SDFFE_PN0P_/D setup 2.9 -> 7.3 ps: hold31878 HB2xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    STAGE mgt_top endpoints swaps 5, delay cells 0, predicted 2 under 3.0 ps of setup, 0 under 2.0 ps of hold
    STAGE mgt_top endpoints nets routed again 10

The other endpoints under 3 ps at the start met the margin on the
predictions of the swaps before them. ``copies_event[1]`` (+0.3 ps) and
``tail_data[54]`` (+0.9 ps predicted) stay under the margin with positive
setup: the cells that could serve them drive nets over 25 um.

Routed result
=============

The 5 swapped cells' 10 nets were routed again: 0 routing violations, 0
antenna nets, 3,901 s for the stage (detailed routing about 55 minutes,
over the whole die as before). The nine sessions on the routed
extraction::

    STAGE mgt_top endpoints routed func slow setup -1.6 ps (2 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints routed shift slow setup 762.5 ps (0 under 0) hold 8.6 ps (0 under 0)
    STAGE mgt_top endpoints routed shift fast setup 825.6 ps (0 under 0) hold 1.9 ps (0 under 0)
    STAGE mgt_top endpoints routed: setup -1.6 ps, hold 1.9 ps over every sign-off mode and corner

=============================== ====== ======= ========= ========
Endpoint (``u_update_skid``     Check  Start   Predicted Routed
unless named)
=============================== ====== ======= ========= ========
``out_data[70]``                setup  -0.4    20.5      19.2
``tail_data[46]``               setup  2.0     4.0       4.0
``tail_valid``                  setup  2.1     4.1       2.3
``tail_data[66]``               setup  2.9     7.3       5.5
``tail_data[54]``               setup  0.5     0.9       -1.2
``u_regfile.copies_event[1]``   setup  0.3     -         -1.6
=============================== ====== ======= ========= ========

``out_data[70]`` was mended, but ``copies_event[1]``, which no swap
touched, lost 1.9 ps, and ``tail_data[54]`` 2.1 ps against its
prediction. The router's first passes go over the whole die and route
again some nets beside the changed ones, so every round moves the figures
of endpoints near 0 ps by a picosecond or two, whatever the swaps; both
endpoints sat under the margin with no swap on a short net to mend them.

Outcome
=======

The round is rejected: the flow keeps one round, and the final stage reads
``5_7_endpoints`` again (top-route-11's database, whose whole sign-off
run is recorded in ``runs/top-route-11.rst``). The script keeps the
settings that ran this round. What the round shows: a further round needs
margins larger than the router's disturbance (2 ps here) on the endpoints
it leaves alone, not only on those it mends.
