=============================================================================
top-route-15: the slices' clock trunk set on the top's mean
=============================================================================

top-route-15 adds stage ``5_9_clock_vt`` (``flow/mgt_top/slice_clock_vt.tcl``)
after ``5_8_vt``, on top-route-14's routed database, and runs the final
stage and the GDS merge on its result. It ran through
``make build/mgt_top/5_9_clock_vt.odb`` on 4 threads, then
``make top-final`` on 12 (commit 93357aa).

Why
===

In top-route-14 both levels passed their whole sign-off runs, and the
project's flat timing missed setup by 15.5 ps at SS on the update inputs:
flat timing counts the port budgets from the mean of every register, the
slices' included, and the slices' registers arrived after the top's. Read
on top-route-14's final netlists in flat timing (func, the mean of each
register's early and late arrival)::

    SS   all 34,481 registers 663.7 ps, the top's 5,969 640.9 ps, the slices' 28,512 668.5 ps
         slices 0 to 3: 680.1 to 684.8 ps, slices 4 to 7: 651.7 to 658.6 ps
    FF   all 421.3 ps, the top's 403.9 ps, the slices' 425.0 ps

A slice's registers arrive on average 245.0 ps after its clock pin at SS
and 150.4 ps at FF in flat timing, the same in all eight slices within
0.1 ps. The slice's timing view gives 238.5 ps and 147.6 ps. The view is
written without a driving cell, so its clock pin sees an ideal edge, where
the trunk's leaf gives the pin about 29 ps of slew; that is the likely
part of the difference, not measured apart. A tree balanced on the view's
figure, as the tree stage is, leaves the slices 6.5 ps late at SS.

The cause of the west-east split
--------------------------------

The slices' clock pins hang on a trunk of their own along the north band
(root, two mid buffers, two quarter buffers, four pair buffers, a leaf for
each slice, every one a ``BUFx12``). The western four slices' pins arrived
436 to 440 ps at SS, the eastern four 407 to 414 ps. Stage by stage (SS,
late arrival at each buffer's input and output, in ps)::

    root              A 125.1  Y 178.7
    west_mid          A 206.6  Y 255.9      east_mid          A 200.9  Y 247.0
    west_quarter      A 279.9  Y 333.0      east_quarter      A 268.4  Y 317.7
    west_a, west_b    A 358.0  Y 408.7      east_a, east_b    A 331.9, 339.5  Y 376.5, 386.8

Every western stage is slower, in its wire and in its cell. The router put
the western nets on M6 and the eastern ones on M4 (lengths from the final
DEF, capacitance from the extraction)::

    net                 length   layers         capacitance
    west_mid            121 um   M6 104, M5 17  22.2 fF
    east_mid            107 um   M4 102, M5 5   15.7 fF
    west_quarter        221 um   M6 206, M5 15  41.8 fF
    east_quarter        206 um   M4 205         28.0 fF
    west_a, west_b      103, 116 um  M4         17.7, 17.2 fF
    east_a, east_b      110, 103 um  M4         20.7, 14.7 fF

The M6 routes carry 25 to 40% more capacitance per micron here than the M4
ones, pin loads included, so the western buffers see slower input edges (80 to 101 ps against
60 to 90 ps) and drive more load. The trunk's nets have no routing rule of
their own, so the router was free to take either layer. The fix at the
cause is a rule for the trunk (one layer pair, width and spacing) in the
tree stage, which redoes the top from that stage; this run does not do that.

The stage
=========

The stage finds the trunk from the slices' clock pins (every buffer whose
output drives only slice clock pins, latches and trunk buffers: the 17
above), and in one session (func, both corners, the routed extraction)
reads each slice's register mean as its pin's arrival plus the flat
latency above (``TOP_SLICE_CLOCK_LATENCY_SLOW``, ``_FAST`` in
``flow/flow.mk``), against the mean of the top's own registers. Each trunk
buffer may take its SLVT twin, which has the same outline and pins, so no
cell moves and no wire changes. The stage takes the swap that most reduces
the largest slice offset at SS, where the port budgets bind setup, one at a
time, and refuses one that leaves under 10 ps of hold or 50 ps of setup on
a path from or to a slice. Its steps (SS; FF)::

    start                  slices +10.8 to +44.0 ps on the top's mean; +7.6 to +34.0
    slice_clock_root       -0.5 to +32.7; +4.0 to +30.5
    west_quarter           -0.4 to +21.3; +4.0 to +26.3
    west_mid               -0.4 to +11.4; +4.1 to +22.6
    leaf of u_slice2       -0.4 to +8.3;  +4.1 to +20.0
    west_a                 -2.5 to +6.9;  +4.1 to +20.0
    crossings (stage's session): setup 171.7 -> 175.2 ps, hold 22.5 -> 20.2 ps

Five swaps. The slices' clock pins now arrive 393.3 to 402.7 ps at SS
(9.4 ps apart, from 33.3) and 257.5 to 273.5 ps at FF (16.0 ps apart, from
26.5). At FF each swap gains about a third of what it gains at SS, so the
slices stay +4.1 to +20.0 ps after the top's mean there; no set of trunk
swaps reaches the top's mean at both corners (an additive model over all
2^17 sets of the measured single-swap gains left at best +7 ps in flat at
FF with -7 ps at SS).

The nine sign-off sessions on the new database::

    STAGE mgt_top clock_vt routed func slow setup 9.3 ps (0 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top clock_vt routed func fast setup 195.2 ps (0 under 0) hold 8.6 ps (0 under 0)
    STAGE mgt_top clock_vt routed shift fast setup 825.6 ps (0 under 0) hold 1.9 ps (0 under 0)
    STAGE mgt_top clock_vt routed: setup 9.3 ps outside the lockup latches, hold 1.9 ps over every sign-off mode and corner

Worst setup outside the lockup latches +9.3 ps at SS (top-route-14
+8.6 ps). The least hold, ``update_data[43]`` into ``out_data[43]`` at FF in
shift, went from 1.968 to 1.919 ps: the lockup latches, which share the
slices' leaves, moved earlier with them and took the top's ``tck`` mean
0.05 ps earlier. The stage ran 484 s. The final stage read the top's
``core_clk`` mean at 640.4 ps (SS) and 403.6 ps (FF), 43,024 cells, 127 of
them SLVT.

Whole sign-off run
==================

``signoff run`` with ``--record`` (11 cores, figures in
``runs/signoff.csv``)::

    PASS  slack        63 of 63 items passed, 317 s
    PASS  clocks       27 of 27 items passed, 584 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 2212 s
    SIGNOFF PASS mgt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============= ======= ====== =========================================================
Mode          Corner  Check  Worst (top-route-14 in brackets)
============= ======= ====== =========================================================
func, bist    SS      setup  0.0 at the lockup latch ``scan_lockup_0_1`` (0.0)
func, bist    FF      setup  0.0 at the same latch (+11.2)
func, bist    SS      hold   +14.0 (+14.0)
func, bist    FF      hold   +8.6 (+8.6)
shift         SS      hold   +9.9 (+9.7)
shift         FF      hold   +1.92, ``update_data[43]`` into ``out_data[43]`` (+1.97)
============= ======= ====== =========================================================

The lockup latches of the first chains now borrow at FF as well as at SS,
since their clock moved earlier with the slices' leaves; a latch that
borrows reads 0.0 and passes. The core clock's port registers lie within
42.0 ps of the mean at SS (at most 50). IR drop is unchanged (1.88% on VDD,
1.76% on VSS), power 222.6 mW.

Project checks
==============

``make project-checks`` on the final netlists of this run and
slice-final-2: 5 passed, 0 failed. Scan shift through 4 and 36 chains, the
four-state reset simulation, BIST on the netlist and the layout figures
pass as before, and flat timing now passes in every mode at both corners::

    FLAT func  slow setup WNS      0.0 TNS        0.0  hold WNS     14.0 TNS        0.0 ps  PASS (198 s)
    FLAT func  fast setup WNS      0.0 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (202 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      9.9 TNS        0.0 ps  PASS (194 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (204 s)

(bist reads as func.) The 0.0 of func setup is the lockup latches'
borrowing at both corners. Read in flat timing on the same netlists
outside the latches, the worst setup is +6.2 ps at SS (``out_data[34]``
from ``update_data[34]``, -15.5 ps in top-route-14; then
``out_data[49]`` +7.5, ``tail_data[40]`` +8.0) and +184.7 ps at FF. The
least hold at FF, 5.9 ps, lies inside the slices (a scan input of an entry
buffer, as in the slice's own run); at SS it is the top's 14.0 ps. The
means now read::

    SS   all 642.7 ps, the top's 640.8 ps, the slices' 643.1 ps   (top-route-14: 663.7, 640.9, 668.5)
    FF   all 414.2 ps, the top's 403.8 ps, the slices' 416.3 ps   (421.3, 403.9, 425.0)

so flat timing's reference is 1.9 ps after the top's own at SS (22.8 ps
before) and 10.4 ps at FF (17.4 ps).

Release bars and hand-off
=========================

``signoff run --release`` on the same build, in a folder of its own, after
the whole run (8 cores, beside other work)::

    PASS  drc          3 of 3 items passed, 2959 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mgt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` at commit 0215572 (clean) built the views of slice-final-2
and this run: 26 files, 22 read back and passed, 4 not read (the two
supply-pin netlists and the two chain files), as before.

This is not release 1.0: the build was made stage by stage over the closure
runs, not remade from an empty ``build/``.

Outcome
=======

Kept. Both levels pass their whole sign-off runs and every project check
passes, flat timing included; ``signoff/pending`` is empty. Left as they
are: the Vt stage's 27 ps port margin, set for top-route-14's offset, is
more than the 1.9 ps now asks; lowering it redoes 5_8_vt and gives back
only SLVT cells. The slices' pins at FF are 16.0 ps apart and their
registers 4.1 to 20.0 ps after the top's mean, and the trunk's nets still
have no routing rule of their own.
