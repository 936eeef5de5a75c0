=============================================================================
top-route-13: the last setup margins by SLVT swaps on the routed database
=============================================================================

top-route-13 added a stage, ``5_8_vt``, after the endpoint ECO
(``5_7_endpoints``, top-route-11's database, unchanged and found up to
date) and ahead of the final stage, and ran it through ``make top-final``
on 12 threads. The stage runs the endpoint ECO's script
(``flow/mgt_top/endpoint_eco.tcl``) with ``ENDPOINT_SWAP=vt`` and a setup
margin of 5 ps (``TOP_VT_SETUP_MARGIN`` in ``flow/flow.mk``). The final
stage, the GDS merge, the routed picture and the top's hand-off sessions
load the SLVT libraries and views besides the LVT ones (``TOP_ECO_VT``);
the slice and every earlier stage of the top still load LVT alone.

Why SLVT, and why here
======================

The whole sign-off run of top-route-11 left one setup miss, -0.38 ps at SS
in func and bist on ``update_data[70]`` into ``u_update_skid.out_data[70]``,
and 18 other endpoints under 5 ps, all but one on update input paths into
``u_update_skid``. These paths carry the delay cells that shift hold at FF
needs (2.0 ps of hold left at the least), so they cannot be made shorter by
taking delay out, and a faster cell must come from a swap. A swap of size
moves the cell's pins, and routing its nets again moved the figures of
endpoints near 0 ps by 1 to 2 ps, and up to 5.3 ps on long nets
(top-route-11 and top-route-12), as much as the margin sought. An SLVT cell
has the outline and the pins of its LVT twin: the swap leaves every cell
and wire where it was, so the stage's predictions are the routed figures.
The requirements allow SLVT for up to 32% of the cells; the flow keeps LVT
everywhere else.

The stage
=========

Step 1 of the endpoint ECO reads every endpoint in each sign-off mode at
each corner, nine sessions with one corner loaded each, on the input
database's extraction. Each endpoint under 5 ps of setup (the lockup
latches aside) is then mended by swapping a cell of its worst setup path
to SLVT: every combinational cell of the path may be tried, delay cells
and buffers included, and each swap is judged as in ``5_7_endpoints`` by
the change that the stage's timer reads at every endpoint behind the cell
and behind the drivers of its inputs, added to the tables. A swap stays
only where no endpoint read falls under 5 ps of setup or 2 ps of hold (or
below its own figure where that is under a margin already); hold at SS and
TT is taken to lose what setup at SS gains, and hold at FF is read. Hold
is not mended in this stage. Nothing is legalised or routed; the database
is extracted and step 1 is run on the result.

Figures of the stage
====================

Start, step 1 on top-route-11's ``5_7_endpoints`` database (figures in
ps)::

    STAGE mgt_top endpoints start func slow setup -0.4 ps (1 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints start shift fast setup 825.6 ps (0 under 0) hold 2.0 ps (0 under 0)
    STAGE mgt_top endpoints start: 19 endpoints under 5.0 ps of setup, 0 under 2.0 ps of hold

Swaps, with the endpoint's predicted figure::

    endpoint ECO: u_update_skid.out_data[70]$_SDFFE_PN0P_/D setup -0.4 -> 15.4 ps: hold22744 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    endpoint ECO: u_regfile.copies_event[1]$_SDFF_PP0_/D setup 0.3 -> 9.9 ps: _26884_ XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D setup 0.5 -> 16.7 ps: hold31849 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[46]$_SDFFE_PN0P_/D setup 2.0 -> 6.1 ps: port_path_hold6432779 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_valid$_SDFF_PN0_/D setup 2.1 -> 6.7 ps: _41517_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[40]$_SDFFE_PN0P_/D setup 2.2 -> 8.3 ps: _28054_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[44]$_SDFFE_PN0P_/D setup 2.4 -> 5.7 ps: hold31975 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.out_valid$_SDFFE_PN0P_/D setup 2.7 -> 14.4 ps: hold22871 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[66]$_SDFFE_PN0P_/D setup 2.9 -> 10.8 ps: _27969_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[39]$_SDFFE_PN0P_/D setup 3.4 -> 6.4 ps: hold22990 HB1xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_SL
    endpoint ECO: u_update_skid.out_data[42]$_SDFFE_PN0P_/D setup 3.8 -> 11.9 ps: port_hold11132231 HB2xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_SL
    endpoint ECO: u_update_skid.tail_data[37]$_SDFFE_PN0P_/D setup 4.3 -> 15.1 ps: hold31952 HB1xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_SL
    endpoint ECO: u_update_skid.out_data[35]$_SDFFE_PN0P_/D setup 4.9 -> 8.8 ps: _28448_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
    endpoint ECO: u_update_skid.out_data[63]$_SDFFE_PN0P_/D setup 4.9 -> 9.7 ps: port_path_hold14332858 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    STAGE mgt_top endpoints swaps 14, delay cells 0, predicted 0 under 5.0 ps of setup, 0 under 2.0 ps of hold
    STAGE mgt_top endpoints cells of the swapped Vt 14, nets routed again 0

The other five endpoints under 5 ps at the start met the margin on the
predictions of the swaps before them. One swap each sufficed. The stage
took 411 s, 307 of them up to the written database.

Result
======

The nine sessions on the new database's extraction::

    STAGE mgt_top endpoints routed func slow setup 0.0 ps (0 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints routed func fast setup 11.2 ps (0 under 0) hold 8.6 ps (0 under 0)
    STAGE mgt_top endpoints routed shift slow setup 762.5 ps (0 under 0) hold 9.7 ps (0 under 0)
    STAGE mgt_top endpoints routed shift fast setup 825.6 ps (0 under 0) hold 2.0 ps (0 under 0)
    STAGE mgt_top endpoints routed: setup 0.0 ps, hold 2.0 ps over every sign-off mode and corner

(bist reads as func; 0.0 ps of setup is the lockup latches'.) Outside the
lockup latches the worst setup is +5.7 ps at SS (``tail_data[44]``).
Start, predicted and result at SS (setup) and the least hold at FF over
func and shift, in ps, read from the stage's tables:

=============================== ======= ========= ======= =========== ==========
Endpoint (``u_update_skid``     Setup   Predicted Setup   Hold FF     Hold FF
unless named)                   start             result  start       result
=============================== ======= ========= ======= =========== ==========
``out_data[70]``                -0.4    15.4      15.4    21.4        18.6
``u_regfile.copies_event[1]``   0.3     9.9       9.9     55.9        55.4
``tail_data[54]``               0.5     16.7      16.7    6.4         3.4
``tail_data[46]``               2.0     6.1       6.1     4.3         4.3
``tail_valid``                  2.1     6.7       6.7     12.3        10.6
``tail_data[40]``               2.2     8.3       10.5    9.6         8.2
``tail_data[44]``               2.4     5.7       5.7     8.3         8.3
``out_valid``                   2.7     14.4      14.4    15.2        10.6
``tail_data[66]``               2.9     10.8      10.8    12.2        10.1
``tail_data[39]``               3.4     6.4       8.1     9.3         8.0
``out_data[42]``                3.8     11.9      11.9    7.2         5.3
``tail_data[37]``               4.3     15.1      15.1    4.2         4.2
``out_data[35]``                4.9     8.8       8.8     4.1         2.9
``out_data[63]``                4.9     9.7       9.7     9.6         8.1
=============================== ======= ========= ======= =========== ==========

Every setup prediction equals the result; where the result is higher
(``tail_data[40]``, ``tail_data[39]``) a later swap on a shared cell added
to it. No wire moved: 23 endpoints changed setup at SS by more than
0.05 ps, and the one that lost most lost 0.16 ps (``copies_event[2]``,
from the load of a swapped cell's input on its driver). Hold fell on 9 to
14 endpoints, by up to 14.0 ps at SS (``out_valid``, 146 ps left) and
4.6 ps at FF, the least left at FF being 2.9 ps on a swapped path
(``out_data[35]``); the least hold in the design stays 2.0 ps. The final stage read 0.0 ps of setup at SS in the
flow's mode (the lockup latches; top-route-11 -3.0 ps), hold +9.7 ps at SS
and +8.5 at FF, 43,024 cells, 64.6% utilization, 14 of them SLVT.

.. _top-route-13-signoff:

Whole sign-off run
==================

The whole sign-off run of this database (``signoff run`` with
``--record``, 11 cores, figures in ``runs/signoff.csv``), with the
``mgt_top:slack`` row taken out of ``signoff/pending`` before it::

    PASS  slack        63 of 63 items passed, 354 s
    PASS  drc          3 of 3 items passed, 2475 s
    SIGNOFF PASS mgt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed; drc ran the deck on 310 of the die's 1,548 windows, as
sign-off draws them. The worst items of slack, in ps:

============= ======= ====== =========================================================
Mode          Corner  Check  Worst (top-route-11 in brackets)
============= ======= ====== =========================================================
func, bist    SS      setup  0.0 at the lockup latch ``scan_lockup_0_1`` (-0.4)
func, bist    FF      setup  +11.2 at the same latch
func, bist    SS      hold   +14.0
func, bist    FF      hold   +8.6
shift         SS      hold   +9.7
shift         FF      hold   +2.0, ``update_data[54]`` into ``out_data[54]`` (+2.0)
============= ======= ====== =========================================================

The lockup latches read 0 ps where they borrow time. IR drop is unchanged
(1.88% on VDD, 1.76% on VSS), cell area 6,350.2 um2, power 222.6 mW.

Project checks
==============

``make project-checks`` on the final netlists of this run and
slice-final-2: scan shift through 4 and 36 chains, the four-state reset
simulation, BIST on the netlist (four runs) and the layout figures pass
(43,024 cells at the top, 14 of them SLVT, 0.03%; the slice all LVT).
Flat timing fails on func and bist setup at SS::

    FLAT func  slow setup WNS    -18.4 TNS     -851.3  hold WNS     14.0 TNS        0.0 ps  FAIL (227 s)
    FLAT func  fast setup WNS     10.3 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (238 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      9.7 TNS        0.0 ps  PASS (218 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.6 TNS        0.0 ps  PASS (235 s)

(bist reads as func.) The worst, ``tail_data[44]`` at -18.4 ps, reads
+5.7 ps in sign-off: flat timing counts the port budgets from a late
reference arrival 24.1 ps after the top's own at SS, since its mean takes
in the slices' registers. The five worst endpoints are all update-input
paths of ``u_update_skid`` (``tail_data[44]``, ``out_data[46]``,
``tail_data[61]``, ``tail_data[43]``, ``tail_data[46]``). top-route-14
gives the port paths that margin.
