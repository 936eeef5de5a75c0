=============================================================================
top-route-11: the last misses mended by cell swaps on the routed database
=============================================================================

top-route-11 added a stage, ``5_7_endpoints``
(``flow/mgt_top/endpoint_eco.tcl``, with ``flow/mgt_top/endpoint_table.tcl``),
between the port-path stage and the final stage, and ran it through
``make top-final`` on 12 threads, on top-route-10's ``5_6_port_paths``
database (every earlier stage unchanged and found up to date). The final
stage of the top now has a script of its own (``flow/mgt_top/final.tcl``),
which reads the new stage's database; the slice keeps the shared one.

Why a stage of its own
======================

The whole sign-off run of top-route-10 left 15 endpoints, all
``u_update_skid`` registers on update inputs: 5 setup misses at SS in func
and bist (-11.3 ps at worst) and 10 hold misses at FF in shift (-2.3 ps at
worst). The stages before timed their edits in the flow's mode on two
corners and on estimates of the nets that they changed: ``insert_buffer``
drops the parasitics of the net that it splits, so the delay cells of
``5_6_port_paths`` were timed without their input nets' wire, which
routing put back. On that database, sessions with one corner loaded and
one sign-off mode's constraints, on the stage's own extraction (the same
file as sign-off's), read every one of the 15 figures as sign-off did.

The stage
=========

1. Every endpoint (data, scan and enable inputs of registers, latches and
   clock gates, the slices' inputs, the output ports: 13,840 in func at
   SS) is read for setup and hold in each sign-off mode at each corner,
   nine sessions side by side with one thread each (about 2 minutes).
2. Each endpoint under 3 ps of setup (lockup latches, which read 0 ps
   where they borrow time, left out) or 2 ps of hold is mended by swapping
   a cell of its worst path for another size of the same function: delay
   cells and buffers along HB4, HB3, HB2, HB1, BUFx2 and up the BUF sizes,
   gates within their family, up to three sizes either way, the delay
   cells and buffers anywhere on the path and the last six gates. A swap
   keeps every net and its extracted parasitics, so the change that a
   timing session of the stage (both corners, the flow's mode with shift's
   port delays) reads at each endpoint behind the cell, or behind the
   drivers of its inputs, is added to that endpoint's figures from step 1.
   A swap stays if the endpoint gains and no endpoint read falls under a
   margin (or below its own figure where that is under the margin already);
   hold at SS and TT is taken to lose what setup at SS gains.
3. Where no swap mends hold, a BUFx2 goes ahead of the pin on the
   endpoint's worst hold path with the most setup slack, among pins that
   are the only load of a net under 20 um long (so that dropping the net's
   parasitics costs little). Where the BUFx2 takes the endpoint under its
   setup margin but not under 0 ps, the endpoint's setup is mended with
   swaps, which may give back hold down to the margin; where that fails,
   the swaps are undone and the pin goes back to its net.
4. The swapped and new cells are legalised with every other cell locked,
   their nets routed again, the database extracted, and step 1 is run on
   the result.

A first launch of the stage, whose step 3 had no setup swaps after the
BUFx2, left ``tail_data[54]`` at -1.4 ps on its prediction and was stopped
before routing; step 3 as above replaced it.

Figures of the stage
====================

Start, step 1 (figures in ps; setup at TT reads 0.0 on the lockup
latches)::

    STAGE mgt_top endpoints start func slow setup -11.3 ps (5 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints start shift fast setup 825.6 ps (0 under 0) hold -2.3 ps (10 under 0)
    STAGE mgt_top endpoints start: 8 endpoints under 3.0 ps of setup, 20 under 2.0 ps of hold

Swaps and the delay cell, with the endpoint's predicted figure::

    endpoint ECO: u_update_skid.out_data[79]$_SDFFE_PN0P_/D setup -11.3 -> 10.2 ps: hold26572 HB4xp67_ASAP7_75t_L -> HB3xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[38]$_SDFFE_PN0P_/D setup -6.1 -> 7.2 ps: port_path_hold5332768 HB2xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[49]$_SDFFE_PN0P_/D setup -4.7 -> -2.1 ps: fanout14359 BUFx4f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[49]$_SDFFE_PN0P_/D setup -2.1 -> 15.8 ps: hold32056 HB1xp67_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
    endpoint ECO: u_regfile.copies_event[1]$_SDFF_PP0_/D setup 0.0 -> 5.0 ps: hold32065 BUFx3_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_valid$_SDFF_PN0_/D setup 1.4 -> 3.5 ps: port_path_hold13632851 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[37]$_SDFFE_PN0P_/D setup 2.2 -> 6.6 ps: port_hold7332193 HB2xp67_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[41]$_SDFFE_PN0P_/D hold -2.3 -> 3.6 ps: port_hold10232222 HB1xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[38]$_SDFFE_PN0P_/D hold -1.7 -> 4.3 ps: port_hold9732217 HB1xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[51]$_SDFFE_PN0P_/D hold -1.3 -> 3.5 ps: input186 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[53]$_SDFFE_PN0P_/D hold -0.8 -> 3.3 ps: input188 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[61]$_SDFFE_PN0P_/D hold -0.8 -> 1.4 ps: input197 BUFx3_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[48]$_SDFFE_PN0P_/D hold -0.7 -> 7.0 ps: hold32108 HB3xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[35]$_SDFFE_PN0P_/D hold -0.7 -> 1.9 ps: input168 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[46]$_SDFFE_PN0P_/D hold -0.6 -> 1.9 ps: input180 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[34]$_SDFFE_PN0P_/D hold -0.4 -> 2.3 ps: input167 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[49]$_SDFFE_PN0P_/D hold 0.1 -> 2.3 ps: input183 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[42]$_SDFFE_PN0P_/D hold 0.8 -> 6.7 ps: port_hold11132231 HB1xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[45]$_SDFFE_PN0P_/D hold 0.9 -> 2.8 ps: input179 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[44]$_SDFFE_PN0P_/D hold 1.5 -> 2.4 ps: input178 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.out_data[43]$_SDFFE_PN0P_/D hold 1.6 -> 2.6 ps: input177 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[59]$_SDFFE_PN0P_/D hold 1.7 -> 2.7 ps: port_hold11232232 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[50]$_SDFFE_PN0P_/D hold 1.9 -> 3.3 ps: hold22945 BUFx2_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D hold -1.4 -> 5.7 ps, setup 0.1 ps: endpoint_hold132876 (BUFx2_ASAP7_75t_L) ahead of _28008_/A1, setup to mend
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D setup 0.1 -> 2.7 ps: input189 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    endpoint ECO: u_update_skid.tail_data[54]$_SDFFE_PN0P_/D setup 2.7 -> 3.2 ps: hold22794 HB1xp67_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
    STAGE mgt_top endpoints swaps 25, delay cells 6, predicted 0 under 3.0 ps of setup, 5 under 2.0 ps of hold

No swap kept the margins for ``tail_data[54]`` (-1.4 ps; its port path
runs through two HB4 cells, the longest, and a gate with one size), nor for
five endpoints that kept 0.9 to 1.9 ps of hold after their swaps:
``out_data[52]`` (0.9), ``out_data[40]`` (1.2), ``tail_data[61]`` (1.4),
``out_data[46]`` and ``out_data[35]`` (1.9). On each of the five a BUFx2
took 10 to 21 ps of setup at SS and put the endpoint under 0 ps, so the
pin went back to its net and the new cell (``endpoint_hold2..6``, with a
number appended) was left without a load: 5 cells that drive nothing.
On ``tail_data[54]`` the BUFx2 left 0.1 ps of setup, and two swaps earlier
on the path gave 3.2 ps back.

Routed result
=============

The 31 swapped and new cells were legalised with every other cell locked,
and their 60 nets routed again: 0 routing violations, 0 antenna nets,
64.6% utilization, 4,179 s for the stage (detailed routing about 55
minutes of it, since the router's first passes go over the whole die).
The nine sessions on the routed extraction::

    STAGE mgt_top endpoints routed func slow setup -0.4 ps (1 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints routed func fast setup 11.2 ps (0 under 0) hold 8.6 ps (0 under 0)
    STAGE mgt_top endpoints routed shift slow setup 762.5 ps (0 under 0) hold 9.7 ps (0 under 0)
    STAGE mgt_top endpoints routed shift typical setup 805.0 ps (0 under 0) hold 13.5 ps (0 under 0)
    STAGE mgt_top endpoints routed shift fast setup 825.6 ps (0 under 0) hold 2.0 ps (0 under 0)
    STAGE mgt_top endpoints routed: setup -0.4 ps, hold 2.0 ps over every sign-off mode and corner

(bist reads as func.) Predicted against routed, in ps:

=============================== ====== ======= ========= ========
Endpoint (``u_update_skid``     Check  Start   Predicted Routed
unless named)
=============================== ====== ======= ========= ========
``out_data[79]``                setup  -11.3   10.2      9.8
``tail_data[38]``               setup  -6.1    7.2       4.5
``tail_data[49]``               setup  -4.7    15.8      10.5
``u_regfile.copies_event[1]``   setup  0.0     5.0       0.3
``tail_valid``                  setup  1.4     3.5       2.1
``tail_data[37]``               setup  2.2     6.6       4.3
``tail_data[54]``               setup  20.4    3.2       0.5
``tail_data[54]``               hold   -1.4    5.3       6.4
``out_data[41]``                hold   -2.3    3.6       3.7
``out_data[38]``                hold   -1.7    4.3       4.4
``out_data[51]``                hold   -1.3    3.5       3.6
``out_data[35]``                hold   -0.7    1.9       4.1
``tail_data[61]``               hold   -0.8    1.4       2.7
``out_data[70]``                setup  4.5     -         -0.4
=============================== ====== ======= ========= ========

Hold came out as predicted or better on every endpoint mended (within 2.2
ps). Setup came out up to 5.3 ps worse than predicted where a swapped
cell's nets were long and routed again (``hold32065``, on
``copies_event[1]``'s path, and the update-valid buffers ``fanout14359``
and ``hold32056``), and ``out_data[70]``, which no swap named, lost 4.8 ps
behind the rerouted input net of ``fanout14359`` (9 ps of wire). The final
stage read -3.0 ps of setup at SS in the flow's mode, 43,024 cells. It
wrote the database, DEF, netlist and parasitics, and then stopped on its
last line, since its script was edited while it ran (for the second
round). Once the second round (top-route-12) was rejected, ``make
top-final`` ran the final stage again from this run's ``5_7_endpoints``,
which gave the same final database byte for byte, and merged the GDS.

Sign-off of slack alone
=======================

``signoff run --only slack`` on this database (not a sign-off run, since
only one check ran; its own folder) read the stage's figures back::

    fail setup/func/SS: -0.000382 ns (at least 0), update_data[70] to u_update_skid.out_data[70]$_SDFFE_PN0P_/D; 1 of 13379 endpoints miss
    fail setup/bist/SS: -0.000382 ns (at least 0), update_data[70] to u_update_skid.out_data[70]$_SDFFE_PN0P_/D; 1 of 13379 endpoints miss
    figures: period_ns=1 setup_slack_ns=-0.000382 hold_slack_ns=0.002004

Hold passes in every mode and corner (+2.0 ps at FF in shift). A second
round on this database (top-route-12) was tried and not kept.

Whole sign-off run
==================

The whole sign-off run of this database (``signoff run`` with
``--record``, 11 cores, figures in ``runs/signoff.csv``) passed every
check but slack, 28 in all, drc with the deck on 310 of the die's 1,548
windows as before (3,622 s for drc). It read the ``signoff/pending`` rows
of top-route-10, which were renewed after it. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Slack passed 61 of its 63 items; the two open ones::

    fail setup/func/SS: -0.000382 ns (at least 0), update_data[70] to u_update_skid.out_data[70]$_SDFFE_PN0P_/D; 1 of 13379 endpoints miss
    fail setup/bist/SS: -0.000382 ns (at least 0), update_data[70] to u_update_skid.out_data[70]$_SDFFE_PN0P_/D; 1 of 13379 endpoints miss

============= ======= ====== ================== ==================
Mode          Corner  Check  top-route-10 (ps)  top-route-11 (ps)
============= ======= ====== ================== ==================
func, bist    SS      setup  -11.3 (5)          -0.4 (1)
func, bist    TT, FF  setup  passes             passes
func, bist    all     hold   passes             passes
shift         SS      hold   +8.6               +9.7
shift         TT      hold   +12.4              +13.5
shift         FF      hold   -2.3 (10)          +2.0
============= ======= ====== ================== ==================

The figure in brackets is the number of endpoints that miss. IR drop is
unchanged (1.88% on VDD, 1.76% on VSS); cell area 6,350.2 um2.

Project checks
==============

``make project-checks`` on the final netlists of this run and
slice-final-2: scan shift through 4 and 36 chains, the four-state reset
simulation, BIST on the netlist (four runs, through the TAP and the ring)
and the layout figures pass; flat timing fails on func and bist setup at
SS, with ``out_data[70]`` the worst::

    FLAT func  slow setup WNS    -24.5 TNS    -1020.2  hold WNS     14.0 TNS        0.0 ps  FAIL (304 s)
    FLAT func  fast setup WNS     10.3 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (360 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      9.7 TNS        0.0 ps  PASS (305 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.6 TNS        0.0 ps  PASS (353 s)

(bist reads as func.) Flat timing takes the late reference arrival of
``core_clk`` at SS as 706.4 ps, from a mean that takes in the slices'
registers, against 682.3 ps in the sign-off run, so it reads the port
paths about 24 ps worse; the five worst are ``out_data[70]`` (-24.5 ps),
``copies_event[1]`` (-23.8), ``tail_data[54]`` (-23.6), ``tail_data[46]``
(-22.1) and ``tail_valid`` (-22.0).

Cells and hand-off
==================

The top places 43,024 cells (``make cell-census``): 22,683 logic and
registers, 8,701 repeaters, 1,953 clock cells, 8,962 hold buffers and
delay cells, 569 port buffers; the whole block 241,968 (117% of about
206,000). 383 hold and delay cells drive nothing: 225 from top-route-7,
101 from ``5_4_modes``, 52 from top-route-10's ``5_6_port_paths`` and 5
from this run's stage (read on the final database: every BUF or HB cell
whose output net has no other pin).

``make handoff`` on this run's and slice-final-2's files: 26 files, 22
read back and passed, 4 not read (the two supply-pin netlists and the two
chain files), as before; the manifest names the commit as dirty, since
this run's records were not yet committed.

Not run or not checked
======================

The stage's predictions of setup were up to 5.3 ps too high where the
swapped cells' nets were long (above); its own routed reading, like the
sign-off run, is the figure that counts. The typical corner enters the
stage's predictions only through the bound on hold at SS and TT.
