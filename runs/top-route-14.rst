=============================================================================
top-route-14: SLVT swaps with a port-path margin for flat timing
=============================================================================

top-route-14 ran stage ``5_8_vt`` again, on the same input as top-route-13
(top-route-11's ``5_7_endpoints`` database), with two new settings of the
endpoint ECO (``flow/mgt_top/endpoint_eco.tcl``): a setup margin of 27 ps
for every endpoint whose worst setup path starts at a data input
(``TOP_VT_PORT_SETUP_MARGIN``), and up to 8 swaps an endpoint
(``TOP_VT_MAX_STEPS``). The margin for the other endpoints stays 5 ps. It
ran through ``make build/mgt_top/5_8_vt.odb`` on 4 threads while
top-route-13's sign-off run went on, then ``make top-final`` on 12.

Why a port margin
=================

In top-route-13 the top's whole sign-off run passed, but the project's flat
timing missed setup by 18.4 ps at SS on 94 update-input endpoints, each
24.1 ps under its sign-off figure: flat timing counts the port budgets from
a late reference arrival that is the mean over every core register, the
slices' included, 24.1 ps after the top's own at SS. Sign-off's margin on
these paths has to cover that offset for both to pass. The offset itself
comes from the clock (the slices' registers arrive after the top's); the
stage does not move it. 27 ps is the offset and 3 ps besides.

A path's start is read in the stage's own timer (the flow's mode with
shift's port delays): an endpoint takes the port margin where any of its
worst setup paths, one for each clock group, starts at an input port other
than a clock's. The first launch of this run read the start from the wrong
end of the path's pins (they run from the endpoint to the startpoint),
found no port endpoint, and was stopped at its first swap; the rule as
above found 104.

Figures of the stage
====================

::

    STAGE mgt_top endpoints start: 19 endpoints under 5.0 ps of setup, 0 under 2.0 ps of hold
    STAGE mgt_top endpoints 104 endpoints from input ports under 27.0 ps of setup
    STAGE mgt_top endpoints swaps 122, delay cells 0, predicted 42 under 5.0 ps of setup, 2 under 2.0 ps of hold
    STAGE mgt_top endpoints cells of the swapped Vt 122, nets routed again 0
    STAGE mgt_top 5_8_vt 1766 s

The count line names the general margin but counts each endpoint against
its own, so its 42 are port endpoints under 27 ps. The 122 swaps on 74
endpoints were 28 OA211, 25 buffers, 53 delay cells (23 HB4, 12 HB3, 8 HB2,
10 HB1), 7 NAND2, 6 AO21, one XNOR2 and one NOR2. The 42 endpoints left
under 27 ps (from +8.6 ps, ``out_data[34]``) stopped where no further swap
kept every endpoint read at 2 ps of hold: their least hold at FF is 2.0 to
9.3 ps, median 2.7 ps. The two hold figures under the margin
(``out_data[43]`` 1.97 ps, ``out_data[48]`` 2.00 ps at FF in shift) were
over it at the start and fell within the stage's 0.05 ps tolerance.

The nine sessions on the new database's extraction::

    STAGE mgt_top endpoints routed func slow setup 0.0 ps (0 under 0) hold 14.0 ps (0 under 0)
    STAGE mgt_top endpoints routed shift fast setup 825.6 ps (0 under 0) hold 2.0 ps (0 under 0)
    STAGE mgt_top endpoints routed: setup 0.0 ps, hold 2.0 ps over every sign-off mode and corner

Outside the lockup latches the worst setup is +8.6 ps at SS (top-route-13
+5.7 ps), the least hold +1.97 ps at FF in shift (+2.0). Against the flat
offset of 24.1 ps, 39 endpoints stay under it by -255.6 ps in all
(top-route-13: 94, -865.0 ps), read from the stage's SS tables. The final
stage read 0.0 ps of setup at SS in the flow's mode (the lockup latches),
hold +9.7 ps at SS and +8.5 at FF, 43,024 cells, 122 of them SLVT.

.. _top-route-14-signoff:

Whole sign-off run
==================

The whole sign-off run of this database (``signoff run`` with
``--record``, 11 cores, figures in ``runs/signoff.csv``)::

    PASS  slack        63 of 63 items passed, 296 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 2423 s
    SIGNOFF PASS mgt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed; drc ran the deck on 310 of the die's 1,548 windows, as
sign-off draws them. The worst items of slack, in ps:

============= ======= ====== =========================================================
Mode          Corner  Check  Worst (top-route-13 in brackets)
============= ======= ====== =========================================================
func, bist    SS      setup  0.0 at the lockup latch ``scan_lockup_0_1`` (0.0)
func, bist    FF      setup  +11.2 at the same latch (+11.2)
func, bist    SS      hold   +14.0 (+14.0)
func, bist    FF      hold   +8.6 (+8.6)
shift         SS      hold   +9.7 (+9.7)
shift         FF      hold   +1.97, ``update_data[43]`` into ``out_data[43]`` (+2.0)
============= ======= ====== =========================================================

IR drop is unchanged (1.88% on VDD, 1.76% on VSS), cell area 6,350.2 um2,
power 222.6 mW.

Project checks
==============

``make project-checks`` on the final netlists of this run and
slice-final-2: scan shift through 4 and 36 chains, the four-state reset
simulation, BIST on the netlist (four runs) and the layout figures pass
(43,024 cells at the top, 122 of them SLVT, 0.3%). Flat timing still fails
on func and bist setup at SS::

    FLAT func  slow setup WNS    -15.5 TNS     -235.2  hold WNS     14.0 TNS        0.0 ps  FAIL (207 s)
    FLAT func  fast setup WNS     10.3 TNS        0.0  hold WNS      5.9 TNS        0.0 ps  PASS (216 s)
    FLAT shift slow setup WNS    762.5 TNS        0.0  hold WNS      9.7 TNS        0.0 ps  PASS (199 s)
    FLAT shift fast setup WNS    825.6 TNS        0.0  hold WNS      3.6 TNS        0.0 ps  PASS (208 s)

(bist reads as func; top-route-13 -18.4 ps, total -851.3 ps.) The five
worst are the update-input endpoints that the stage left under its port
margin for hold: ``out_data[34]`` (-15.5 ps), ``out_data[49]``,
``tail_data[40]``, ``out_data[46]`` and ``out_data[52]``. What is left is
the clock's: 24.1 ps between the top's registers and the mean that takes
in the slices', against paths whose hold at FF in shift has 2 to 3 ps left.

Release bars
============

``signoff run --release`` on the same build, in a folder of its own, after
the whole run::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mgt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is not release 1.0: the build was made stage by stage over the
closure runs, not remade from an empty ``build/`` by ``make signoff``, and
the project's flat timing fails.

Outcome
=======

Kept: the whole sign-off run passes as in top-route-13, with more setup on
the port paths, and flat timing misses by 15.5 ps instead of 18.4 (total
-235.2 ps instead of -851.3). Flat timing stays open.
