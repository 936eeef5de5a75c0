=============================================================================
top-route-10: late port leaves on a nearby driver, and long wires on setup
=============================================================================

top-route-10 changed the top's two port stages and ran them again through
``make`` on 12 threads, on top-route-8's ``5_4_modes`` database (its
stages unchanged and found up to date), then the final stage:

- ``5_5_port_clock`` (``flow/mgt_top/port_clock.tcl``) gained two edits
  ahead of its branch moves, both judged on the extraction of
  ``5_4_modes`` with shift's port delays added;
- ``5_6_port_paths`` (``flow/mgt_top/port_paths.tcl``) gained a repeater
  on long nets of setup misses ahead of its other steps, and a second hold
  round with smaller margins after each of its hold rounds.

Cause found in top-route-9
==========================

Timing sessions on top-route-9's final database, one corner and one mode
at a time as sign-off reads them, gave each port register's clock path
(every buffer from the register back to the tree's root, with its input
and output arrivals), its shift hold at FF and its func setup at SS. They
read sign-off's figures back (-9.8 ps hold at FF on 31 endpoints, -15.4 ps
setup at SS on 2).

- Leaf 94 (``clkbuf_leaf_94_core_clock``, a BUFx8 with 11 loads) hung on
  ``clkbuf_4_2_0_core_clock``, a BUFx12 with 24 loads 47 um away. The wire
  to the leaf took 38 ps at FF and 37.5 ps at SS, and the leaf's input
  slew was so poor that the leaf took 30.7 ps at FF (52.4 ps at SS),
  against 17.3 ps (30.1 ps) for leaf 93, 9 um away, which has a BUFx12
  balance buffer of its own. Leaf 94's registers came 14 ps later than
  leaf 93's at FF and 2 ps later at SS: a late capture at FF, where hold
  is checked, with no matching gain at SS. Its worst register,
  ``u_update_skid.tail_valid``, missed hold by 9.8 ps at FF with 20.5 ps
  of setup at SS; at the 2.75 ps of setup at SS that a delay cell costs
  for each ps of hold at FF, no delay cell could mend it.
- Of the 22 misses behind the moved BUFx24 (``wire22199``), 5 were out of
  the reach of delay cells in the same way; the other 17 were not, but
  their endpoints kept 10 to 29 ps of setup, and the stage tries an
  endpoint only where the best pin on its path keeps 30 ps (a 20 ps margin
  and 10 ps more).
- The two setup misses, ``copy0_ready`` into
  ``u_regfile.copies_event[1]`` and ``[2]``, cross the slice row from the
  copy logic in the south band to the register file in the north band.
  Their last net ran 132 um from ``wire14964`` (in the channel at x = 346
  um) to the AND gate beside the register, took 51 ps and reached the gate
  with a 155 ps slew, so the gate took 52 ps. The stock setup repair of
  ``5_6_port_paths`` read every setup endpoint at +10.2 ps or more on its
  estimate, yet the path's cells are the same on the stage's input and on
  its routed result, where it missed by 15.4 ps. ``hold32065``, a BUFx3 hold buffer earlier on the path, can't
  be bypassed: its load ``_26853_/B`` keeps only 15.2 ps of hold at FF in
  shift, against 34.6 ps that the buffer and its wire take there.

The stages
==========

``5_5_port_clock``, on the extraction of ``5_4_modes`` with shift's port
delays added:

1. A setup path under 0 ps moves its load ahead of a hold buffer where
   the load keeps 10 ps of hold, as in the ECO rounds.
2. Late leaves. For each leaf buffer of port registers, each input and
   output of its registers is scored by the setup that it would have left
   at SS over 3 ps after buying 3 ps of hold at FF with delay cells (at
   2.75 ps of setup for each ps); the terms below zero are out of reach. A
   leaf with terms out of reach moves to the output of another leaf
   driver within 30 um, if, on the measured arrivals, that takes the sum
   out of reach below 70% of what it was and by more than 5 ps, puts no
   term out of reach that was in reach, and moves the leaf by at most 20
   ps at either corner. The leaf's new arrival is predicted as the
   driver's output arrival, 0.35 ps a micrometre of distance, and the
   leaf's own delay or the median delay of the driver's leaves of the same
   cell, whichever is shorter. One new leaf a driver.
3. The branch moves of top-route-9, on the leaves that remain.

``5_6_port_paths``: before its other steps, a net on the worst path of a
setup miss (lockup latches, which read 0 ps where they borrow time, left
out) that takes more than 30 ps from its driver to a single load, with 20
ps of hold at that load, gets a BUFx12f midway along its likely route,
upright first through a channel and then across a band (a point over a
slice, where the top has no rows, is avoided by taking the other corner,
or the net is left alone). After each hold round with margins of 6 ps of
hold and 20 ps of setup, a second round takes the endpoints still under
3 ps with margins of 3 ps and 10 ps.

Figures of the stages
=====================

``5_5_port_clock`` (4,104 s, detailed routing most of it)::

    STAGE mgt_top port_clock_start slow setup WNS -30.3 TNS -146.9 hold WNS 6.4 TNS 0.0 ps
    STAGE mgt_top port_clock_start fast setup WNS 10.4 TNS 0.0 hold WNS -19.1 TNS -599.4 ps
    port clock: leaf clkbuf_leaf_94_core_clock, 18 register terms, 233.7 ps out of reach, moves from clkbuf_4_2_0_core_clock to balance_28_clkbuf22261 (11 um): -8.8 ps at FF, +2.7 ps at SS, 35.5 ps out of reach
    port clock: leaf clkbuf_leaf_168_core_clock, 20 register terms, 8.3 ps out of reach, moves from balance_172_clkbuf22405 to balance_234_clkbuf22467 (12 um): +9.3 ps at FF, +9.0 ps at SS, 0.0 ps out of reach
    eco: 0 loads moved ahead of hold buffers, 33 moves undone, 0 hold buffers left without a load
    port clock: wire22198 (BUFx16f_ASAP7_75t_L, 8 leaf buffers) moved 97 um to (284.4, 161.8)
    port clock: wire22199 (BUFx24_ASAP7_75t_L, 13 leaf buffers) moved 117 um to (492.6, 158.6)
    STAGE mgt_top port clock nets routed again 10
    STAGE mgt_top port clock DRC violations 0
    STAGE mgt_top port clock antenna nets 0
    STAGE mgt_top port_clock slow setup WNS -31.5 TNS -179.5 hold WNS 6.4 TNS 0.0 ps
    STAGE mgt_top port_clock fast setup WNS 11.0 TNS 0.0 hold WNS -15.8 TNS -85.0 ps

Sixteen other leaves were scored and stayed: no driver within 30 um met
the rule (the leaves behind ``wire22199`` among them). The first edit
moved nothing: every move was undone, its load under 10 ps of hold or no
better in setup, read on pin loads. Read in
sessions of one corner and one mode on the stage's extraction, leaf 94's
registers came 13.5 ps earlier at FF and 0.3 ps later at SS (predicted:
8.8 ps earlier and 2.7 ps later); ``tail_valid`` went from -9.8 to +6.0 ps
of hold at FF in shift before any data repair. The hold total at FF fell
from -158.8 ps after top-route-9's clock stage to -85.0 ps.

``5_6_port_paths``, in the flow's mode with shift's port delays added
(setup at SS; hold the worse of SS and FF):

=============================== ========== ========== ==========
Step                            Setup (ps) Hold (ps)  Parasitics
=============================== ========== ========== ==========
start                           -31.6      -15.8      extracted
long-wire repeater (1)          -          -          estimated
delay cells shortened (222)     -7.4       -15.9      extracted
delay cells added (51 and 3)    -7.4       -1.7       estimated
setup repaired, steps again     0.0        -3.3       estimated
routed                          -14.1      -2.2       extracted
=============================== ========== ========== ==========

::

    port paths: net14964 took 51.1 ps to _26885_/A (setup -21.4 ps at u_regfile.copies_event[1]$_SDFF_PP0_/D): repeater at (346.9, 128.9)
    port paths: 222 delay cell steps shorter, 745 undone for hold
    port paths: 51 delay cells placed, 4 bypassed, 44 endpoints left under 6 ps
    port paths: 3 delay cells placed, 2 bypassed, 22 endpoints left under 3 ps
    [INFO RSZ-0094] Found 64 endpoints with setup violations.
    port paths: 7 delay cell steps shorter, 323 undone for hold
    port paths: 66 delay cells placed, 27 bypassed, 66 endpoints left under 6 ps
    port paths: 40 delay cells placed, 19 bypassed, 34 endpoints left under 3 ps
    STAGE mgt_top port paths changed nets 536 new cells 161
    STAGE mgt_top port paths DRC violations 0
    STAGE mgt_top port paths antenna nets 0
    STAGE mgt_top port paths routed: setup -14.1 ps, hold -2.2 ps, 0 slew misses
    STAGE mgt_top 5_6_port_paths 4539 s
    STAGE mgt_top final slow setup WNS -14.3 TNS -45.3 hold WNS 8.6 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 10.3 TNS 0.0 hold WNS 8.5 TNS 0.0 ps
    STAGE mgt_top final cells 43018 area 6349.8 um2

The repeater took ``copies_event[1]`` from -21.4 ps on the stage's
extraction to +0.03 ps once routed (a session at SS in func, one corner
loaded, on the stage's extraction). The stage's setup repair again took
hold back on its estimate (-1.7 to -3.3 ps at FF) and read setup met;
routed, setup fell to -14.1 ps, on update-port paths through delay cells
that the hold rounds had added.

A session at SS in func on the stage's extraction read five setup misses,
all ``u_update_skid`` registers: ``out_data[79]`` -11.3 ps,
``tail_data[38]`` -6.1, ``[49]`` -4.7, ``[48]`` -2.6, ``[79]`` -0.1. On the
worst, a HB1 delay cell that the stage put on the load of ``input216``
(a BUFx6f driving a 14.9 fF net to three loads) took 58.8 ps. Inserting it
dropped the parasitics of ``input216``'s net, so the stage timed the cell's
input on pin loads, without that net's wire; the 10 ps of setup that the
second hold round keeps at a new cell's input did not cover the wire that
routing put back (about 21 ps here).

Sign-off
========

The whole sign-off run of this database (``signoff run`` with
``--record``, figures in ``runs/signoff.csv``) passed every check but
slack, 28 in all, drc with the deck on 310 of the die's 1,548 windows, as
before (3,984 s for drc). It read the ``signoff/pending`` rows of
top-route-9, which were renewed after it. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack figures of each mode and corner are given in the table below,
against top-route-9's.

============= ======= ====== ================= ================== =====================================
Mode          Corner  Check  top-route-9 (ps)  top-route-10 (ps)  Worst path in top-route-10
============= ======= ====== ================= ================== =====================================
func, bist    SS      setup  -15.4 (2)         -11.3 (5)          ``update_data[79]`` into
                                                                  ``u_update_skid.out_data[79]``
func, bist    TT, FF  setup  passes            passes             -
func, bist    all     hold   passes            passes             -
shift         SS      hold   +8.6              +8.6               -
shift         TT      hold   +11.4             +12.4              -
shift         FF      hold   -9.8 (31)         -2.3 (10)          ``update_data[41]`` into
                                                                  ``u_update_skid.out_data[41]``
============= ======= ====== ================= ================== =====================================

The figure in brackets is the number of endpoints that miss. The 5 setup
misses at SS add up to -24.9 ps (top-route-9: -16.8 ps), the 10 hold
misses at FF to -10.6 ps (-91.8 ps). IR drop is as in top-route-9 (1.88%
on VDD, 1.76% on VSS), and every other check passes.

What is left
============

All 15 endpoints are ``u_update_skid`` registers on update inputs:

- setup at SS: ``out_data[79]`` -11.3 ps, ``tail_data[38]`` -6.1,
  ``[49]`` -4.7, ``[48]`` -2.6, ``[79]`` -0.1. Their paths run through the
  delay cells that this run's hold rounds added beside loads of long input
  nets, read without those nets' wire (above). A stage that measures the
  wire delay of the net that a new cell will sit on, before inserting it,
  and adds it to the setup that the cell keeps, would not have placed
  them; not tried.
- hold at FF in shift: ``out_data[41]`` -2.3 ps, ``out_data[38]`` -1.7,
  ``tail_data[54]`` -1.4, ``out_data[51]`` -1.3, ``tail_data[53]`` -0.8 and
  ``tail_data[61]`` -0.75, ``out_data[48]`` -0.71, ``[35]`` -0.69,
  ``[46]`` -0.59, ``[34]`` -0.44 (the last five from a session on the final
  database at FF in shift, one corner loaded, which read the same ten).
  All hang on leaves of the moved BUFx24 (102, 103, 116, 117) or on leaf
  115. The
  stage's last hold round left 34 endpoints under 3 ps on its estimate,
  where the best pin of each path kept too little setup for another cell.

Leaf 94's registers, which held top-route-9's worst hold misses, keep 5.0
ps or more of hold at FF in that session, and the two ``copies_event``
setup misses of top-route-9 pass.

The project's checks on the final netlists (``make project-checks``):
scan shift through 4 and 36 chains, the four-state reset simulation, BIST
on the netlist (four runs, through the TAP and the ring) and the layout
figures pass. Flat timing fails on func and bist setup at SS, on the same
five endpoints (``out_data[79]`` the worst); hold passes in every mode::

    FLAT func  slow setup WNS    -37.4 TNS    -1038.3  hold WNS     14.0 TNS        0.0 ps  FAIL (271 s)
    FLAT func  fast setup WNS      9.6 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (332 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      8.6 TNS        0.0 ps  PASS (282 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.9 TNS        0.0 ps  PASS (284 s)

Flat timing counts the budgets from a mean that takes in the slices'
registers, later than the top's, so it reads these paths about 26 ps worse
than sign-off, and more endpoints miss (setup total -1,038.3 ps, against
-709.2 ps in top-route-9).

Cells
=====

The top's cells by kind (``make cell-census``) are given in the table
below. 378 hold and delay cells drive nothing: 225 hold buffers emptied by
top-route-7's moves, 101 delay cells bypassed by ``5_4_modes`` and 52 by
this run's ``5_6_port_paths``.

============================= ========
Kind                          Cells
============================= ========
logic and registers           22,683
repeaters added by repair     8,696
clock trees, gates and muxes  1,953
hold buffers                  8,961
port buffers                  569
tie cells                     156
placed cells                  43,018
============================= ========

The whole block holds 241,962 placed cells (117% of about 206,000).

Hand-off
========

``make handoff`` on this run's and slice-final-2's files: 26 files, 22
read back and passed, 4 not read (the two supply-pin netlists and the two
chain files), as before. The manifest names commit 2c88a44 as dirty, since
the records of this run were not yet committed.

Not run or not checked
======================

The flow's own timing of the final database covers the flow's mode only,
with shift's port delays added in the port stages; bist, shift and the
typical corner are read in sign-off alone. The prediction of a moved
leaf's arrival leaves out the load that the leaf adds to its new driver;
it was read back on leaf 94 only (above). No ECO on the routed database
followed the final stage for the 15 endpoints left: its routing and a
new sign-off run did not fit the session.
