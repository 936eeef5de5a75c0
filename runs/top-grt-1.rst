=====================================================================
top-grt-1: the layers of the slices' clock trunk, probes
=====================================================================

top-grt-1 is a set of probes, not a flow run. ``make top-probe-trunk-layers``
(``flow/mgt_top/trunk_layers_probe.tcl``, 4 threads, on the databases of
top-route-15) reads the trunk's routed layers and extracted load, then
routes the tree stage's database (``5_cts``) globally twice, with the clock
nets on the flow's M4-M7 and on M4-M5, and reads the trunk's layers and the
slices' clock pin arrivals on global-route parasitics. It writes no database
of the flow and no stage reads it.

Why
===

At FF the slices' clock pins stay 16.0 ps apart in top-route-15 (10 ps
asked), and the slices' registers +4.1 to +20.0 ps after the top's mean: the
SLVT swaps of stage ``5_9_clock_vt`` gain about a third as much at FF as at
SS. The cause found there is the router's choice of layer: the western
trunk nets ran on M6 and the eastern ones on M4. The fix at the cause is a
layer rule for the trunk, which redoes the top from the tree or global-route
stage (about ten hours through ``make``). This probe asks what such a rule
would do before a run is spent on it.

The routed trunk (top-route-15, ``5_9_clock_vt``)
=================================================

Routed length by layer (the database) and wire capacitance at SS (the
stage's extraction), pins not counted::

    net            length   layers                   wire    per um
    root           223 um   M6 206, M5 17            42.4 fF  0.190
    west_mid       121 um   M6 104, M5 17            22.2 fF  0.183
    east_mid       107 um   M4 102, M5 5             15.7 fF  0.147
    west_quarter   221 um   M6 206, M5 15            41.8 fF  0.189
    east_quarter   206 um   M4 205                   28.0 fF  0.136
    west_a         103 um   M4 102                   17.7 fF  0.171
    west_b         116 um   M4 103, M5 13            17.2 fF  0.148
    east_a         110 um   M4 103, M5 7             20.7 fF  0.188
    east_b         103 um   M4 102                   14.7 fF  0.142
    leaves (8)     17-18 um M2 9-11, M3 6-8          2.3 to 3.2 fF

The M6 routes carry 0.18 to 0.19 fF/um; the M4 routes 0.14 to 0.19, as
their neighbours differ. The western pair buffer's net is 13 um longer than
the eastern one (a jog on M5), so the two halves are not mirror images in
length either.

Global routes of the tree stage's database
==========================================

Both routes finished with no overflow (total wire 708,030 um on M4-M7,
708,580 um on M4-M5)::

    net            clock on M4-M7            clock on M4-M5
    root           M6 207, M5 21             M4 205, M5 15, M2 5
    west_mid       M6 104, M5 14             M4 104, M5 7, M3 7, M2 1
    west_quarter   M6 207, M5 23             M4 206, M5 9, M3 11, M2 3
    west_b         M4 104, M5 23             M4 67, M6 38, M5 25
    east side      M4, as routed             unchanged
    leaves         M2 and M3                 M2 and M3

With the clock held to M4-M5, the root, the western mid and quarter nets
move to M4, and the trunk is on one layer from the root to the pair buffers,
except the western pair net, which takes 38 um of M6. That net and the
slices' leaves run outside the clock range, although the database marks
every trunk net as a clock net and the western pair net has the same
buffers and loads as the other three: the global router does not hold every
clock net to the clock range. Why was not read from its code.

Slices' clock pins on global-route parasitics (func, ps)::

                 top mean   pins (u_slice0 .. u_slice7)                         apart
    M4-M7  SS    712.7      480.9 480.5 491.5 489.2 494.6 493.7 491.5 491.1    14.1
           FF    453.3      307.8 307.4 317.2 314.8 320.3 319.5 317.6 317.2    13.0
    M4-M5  SS    717.6      523.4 523.6 532.5 532.9 510.4 509.5 507.1 506.7    26.3
           FF    456.3      345.9 346.1 353.5 353.8 333.8 333.0 330.9 330.5    23.3

These figures do not judge the change. The global-route estimate uses the
platform's layer values (M4 0.189 fF/um and 20.3 ohm/um, M6 0.176 fF/um and
11.9 ohm/um), under which M6 is the lighter layer; the extraction found the
opposite on these nets. The estimate with the flow's layers shows no
west-east split at all (the western four 480.5 to 491.5 ps, the eastern four
491.1 to 494.6 ps), where the routed trunk had the western pins 22 to 33 ps
late before the swaps. Under the estimate, moving the west to M4 only makes
it slower.

What the global routes show
===========================

- A clock range of M4-M5 puts the trunk's root, mid and quarter nets on M4
  at both halves with no overflow and 550 um more wire; the western pair net
  still takes some M6, and a rule for it needs more than the clock range
  (a layer rule of its own or a fixed route).
- Whether one layer balances the trunk at both corners can only be read on
  a detailed route and its extraction; the global-route estimate ranks the
  layers the other way round. That probe follows.

Global and detailed route with the clock on M4-M5
=================================================

The flow's own global-route and routing stages (``grt.tcl``,
``droute.tcl``) ran on a copy of the checkout whose ``grt.tcl`` reads
``set_routing_layers -signal M2-M7 -clock M4-M5`` in place of ``-clock
M4-M7``, from the release run's ``5_cts`` database (equal to top-route-15's),
on 6 and 5 threads beside the release run, under a memory cap so that the
release run could not be starved. The reference is the release run's own
``5_2_route`` database, extracted as the ECO stage extracts.

The global-route stage, on its estimates (SS; FF; ps)::

                     setup WNS   hold WNS        tck at u_slice7's pin, SS
    clock M4-M7      -65.3       -61.2; -32.1    836.5
    clock M4-M5      -81.4       -23.5; -79.2    893.4

The reference's routed trunk, on its extraction (func)::

    SS  top mean 632.7, pins 433.4 434.1 437.4 432.9 406.5 411.2 413.8 409.0, 30.9 apart
    FF  top mean 399.7, pins 281.1 281.8 285.3 280.9 260.9 265.8 268.5 264.7, 24.3 apart
    SS  buffer outputs: west_mid 238.3, east_mid 232.1; west_quarter 311.0,
        east_quarter 299.1; west_a, west_b 382.8, 382.8; east_a, east_b 354.6, 364.4

The first detailed route was stopped by its 18 GB cap after 22 minutes
(the release run's own routing stage peaks at 20.3 GB resident). The
second, with a 22 GB cap, was stopped by it as well, in its second
optimization pass about two hours in (the cap counts the file cache too);
its first passes had left 10,098 and 1,829 violations, against 9,835 and
1,893 in the reference. So the probe gives no routed figure: the detailed
route needs the machine's memory to itself, and was not run again beside
the release run.

Result
======

Not adopted. The flow and release 1.0 keep the clock on M4-M7; the FF
figures of top-route-15 stand as the listed misses.
