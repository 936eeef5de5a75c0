=====================================================================
top-route-6: the top through make, with the clock aligned once routed
=====================================================================

top-route-6 took the top from synthesis to GDS through ``make top-final``,
with the slices of slice-final-2, so every stage has its signature record.
It ran from commit 37d1ed9 to the tree stage, and the ECO stage read the
clock-alignment script of commit 78604b8. Synthesis to global routing ran
on 8 threads, detailed routing, the ECO stage and the final stage on 12.

Causes found in top-route-5
===========================

- **The slices' clock pins split by slice.** The tree stage's far-sink
  step gives a register whose clock pin sees over 45 ps of slew a buffer
  halfway from its driver. It took the slices' clock pins for registers
  and measured from the block's origin, its south-west corner, so the odd
  slices' buffers were legalised into the channels halfway down the
  slices and their clock wires ran down and back. The balancing step then
  put one more buffer ahead of each even slice on the placement estimate,
  which routing did not keep. The slices are now left out of the step, and
  each slice pin gets its own leaf buffer under the eighth-point buffers.
- **The copy buffers' gated leaves were late.** Two stages produced them:
  the far-sink buffers stood one stage below their leaf buffer, and the
  ``stored_valid`` flops behind them hung on a long repaired clock wire. A
  far buffer now takes its input from its leaf buffer's input net.
- **Shift hold was never repaired.** The flow's own mode put hold false
  paths between the core's, the ring node's and the TAP's registers on
  ``tck``, which the sign-off shift mode times. They are gone, so the
  flow's repairs see those paths as shift does.
- **Placement left port buffers far from their pins** (``copy1_data[127]``
  137 um from its BUFx2). Every port's buffer now moves next to its pin at
  the tree stage, and outputs become BUFx4.
- **The clock groups were aligned on placement estimates only.** The ECO
  stage now measures them on the extracted parasitics
  (``flow/mgt_top/clock_eco.tcl``): each early group gets buffers, each
  late one gives up its balancing buffers or, two buffers late, is hung on
  a nearby clock net that arrives early enough; the slices' root chain and
  the ``tck`` chains ahead of the TAP and the ring node are lengthened or
  shortened by whole buffers, at the delay of one buffer measured on the
  routed chains (22.5 ps at SS).
- The slices' registers and the top's are put on one mean (no lag), so
  that flat timing and the top count the port budgets from the same
  arrival.

The bump array was also centred on the slice row (first column at
47.63 um), which the sign-off ir check on top-route-5's database put at
1.89% on VDD and 1.77% on VSS.

Stages
======

The figures of each stage, at SS unless marked, are given in the table
below (the tree and repair stages on placement estimates, global routing
on its own parasitics, the rest on extracted ones).

==================== ========== ========== =========== ========== =========
Stage                Setup (ps) Hold SS    Hold FF     Instances  Time (s)
==================== ========== ========== =========== ========== =========
placement            -41.6      +12.9      -           42,093     604
tree                 -134.4     -218.0     -155.5      -          586
tree repair          -19.0      -25.1      -45.1       47,687     716
global routing       -65.3      -61.2      -32.1       -          3,022
detailed routing     -99.7      -111.3     -59.6       237,736    3,998
ECO                  -34.4      -1.4       -11.3       238,029    3,226
final, func mode     -46.0      -1.4       -11.3       42,096     201
==================== ========== ========== =========== ========== =========

The tree stage aligned the gated registers with 10 buffers, balanced 106
groups with 273 buffers, and aligned ``tck`` at the TAP's, the ring node's
and the core's registers within 9 ps (33 and 26 buffers). The repair on
the tree placed 964 hold buffers and met its margin before detailed
placement. The slices' clock pins arrived at 468.7 to 470.6 ps at the tree
stage and 480.3 to 494.4 ps at global routing.

Global routing repaired hold ahead of routing on placement estimates made
with the platform's clock wire resistance (51 ohm/um), not the M5 figure
that the tree stages use. It read -296 ps and placed 21 buffers. Its setup
repair took -235.5 ps to -65.3 ps, as in top-route-5 (-215.0 to -68.6 ps).
The long clock wires decide the difference between the estimates and the
routed figures: on a global route of the repaired tree, the wire ahead of
the TAP's tree root took 145 ps and the root 124 ps, and the core tree's
arrivals spread over 397 ps, against 335 ps on the estimate.

ECO stage
=========

::

    clock eco: one BUFx12 in a chain takes 22.5 ps at SS
    clock eco: top registers 632.4 ps, slice registers 660.5 ps at SS
    clock eco: tck at the core's registers 911.2 ps, the ring node's 973.7 ps, the TAP's 1029.0 ps at SS
    clock eco: 176 groups of 1429 off the mean of 632.4 ps by half a buffer or more, 16 buffers added, 0 taken out, 22 of 43 late groups hung higher
    clock eco: the slices' root chain could not take -1 buffers
    clock eco: 5 buffers taken out of test_align_tap_*
    clock eco: 3 buffers taken out of test_align_ring_*
    STAGE mgt_top eco_repaired slow setup WNS 0.0 TNS 0.0 hold WNS -28.8 TNS -39.7 ps
    STAGE mgt_top eco changed nets 890 new cells 186
    STAGE mgt_top eco DRC violations 0
    STAGE mgt_top eco slow setup WNS -34.4 TNS -197.2 hold WNS -1.4 TNS -1.4 ps
    STAGE mgt_top eco fast setup WNS 10.8 TNS 0.0 hold WNS -11.3 TNS -18.4 ps

Routing the 890 changed nets again took 34 ps back from the repaired
setup. Against top-route-5 the routed top ends 29 ps better in setup and
24 ps better in hold at FF in the flow's mode. Of the 43 late groups, 21
found no clock net within 80 um that arrives early enough, most of them
leaf buffers of the south band's centre (``clkbuf_leaf_197`` to ``204``,
47 to 113 ps late). The slices stay about 20 ps behind the top's registers,
since their root chain had no buffer left to give up.

Final stage
===========

::

    STAGE mgt_top final slow core_clk registers 5969 mean 640.2 min 428.7 max 749.8 spread 321.1 ps
    STAGE mgt_top final slow tck registers 6245 mean 910.4 min 746.4 max 1069.0 spread 322.6 ps
    STAGE mgt_top final slow setup WNS -46.0 TNS -390.3 hold WNS -1.4 TNS -1.4 ps
    STAGE mgt_top final fast setup WNS 10.8 TNS 0.0 hold WNS -11.3 TNS -11.5 ps
    STAGE mgt_top final cells 42096 area 6277.1 um2

The core-clock minimum is the 32 lockup latches at the slices' scan inputs,
which are clocked from their slice's pin net on purpose. The slices' clock
pins arrive at 406.3 to 437.3 ps at SS, the four western slices 25 ps after
the four eastern ones (80 ps between even and odd slices in top-route-5).

The worst setup path runs from ``update_valid`` into
``u_update_skid.tail_data[44]``. The port's 550 ps count from the
reference register's late arrival (684.0 ps, with the 5% derate) and the
capture flop's early arrival is 632.7 ps, with no reconvergence credit
between the two, so the derates on about 640 ps of insertion take about
50 ps from the path. It also holds two hold buffers (164 ps) that the
input's zero minimum delay called for at FF. The quiet-count paths of
top-route-5 now meet setup with 33.0 ps to spare (``stored_valid`` of
``g_copy_buffer[2]`` into ``u_bist_control.quiet_count[0]``), more than
the 25 ps below which a register stage would be added.

The top's cells by kind (``make cell-census``) are given in the table
below.

============================= ========
Kind                          Cells
============================= ========
logic and registers           22,683
repeaters added by repair     8,207
clock trees, gates and muxes  1,953
hold buffers                  8,528
port buffers                  569
tie cells                     156
placed cells                  42,096
============================= ========

Sign-off
========

The whole sign-off run of this database (``signoff run`` with
``--record``, figures in ``runs/signoff.csv``) passed 27 checks: lock, size,
design, structure, placement, crossings, grid, equiv, bench, macros,
parasitics, corners, coverage, power, gatesim, lvs, exceptions,
constrained, clocks, sdc, routing, rtl, ir, mutants, drc (the deck on 310
of the die's 1,548 windows), levels and goals. The verdict line::

    SIGNOFF OPEN mgt_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the same database was stopped after its clocks and ir
checks had failed only on their rows in ``signoff/pending``, which
nothing failed under any more; the rows were removed and the run started
again.

The two open checks, with the figures of each mode and corner that miss:

============= ======= =========== ============ ==========================================
Mode          Corner  Check       Worst (ps)   Endpoints, worst path
============= ======= =========== ============ ==========================================
func, bist    SS      setup       -43.7        17, ``update_valid`` into ``u_update_skid``
func, bist    FF      hold        -11.3        2, ``u_update_skid.out_data`` into a
                                               dispatcher scan input
shift         SS      hold        -57.7        22, ``ring_in_valid`` into the ring node
shift         TT      hold        -41.0        36, the same
shift         FF      hold        -39.5        194, the ring inputs into the ring node
every mode    SS      slew        432 (limit   10 pins, worst ``fanout21383/A``
                                  320)
============= ======= =========== ============ ==========================================

In shift the ring inputs' zero minimum delay counts from a register near
tck's mean arrival (851.5 ps early at SS), and the ring node's registers
are clocked at 962.8 ps late through the ring's tck chain. The flow's mode
times the ring inputs against ``ring_clk`` alone, so no stage repaired them
on ``tck``.

Against top-route-5: clocks now passes (port skew within 50 ps), ir passes
(1.88% on VDD, 1.76% on VSS, against 2.03% and 2.01%), the four output
pins are within the slew limit, shift hold between the register file and
the TAP passes, and setup improved from -63.7 ps to -43.7 ps and hold at FF
from -35.4 ps to -11.3 ps.

The project's checks on the final netlists (``make project-checks``):
scan shift through 4 and 36 chains, the four-state reset simulation, BIST
on the netlist (four runs, through the TAP and the ring) and the layout
figures pass (36 chains of 954 to 959 flops, longest 100.0% of the mean;
0% SLVT). Flat timing fails: func and bist setup -66.2 ps at SS and hold
-11.3 ps at FF, shift hold -24.1 ps at SS and -14.3 ps at FF, on the same
paths as the sign-off run. ``make handoff`` read back 22 of its 26 views
and passed them.

Not run or not checked
======================

The ECO stage's clock steps estimate the wires that they add, so the
figures after them are known only from the final extraction. Whether the
slice's own paths keep their margins inside flat timing was not read,
since the check lists only its worst paths. The next run needs a trunk
along the strip with its own routing rule, the global-routing stage's hold
repair on the tree's clock wire figure, and the shift mode's port checks
on ``tck`` in the flow's repair.
