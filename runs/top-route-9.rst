=============================================================================
top-route-9: the port registers' clock branches, and the port paths again
=============================================================================

top-route-9 added two stages to the top after ``5_4_modes``:
``5_5_port_clock`` (``flow/mgt_top/port_clock.tcl``), which moves clock
buffers of the port registers to their leaves, and ``5_6_port_paths``
(``flow/mgt_top/port_paths.tcl``), which mends the port paths on the new
clock arrivals. Both ran through ``make`` on 12 threads on top-route-8's
``5_4_modes`` database, whose stages were unchanged and found up to date,
then the final stage. The final stage's script changed (it reads the new
stage's database), so the slice's final stage and its timing views ran
again: the database, DEF, netlist, SDC, LEF and the three Liberty views
came out byte for byte as before (the SPEF files differ in their date line
only), and slice-final-2 stands.

Cause found in top-route-8
==========================

Timing sessions on top-route-8's final database, one corner and one mode at
a time as sign-off reads them, gave each ``u_update_skid`` register's clock
arrival and its func setup at SS and shift hold at FF. The sessions read
sign-off's figures back (-27.2 ps setup at SS on 15 endpoints, -19.1 ps
hold at FF on 68, -9.1 ps at TT on 1).

- The worst hold misses were all behind five leaf buffers (102, 103, 104,
  116 and 117) at x = 483 to 523 um, y = 153 to 168 um, beside the update
  pins. Those leaves hang on one BUFx24 (``wire22199``) that the tree
  builder left at (449, 86), 120 um from them, fed from a tree buffer at
  (479, 11). Its net is 170 um of M4 and M5 with 13 loads, and took 50 to
  56 ps from the BUFx24 to the leaves at either corner.
- Wire delay hardly changes with the corner, while cell delay at FF is
  about 60% of that at SS. Against the reference register, which sits
  behind more cells and less wire, those registers therefore came out
  later at FF (about 40 ps behind the other update registers) than at SS
  (about 35 ps). A late capture clock costs hold at FF in shift; the delay
  cells that mended it cost about 2.75 ps of setup at SS for every
  picosecond of hold at FF, so those endpoints ran out of setup first.
- Sign-off's reference register in shift at FF was a copy buffer register
  at 569 ps (early), the update register of the worst path at 709 ps
  (late): 77 ps apart before the derates.

The stages
==========

``5_5_port_clock``: a buffer of the core clock tree that drives leaf
buffers of port registers (registers that a functional input reaches
through logic alone, 674 of them) and stands more than 60 um from the
centre of its loads moves to that centre, and a repeater (BUFx16f) goes
midway on its input wire where that wire would be longer than 60 um. The
new and moved cells are legalised with every other cell locked, their
nets routed again, and the result extracted. Two buffers met the rule::

    port clock: wire22198 (BUFx16f_ASAP7_75t_L, 8 leaf buffers) moved 97 um to (284.4, 161.8)
    port clock: repeater port_clock_repeater_0 at (315.1, 124.9) on the 135 um from clkbuf_4_7_0_core_clock
    port clock: wire22199 (BUFx24_ASAP7_75t_L, 13 leaf buffers) moved 117 um to (492.6, 158.6)
    port clock: repeater port_clock_repeater_1 at (485.6, 84.6) on the 162 um from clkbuf_4_13_0_core_clock

``5_6_port_paths``: on that extraction, in the flow's mode with shift's
port delays added (as ``5_4_modes``),

1. delay cells on setup paths under 25 ps are made one size shorter at a
   time, the longest first, where every hold path through the cell keeps
   6 ps at SS and FF; only cell sizes change, so every net keeps its
   extracted parasitics;
2. hold misses under 6 ps are mended as in ``5_4_modes``, except that an
   endpoint that its cells did not mend is taken again in the next pass on
   the path that it then has, and a new cell keeps 20 ps of setup;
3. setup is repaired with the stock repair, then steps 1 and 2 again; the
   new and resized cells are legalised with the rest locked, and the
   changed nets routed.

``5_4_modes`` moved setup-critical loads ahead of hold buffers. The new
stage does not: a trial of the stage's steps on top-route-8's database
showed that a move, even one undone, leaves the nets that it touched
without their extracted parasitics, and the timer then read 16 ps of setup
gained and 140 ps of hold lost that no layout held.

Figures of the stages
=====================

``5_5_port_clock`` (3,666 s, of which detailed routing about 54 minutes
for four nets: the router's first pass covers the whole die). Port
registers against the mean clock arrival of ``core_clk``, in the flow's
mode, before and after the move::

    STAGE mgt_top port clock before slow: 674 port registers from -21.2 to +41.8 ps of the mean (640.5 ps), 11 over 40 ps
    STAGE mgt_top port clock before fast: 674 port registers from -7.6 to +46.7 ps of the mean (403.9 ps), 42 over 40 ps
    STAGE mgt_top port clock DRC violations 0
    STAGE mgt_top port clock antenna nets 0
    STAGE mgt_top port clock after slow: 674 port registers from -19.9 to +41.6 ps of the mean (640.6 ps), 10 over 40 ps
    STAGE mgt_top port clock after fast: 674 port registers from -6.3 to +39.3 ps of the mean (403.8 ps), 0 over 40 ps

Read per leaf in sessions of one corner and one mode, the registers behind
the moved BUFx24 (leaves 102, 103, 104, 116 and 117) came 13 to 17 ps
earlier at FF in shift and 4 to 8 ps earlier at SS in func; the repeater's
own delay, larger at SS, took back part of what the shorter wire gave. Their
worst shift hold at FF went from -19.1 to -2.3 ps, and their worst func
setup at SS from -27.2 to -33.8 ps, before the next stage.

``5_6_port_paths`` (3,809 s), in the flow's mode with shift's port delays
added (setup at SS; hold the worse of SS and FF):

=============================== ========== ========== ==========
Step                            Setup (ps) Hold (ps)  Parasitics
=============================== ========== ========== ==========
start                           -36.8      -15.8      extracted
delay cells shortened (199)     -21.5      -15.9      extracted
delay cells added (48)          -21.5      -10.5      estimated
setup repaired, steps 1 and 2   +10.2      -15.1      estimated
routed                          -17.0      -9.8       extracted
=============================== ========== ========== ==========

::

    port paths: 199 delay cell steps shorter, 786 undone for hold
    port paths: 48 delay cells placed, 6 bypassed, 50 endpoints left under 6 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.
    port paths: 7 delay cell steps shorter, 325 undone for hold
    port paths: 66 delay cells placed, 27 bypassed, 70 endpoints left under 6 ps
    STAGE mgt_top port paths changed nets 473 new cells 114
    STAGE mgt_top port paths DRC violations 0
    STAGE mgt_top port paths antenna nets 0
    STAGE mgt_top port paths routed: setup -17.0 ps, hold -9.8 ps, 0 slew misses
    STAGE mgt_top final slow setup WNS -17.2 TNS -20.3 hold WNS 8.6 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 10.7 TNS 0.0 hold WNS 8.5 TNS 0.0 ps
    STAGE mgt_top final cells 42971 area 6346.2 um2

Shortening cells kept every net's extraction and its figures held once
routed. The stock setup repair took back hold that the delay cells had
given (-10.5 to -15.1 ps at FF on the estimates), and the cells that the
stage added were timed on their pin loads, so setup lost 27 ps once
routed, as in ``5_4_modes``.

A probe ran the stage's repairs once more on its own routed database and
extraction, without routing: 24 more steps shorter, 10 cells added, and
after the stock setup repair hold at FF read -18.4 ps on the estimates,
worse than the -9.8 ps that it started from. A second round of the same
stage is therefore not the next step.

Sign-off
========

The whole sign-off run of this database (``signoff run`` with
``--record``, figures in ``runs/signoff.csv``) passed every check but
slack, 28 in all, drc with the deck on 310 of the die's 1,548 windows, as
before. It read the ``signoff/pending`` rows of top-route-8, which were
renewed after it. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack figures of each mode and corner are given in the table below,
against top-route-8's.

============= ======= ====== ================= ================= =====================================
Mode          Corner  Check  top-route-8 (ps)  top-route-9 (ps)  Worst path in top-route-9
============= ======= ====== ================= ================= =====================================
func, bist    SS      setup  -27.2 (15)        -15.4 (2)         ``copy0_ready`` into
                                                                 ``u_regfile.copies_event[1]``
func, bist    TT, FF  setup  passes            passes            -
func, bist    all     hold   passes            passes            -
shift         SS      hold   +8.6              +8.6              -
shift         TT      hold   -9.1 (1)          +11.4             -
shift         FF      hold   -19.1 (68)        -9.8 (31)         ``update_valid`` into
                                                                 ``u_update_skid.tail_valid``
============= ======= ====== ================= ================= =====================================

The figure in brackets is the number of endpoints that miss. The 2 setup
misses at SS add up to -16.8 ps (top-route-8: -95.7 ps), the 31 hold
misses at FF to -91.8 ps (-594.6 ps).

What is left
============

A timing session on the final database at FF in shift, one corner loaded,
read the same 31 hold misses. All are ``u_update_skid`` registers, and
each keeps 10 to 30 ps of func setup at SS at its endpoint:

- 22 behind the leaves of the moved BUFx24 (102, 103, 104, 116, 117),
  -0.2 to -6.7 ps;
- 7 behind leaf 94 and 2 behind leaf 115, -0.3 to -9.8 ps
  (``tail_valid``, ``tail_older[1]``, ``tail_data[0]`` to ``[4]``). Leaf
  94 hangs on a tree buffer 47 um away that drives 22 other loads, leaf
  115 on one 70 um away that drives three others; the stage's rule, which
  measures from a buffer to the centre of all its loads, picked neither.

The stage gave up an endpoint when the best pin on its hold path had
under 30 ps of setup (the 20 ps margin that a new cell keeps, and 10 ps
more), which leaves most of these: the routed setup fell 27 ps short of
the stage's estimate, and a smaller margin would have turned the hold
misses into setup misses. The two setup misses are
``u_regfile.copies_event[1]`` and ``[2]`` from ``copy0_ready``: a long
route to the register file, through a BUFx3 hold buffer that the flow's
hold repair placed and that the stage's shortening does not size (it
takes the BUFx2 and HB cells only).

Two probes on the final database, in the stage's timing (flow mode with
shift's port delays, SS and FF, estimates for changed nets), without
routing:

- ``hold32065`` also drives the route's long wire: sized down to BUFx2 it
  took ``copies_event[1]`` from -17.2 to -29.4 ps. The endpoint has 72.3 ps
  of hold and the buffer's output 15.2 ps, so moving that load ahead of the
  buffer is the likely mend; it was not tried.
- The stage's hold repair with a 3 ps hold margin and a 5 ps setup margin
  placed 54 cells, bypassed 25 and still left 35 endpoints under 3 ps:
  delay cells alone do not close the 31.

The project's checks on the final netlists (``make project-checks``):
scan shift through 4 and 36 chains, the four-state reset simulation, BIST
on the netlist (four runs, through the TAP and the ring) and the layout
figures pass. Flat timing fails on func and bist setup at SS; hold passes
in every mode::

    FLAT func  slow setup WNS    -40.1 TNS     -709.2  hold WNS     16.7 TNS        0.0 ps  FAIL (293 s)
    FLAT func  fast setup WNS     10.0 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (319 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      8.6 TNS        0.0 ps  PASS (293 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.3 TNS        0.0 ps  PASS (258 s)

Flat timing's worst path is sign-off's, ``copy0_ready`` into
``u_regfile.copies_event[1]`` (-40.1 ps); its budgets count from a mean
that takes in the slices' registers, later than the top's, so it reads
about 25 ps worse. Its setup total fell from -2,198.7 ps to -709.2 ps.

Cells
=====

The top's cells by kind (``make cell-census``) are given in the table
below. 359 cells drive nothing: 225 hold buffers emptied by top-route-7's
moves, 101 delay cells bypassed by ``5_4_modes`` and 33 by this run's
``5_6_port_paths``.

============================= ========
Kind                          Cells
============================= ========
logic and registers           22,683
repeaters added by repair     8,639
clock trees, gates and muxes  1,955
hold buffers                  8,969
port buffers                  569
tie cells                     156
placed cells                  42,971
============================= ========

The whole block holds 241,915 placed cells (117% of about 206,000).

Hand-off
========

``make handoff`` on this run's and slice-final-2's files: 26 files, 22
read back and passed, 4 not read (the two supply-pin netlists and the two
chain files), as before. The manifest names commit 9861393 as dirty, since
the records of this run were not yet committed.

Not run or not checked
======================

The flow's own timing of the final database covers the flow's mode only,
with shift's port delays added in the two port stages; bist, shift and the
typical corner are read in sign-off alone. The test description
(``doc/test.rst``) was not regenerated: the chains are those of
top-route-6. The sign-off run was not repeated with the renewed pending
rows; they change only the reason text of the open items. A further clock
stage for leaves 94 and 115, and a narrower setup repair that leaves the
update ports alone, were not tried.
