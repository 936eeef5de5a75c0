==========================================================================
top-route-7: the top's ECO stage in rounds, on top-route-6's routed layout
==========================================================================

top-route-7 redid the ECO and final stages of the top through ``make
top-final`` at commit 6972e5e, from the detailed route of top-route-6,
whose earlier stages were unchanged and found up to date. The slice's ECO
stage ran again for its changed script, found nothing to repair and wrote
its database unchanged, so slice-final-2 and its views stand. The ECO and
final stages ran on 12 threads.

Causes found in top-route-6
===========================

- **Hold buffers on setup paths.** Hold repair buffers a net on its shared
  part whenever one of its loads needs delay. ``update_valid`` reached
  ``u_update_skid.tail_data[44]`` through two hold buffers (164 ps at SS)
  while that flop had 178 ps of hold slack at FF, and missed setup by
  43.7 ps. The ECO now moves a load that a hold buffer drives onto the
  buffer's input net when the load keeps 10 ps of hold at every corner and
  gains setup, and undoes the move otherwise.
- **Repair on estimates that routing does not keep.** The nets that the
  ECO changed had no parasitics until they were routed, so the repair read
  them through wire-load models. Ten pins that it had met came out up to
  432 ps slow, and setup lost 34 ps. The stage now repairs in rounds, each
  in a process of its own on the routed and extracted database of the
  round before, and the top gets two.
- **Shift hold on the ring inputs was never repaired.** The flow's mode
  times the ring inputs against ``ring_clk`` alone. Each round now adds
  shift's zero minimum delay on ``tck`` to the ring inputs.

A first try added shift's minimum delays on ``tck`` to every functional
port. On the update inputs the reference register then sat 140 ps ahead
of ``u_update_skid``'s ``tck`` arrival (-21.4 ps at FF on
``tail_data[40]``), on paths whose setup on ``core_clk`` left no room, and
the hold repair stopped after one buffer (-66.1 ps at FF and -46.0 ps at
SS after its repairs, on estimates). It was stopped during its first
round's routing, and only the ring inputs keep the delay.

ECO rounds
==========

The figures of each step, from the stage's log, are given in the table
below (setup at SS, hold the worse of SS and FF; estimates until a round's
routing).

=========================== ========== ========== ============ ==========
Step                        Setup (ps) Hold (ps)  Slew misses  Parasitics
=========================== ========== ========== ============ ==========
round 1, start              -99.7      -130.9     17           extracted
round 1, clocks aligned     -182.7     -66.8      -            estimated
round 1, loads moved        -22.8      -66.8      -            estimated
round 1, repaired           0.0        -5.9       0            estimated
round 1, routed             -150.4     -12.8      14           extracted
round 2, loads moved        -143.4     -6.0       -            estimated
round 2, repaired           0.0        +3.8       0            estimated
round 2, routed             -39.4      +5.5       0            extracted
final, func mode            -38.3      +4.9       0            extracted
=========================== ========== ========== ============ ==========

::

    clock eco: 176 groups of 1429 off the mean of 632.4 ps by half a buffer or more, 16 buffers added, 0 taken out, 22 of 43 late groups hung higher
    eco: 258 loads moved ahead of hold buffers, 39 moves undone, 147 hold buffers left without a load
    STAGE mgt_top eco changed nets 1229 new cells 306
    STAGE mgt_top 5_3_eco_round1 3471 s
    eco: 79 loads moved ahead of hold buffers, 160 moves undone, 77 hold buffers left without a load
    STAGE mgt_top eco changed nets 397 new cells 47
    STAGE mgt_top 5_3_eco_round2 3153 s
    STAGE mgt_top final slow setup WNS -38.3 TNS -67.5 hold WNS 9.7 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 8.6 TNS 0.0 hold WNS 4.9 TNS 0.0 ps
    STAGE mgt_top final cells 42263 area 6292.0 um2

Round 1 lost 150 ps once routed. Its worst path ran from ``copy0_ready``
through a hold buffer (HB4xp67) that its hold repair had put on a 12 fF
wire: the repair read 114 ps for it on the pin loads alone, and the routed
net took 190 ps. Round 2 repaired that on the extraction and ended with
two misses, both on input ports:

- ``update_data[63]`` into ``u_update_skid.tail_data[63]``, -38.3 ps. Its
  flop needs the hold delay (12.9 ps of hold at FF in top-route-6), and
  round 2 added one more hold buffer (106 ps at SS) on an estimate.
- ``copy0_ready`` into ``u_regfile.copies_event[1]``, -29.2 ps, through the
  same net as above, resized to BUFx2.

Both are ports whose zero minimum delay needs hold delay at FF while their
450 and 550 ps budgets leave little at SS, once the 5% derates apply to
about 640 ps of clock insertion with no reconvergence credit between the
port's reference register and its flop.

The moves leave hold buffers without a load: 147 in round 1 and 77 in
round 2, 224 cells that drive nothing. The timer stopped on a failed
assertion when an emptied buffer was deleted in the same session, so they
stay. A later round could remove them in its own process before timing.

A probe on round 1's database showed that estimating every net by
placement first and then reading the extraction leaves the extracted
figures as they were (-165.8 ps either way) and gives a net that the
repair changes a placement estimate: a buffer inserted on the 12 fF net
saw 11.4 fF on its output, where the stage had seen the pin load alone.
That is the next change to the stage.

Sign-off
========

The whole sign-off run of this database (``signoff run`` with
``--record``, figures in ``runs/signoff.csv``) passed every check but
slack, 28 in all, drc with the deck on 310 of the die's 1,548 windows.
electrical passes now: the 10 pins over the slew limit in top-route-6 are
gone. The drop is 1.88% on VDD and 1.76% on VSS, as in top-route-6. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The open check, with the figures of each mode and corner that miss:

============= ======= =========== ============ ==========================================
Mode          Corner  Check       Worst (ps)   Endpoints, worst path
============= ======= =========== ============ ==========================================
func, bist    SS      setup       -35.2        2, ``update_data[63]`` into
                                               ``u_update_skid.tail_data[63]``
shift         SS      hold        -26.0        34, ``copy0_ready`` into
                                               ``u_copy0_output.bus_data[36]``
shift         TT      hold        -26.8        113, the same
shift         FF      hold        -32.2        192, ``update_data[57]`` into
                                               ``u_update_skid.out_data[57]``
============= ======= =========== ============ ==========================================

The shift misses moved from the ring inputs, which now pass, to the update
and copy-ready inputs. The moves ahead of hold buffers took delay from
those inputs where the flow's mode, which times them on ``core_clk`` only,
showed hold to spare, while shift times them on ``tck``, whose insertion
at SS is 920 ps against 640 ps for ``core_clk``, so the derates ask more
hold delay of them. The first try of this run found the same conflict in
the flow: with shift's delay on these inputs, their hold on ``tck`` at FF
and their setup on ``core_clk`` at SS left no window. Against top-route-6,
func setup improved from -43.7 ps to -35.2 ps, func hold at FF from
-11.3 ps to a pass and shift hold at SS from -57.7 ps to -26.0 ps, and
shift hold at FF went from -39.5 ps to -32.2 ps.

A timing session on the sign-off run's database and parasitics, in func,
added each input-port endpoint's setup slack at SS and hold slack at FF.
That window is -8.8 ps on ``u_update_skid.tail_data[63]`` and 26 to 36 ps
on the next ten ``u_update_skid`` flops, while shift asks those inputs for
about 30 ps more hold at FF. No placement of hold delay can then meet both
modes: the reference register and the port flops have to come closer in
their clock arrivals at both corners, or the insertion that the derates
act on has to shrink.

The project's checks on the final netlists (``make project-checks``):
scan shift through 4 and 36 chains, the four-state reset simulation and
BIST on the netlist (four runs, through the TAP and the ring) pass. Flat
timing fails, with func and bist setup at -58.8 ps at SS (hold passes) and
shift hold at -6.2 ps at FF::

    FLAT func  slow setup WNS    -58.8 TNS     -207.1  hold WNS     17.0 TNS        0.0 ps  FAIL (277 s)
    FLAT func  fast setup WNS      7.9 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (296 s)
    FLAT shift slow setup WNS    762.9 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (273 s)
    FLAT shift fast setup WNS    825.9 TNS        0.0  hold WNS     -6.2 TNS      -44.5 ps  FAIL (270 s)

The top's cells by kind (``make cell-census``) are given in the table
below. The hold buffers count the 224 that drive nothing.

============================= ========
Kind                          Cells
============================= ========
logic and registers           22,683
repeaters added by repair     8,276
clock trees, gates and muxes  1,953
hold buffers                  8,626
port buffers                  569
tie cells                     156
placed cells                  42,263
============================= ========

The clock cells by tree are given in the table below. Both functional
trees lie behind the clock muxes, so every cell of theirs is shared with
``tck``.

============================= ========
Clock ports                   Cells
============================= ========
``core_clk`` and ``tck``      1,805
``ring_clk`` and ``tck``      33
``tck`` alone                 95
mux selects (``test_mode``)   20
============================= ========

The clocks at the final stage are given in the table below (registers of
the top, slices' pins apart).

=========== ======= ========== ========== ============
Clock       Corner  Mean (ps)  Spread     Slice pins
=========== ======= ========== ========== ============
core_clk    SS      640.5      322.3      406.3 to 437.4
core_clk    FF      403.9      211.9      260.9 to 285.4
ring_clk    SS      151.9      21.9       -
tck         SS      919.5      310.9      700.9 to 731.9
tck         FF      608.1      182.1      477.3 to 501.8
=========== ======= ========== ========== ============

Not run or not checked
======================

The first try of this run was stopped during its first round's routing,
and the second try's log replaced its own, so its figures were read from
that log while it ran. The flow's own
timing of the final database covers the flow's mode only, with the test
pins free and the ring inputs' shift delay added; bist, shift and the
typical corner are read in the sign-off run. Whether the slice's own paths
keep their margins inside flat timing was not read, since the check lists
only its worst paths. The next run needs the shift mode's port delays on
``tck`` in the moves and the hold repair, placement estimates for the nets
that a round changes, the emptied hold buffers removed in a later round,
and, for the input ports' window, less clock insertion and the port flops
aligned at both corners.
