===========================================================================
top-route-8: the sign-off modes' port checks repaired on the routed top
===========================================================================

top-route-8 added a stage to the top, ``5_4_modes``
(``flow/mgt_top/mode_eco.tcl``), between the ECO and the final stage, and
ran it and the final stage through ``make top-final`` at commit 5ed72ab on
top-route-7's ECO database, whose stages were unchanged and found up to
date. The final stage's script changed, so the slice's final stage and its
timing views ran again: their database, DEF, netlist, SDC, LEF and the
three Liberty views came out byte for byte as before, and slice-final-2
stands. The new stage ran on 12 threads (3,165 s).

Cause found in top-route-7
==========================

The flow times the top in its own mode, which gives the functional inputs
their budgets on ``core_clk`` and ``ring_clk`` only. Sign-off's shift mode
gives them the same budgets on ``tck``, from ``tck``'s mean arrival, so the
hold checks from the update, lookup and copy-ready inputs on ``tck`` were
never repaired. The record of top-route-7 took the misses for a closed
window between func setup at SS and shift hold at FF. Read per branch,
that is wrong for most of them: the func setup slack that it added was the
endpoint's worst over all its startpoints, while the hold misses come in
on the port's own branch. ``u_update_skid.out_data[57]`` missed shift hold
by 32.2 ps at FF with 125.0 ps of func setup at SS, and
``u_copy0_output.bus_data[36]`` missed by 26.7 ps with 64.7 ps. The stock
hold repair had stopped after one buffer in top-route-7's first try, since
it gives up once its worst endpoint cannot be mended.

A timing session on top-route-7's final database in the flow's mode, with
shift's zero minimum delay on ``tck`` added to every functional input,
read the sign-off shift figures back: -32.2 ps at FF on
``out_data[57]``, as sign-off, and -28.8 ps at SS against sign-off's
-26.0 ps.

The stage
=========

``5_4_modes`` reads the ECO's database and the extraction of its last
round, and

1. adds shift's zero minimum delay on ``tck`` to every functional input
   (181), as the ECO rounds do for the ring inputs;
2. moves setup-critical loads ahead of the hold buffers that delay them
   (the ECO's procedure), now judged against shift's hold as well;
3. mends each endpoint under 6 ps of hold, at SS and FF, with a delay cell
   (BUFx2, then HB1xp67 to HB4xp67) at the input pin of its worst hold path
   that has the most setup slack, sized up, and a second or third cell put
   ahead of it, until the endpoint meets the margin; a cell that leaves
   less than 10 ps of setup at its own input is sized down, or bypassed
   (its load moved back and the cell left without a load);
4. repairs setup with the stock repair, and mends hold again;
5. legalises the new cells with the others locked, and routes the changed
   nets only, as an ECO round.

A placement estimate of every net ahead of the extraction was meant to time
the changed nets better, but ``insert_buffer`` then stops on an
inconsistent parasitics state (EST-0104), so the changed nets are timed on
their pin loads, as in the ECO rounds.

The stage's figures, from its log (setup at SS, hold the worse of SS and
FF, in the flow's mode with shift's port delays added), are given in the
table below.

=========================== ========== ========== ==========
Step                        Setup (ps) Hold (ps)  Parasitics
=========================== ========== ========== ==========
start                       -38.3      -32.2      extracted
loads moved (1)             -17.3      -32.2      estimated
delay cells, first pass     -17.3      -29.4      estimated
setup repaired, cells again latches    -20.7      estimated
routed                      -30.4      -19.1      extracted
=========================== ========== ========== ==========

``latches``: the stage's worst setup after its repairs read 0.0 ps, which
is the slack of the scan lockup latches and hides the registers' figure;
the routed figure is the one to read.

::

    eco: 1 loads moved ahead of hold buffers, 59 moves undone, 1 hold buffers left without a load
    modes: hold pass 1, 241 endpoints under 6 ps
    modes: 427 delay cells placed, 68 bypassed, 150 endpoints left under the margin
    [WARNING RSZ-0062] Unable to repair all setup violations.
    modes: 165 delay cells placed, 33 bypassed, 107 endpoints left under the margin
    STAGE mgt_top modes changed nets 790 new cells 592
    STAGE mgt_top modes DRC violations 0
    STAGE mgt_top modes antenna nets 0
    STAGE mgt_top modes routed: setup -30.4 ps, hold -19.1 ps, 0 slew misses
    STAGE mgt_top final slow setup WNS -30.3 TNS -146.9 hold WNS 8.6 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 10.4 TNS 0.0 hold WNS 8.5 TNS 0.0 ps
    STAGE mgt_top final cells 42855 area 6339.5 um2

Setup lost 30 ps once routed, where the stage had read none: the nets that
it split were timed on their pin loads.

Sign-off
========

The whole sign-off run of this database (``signoff run`` with
``--record``, figures in ``runs/signoff.csv``) passed every check but
slack, 28 in all, drc with the deck on 310 of the die's 1,548 windows, as
in top-route-7. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack figures of each mode and corner are given in the table below,
against top-route-7's.

============= ======= ====== ================= ================= =====================================
Mode          Corner  Check  top-route-7 (ps)  top-route-8 (ps)  Worst path in top-route-8
============= ======= ====== ================= ================= =====================================
func, bist    SS      setup  -35.2 (2)         -27.2 (15)        ``update_data[63]`` into
                                                                 ``u_update_skid.tail_data[63]``
func, bist    TT, FF  setup  passes            passes            -
func, bist    all     hold   passes            passes            -
shift         SS      hold   -26.0 (34)        +8.6              -
shift         TT      hold   -26.8 (113)       -9.1 (1)          ``update_valid`` into
                                                                 ``u_update_skid.tail_data[65]``
shift         FF      hold   -32.2 (192)       -19.1 (68)        ``update_data[54]`` into
                                                                 ``u_update_skid.tail_data[54]``
============= ======= ====== ================= ================= =====================================

The figure in brackets is the number of endpoints that miss. The 15 setup
misses at SS add up to -95.7 ps, the 68 hold misses at FF to -594.6 ps.

What is left
============

The 68 shift hold misses at FF are all ``u_update_skid`` flops. A timing
session on the final database, in the flow's mode with shift's port delays
added, took for each miss the input pin on its worst hold path with the
most func setup slack at SS:

- 30 come in from ``update_valid``, and 22 of them have 40 to 116 ps of
  setup at such a pin, so delay there could mend them. The stage took each
  endpoint's path once, at the start of a pass: on ``tail_data[65]`` its
  first cell (HB4xp67) went ahead of ``_27972_/A1`` and a second ahead of
  that one, while the worst path had moved to another branch, and the
  endpoint stayed at -16.8 ps with 68.5 ps of setup to spare.
- 38 come in on their own ``update_data`` bit, with -3.6 to 39.2 ps of
  setup left at the best pin and up to 19.1 ps of hold missing. A delay
  cell costs more setup at SS than it gives hold at FF: ``out_data[33]``
  went from 52.4 ps of setup or more on its port branch (whole sign-off run
  of top-route-7) to 8.3 ps, and its hold from -23.9 ps to -7.6 ps, about
  44 ps of setup for 16 ps of hold. For these flops no data delay meets
  both modes.

The 15 setup misses at SS are the same flops' ``update_data`` branches
(``tail_data[63]``, ``[67]``, ``[75]`` and others), ``u_regfile.copies_event[1]``
and ``[2]`` from ``copy0_ready``, a long route to the register file that
the stock repair did not mend, ``u_copy0_output.output_owner[6]`` and
``u_lookup_skid.tail_data[25]``.

A probe ran the stage's repairs once more on this run's routed database
and extraction, without routing, with two changes: an endpoint whose
latest cell did not improve it is tried again in the next pass on its path
as it then stands, and the cells keep 20 ps of setup. On its estimates it
moved two loads (setup -30.3 ps to -10.1 ps, hold at FF -19.1 ps to
-21.6 ps), mended ``tail_data[65]`` (+9.0 ps) among others, and ended with
69 endpoints under 6 ps of hold and -23.4 ps at FF. A second round on the
routed extraction would thus mend some of the ``update_valid`` misses but
not the others. An earlier form of that change, which fetched each
endpoint's path with ``find_timing_paths -to``, aborted at once on an
assertion in OpenSTA's vertex table and was not run further.

What closes the ``update_data`` flops is on the clock side. Against the
reference register, the update flops' clock comes late at both corners,
and the 5% derates act on about 640 ps of ``core_clk`` insertion at SS and
610 ps of ``tck`` insertion at FF, with no reconvergence credit between a
port's reference register and its flop. In shift, ``tck`` reaches the
core's clock muxes through a BUFx12 midway along the 420 um between the
two mux AND gates (at x = 6 um and x = 422 um): 208 ps at FF early and
233 ps late in the sign-off hold reports, 25 ps of the hold that these
inputs lack.

The project's checks on the final netlists (``make project-checks``):
scan shift through 4 and 36 chains, the four-state reset simulation, BIST
on the netlist (four runs, through the TAP and the ring) and the layout
figures pass. Flat timing fails on func and bist setup at SS; shift hold
now passes at both corners::

    FLAT func  slow setup WNS    -51.8 TNS    -2198.7  hold WNS     16.7 TNS        0.0 ps  FAIL (232 s)
    FLAT func  fast setup WNS      9.7 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (248 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      8.6 TNS        0.0 ps  PASS (251 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.0 TNS        0.0 ps  PASS (235 s)

Flat timing's worst paths are sign-off's: ``update_data[63]`` into
``tail_data[63]`` (-51.8 ps), ``copy0_ready`` into
``u_regfile.copies_event[1]`` (-42.8 ps), ``update_data[67]`` into
``tail_data[67]``; its budgets count from a mean that takes in the slices'
registers, later than the top's, so each reads about 20 ps worse, and its
setup total grew from -207.1 ps to -2,198.7 ps as the delay cells took
setup from many input paths that sign-off still passes.

Cells
=====

The top's cells by kind (``make cell-census``) are given in the table
below. The 592 new cells are counted as hold buffers (the HB cells) and as
repeaters (the BUFx2). 326 cells drive nothing: the 224 hold buffers that
top-route-7's moves emptied, the one emptied here and the 101 delay cells
that were bypassed.

============================= ========
Kind                          Cells
============================= ========
logic and registers           22,683
repeaters added by repair     8,529
clock trees, gates and muxes  1,953
hold buffers                  8,965
port buffers                  569
tie cells                     156
placed cells                  42,855
============================= ========

The whole block holds 241,799 placed cells (117% of about 206,000). The
clocks are those of top-route-7, within 0.4 ps (``doc/integration.rst``,
clock table).

Not run or not checked
======================

The flow's own timing of the final database covers the flow's mode only,
without shift's port delays; bist, shift and the typical corner are read in
the sign-off run. The typical corner is not loaded in the flow, and its one
shift miss was first seen at sign-off. The cells left without a load were
not removed. The slice's ``signoff run --release`` was not run again, since
slice-final-2 is unchanged.

``make handoff`` ran on a copy of this run's final files
(``HANDOFF_TOP_DIR``), since the build folder went on to the next run: 26
files, 22 read back and passed (the top's SDC of func and bist read on its
netlist with -29.6 ps of setup at SS in the flow's reading, as above), and
the two supply-pin netlists and two chain files not read. Its manifest
names commit 5ed72ab as dirty, since the working tree then held the next
change to the port-check stage.
