=============================================================================
top-route-16: both levels rebuilt on the mended top RTL
=============================================================================

top-route-16 lays the top out again on the RTL of commit c9afea5, which
mends three faults at the top (the dispatcher's age order, the ring node's
answer to a request after an abandoned equal one, and the TAP's held
request). The flow, the constraints and the slice's RTL are those of
top-route-15. The run is not finished: the top's build takes longer than one
working session, and this record gives what it had reached when it was
written.

The run
=======

A fresh clone with ``build/`` linked to an empty folder and an empty
environment but for ``PATH``, ``FLOW_HOME`` and ``HOME``. The slice was
built first, on commit 4cc8f27 (the RTL before the mends)::

    make THREADS=8 NUM_CORES=8 slice-final slice-views

and the clone was then moved to commit 7183d11, which carries the mended RTL,
for the rest::

    make THREADS=10 NUM_CORES=10 slice-final slice-views top-final

The slice's synthesis signature covers every RTL file, so the slice was
synthesized again on the new RTL. Its netlist came out the same, and every
later slice stage was found up to date. The slice's stages ran on 8 threads,
as slice-final-2's did, and the top's on 10. The stages repeat exactly only
at the same thread count, so a rebuild of this run must use 10 threads for
the top.

The slice
=========

The 13 stage lines that the records of slice-place-2 and slice-final-2
quote appear unchanged in this run's log; only the stage times differ
(place 124 s, route 1,412 s, against 316 s and 2,603 s). On this build::

    signoff run signoff/mgt_slice.toml -j 4
    SIGNOFF PASS mgt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mgt_slice.toml --release -j 4
    SIGNOFF PASS mgt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run had no locked limits beside the clone to compare, so its lock
check was not applicable; the release run had them and its lock check
passed. Setup +8.875 ps and hold +5.921 ps, and the record check compared
20 of 20 figures with ``runs/signoff.csv``.

The top, stage by stage
=======================

Stage figures as the stages print them (SS unless marked FF, ps)::

    STAGE mgt_top place instances 42194
    STAGE mgt_top place setup WNS -1.7 TNS -2.1 hold WNS 13.2 ps
    STAGE mgt_top cts slow setup WNS -2.7 TNS -5.2 hold WNS -49.8 TNS -378.2 ps
    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt slow setup WNS -53.6 TNS -1182.4 hold WNS -115.7 TNS -2763.0 ps
    STAGE mgt_top grt fast setup WNS 0.0 TNS 0.0 hold WNS -112.8 TNS -2832.3 ps
    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0
    STAGE mgt_top eco round 1: setup -51.6 ps, hold -121.6 ps, 19 slew misses
    STAGE mgt_top eco_round1_repaired slow setup WNS 0.0 TNS 0.0 hold WNS 6.0 TNS 0.0 ps

Stage times, in seconds on 10 threads: floorplan 6, pdn 159, place 394,
tree 413, cts 482, grt 1,550, route 2,830.

The ECO's first round stopped in routing
========================================

The first round of ``5_3_eco`` repaired slew, hold and setup (1,197 nets
changed, 282 new cells), legalised the new and resized cells, and routed
the changed nets. The router's first two iterations ran 14 and 15 minutes
on 10 threads and left 5,468 and then 557 violations; 2.5 minutes into the
third it stopped::

    [ERROR DRT-1231] Pin g_copy_buffer\[3\].u_copy_buffer.g_entry\[1\].data\[7\]$_DFF_P_/SE does not have access point

and with it the stage and the make (exit 2). What was read and tried,
on databases written by a copy of the round's script at two points:
after the repair, and after legalisation and fill, just ahead of the
router:

- The register, its neighbours and all its nets (the SE net, ``net21109``,
  has 8 pins) are the same in the routed database and in the ECO's: the
  ECO neither moved nor touched them.
- The SE pin has one preferred access point in both databases, and no
  SE pin of any ``SDFHx1`` in the ECO's database lacks one.
- Routing the database written just ahead of the router, in a session of
  its own on 7 threads, stopped the same way at the same pin (5,468 and
  557 violations after the first two iterations). Running ``pin_access``
  ahead of the router changed nothing.

The cause inside the router was not found. The sign-off tool's notes on
closing (``signoff help closing``, the ASAP7 notes at 20,000 cells and
more) record the same stop on nets that an ECO had not touched, and a
remedy:
take those nets' wires off too and route again. The flow now does that
(``flow/scripts/eco_route.tcl``, commit f083b47): every ECO stage that
routes records a pin named by DRT-1231 and ends with status 3, and its
driver runs it again from its input, up to four runs, each of which first
takes off the wires of the recorded pins' nets so that the router routes
them anew from their guides. The stage then resumed from ``5_3_eco`` on
the same build (the slice's ``5_3_eco`` ran again on the new script, had
nothing to repair and left its database unchanged, so no later slice stage
ran).

Function on the current RTL
===========================

``make test`` at commit aca159c: testbench 12 of 12 runs, line and branch
coverage 100% and 100% at both levels, mutants at the top 29 of 30 and 19
of 20 (two others proved equivalent), at the slice 27 of 30 and 19 of 20.
Early sign-off of the top's constraints passes on the new synthesized
netlist.

The ECO stages with the remedy
==============================

``make THREADS=10 NUM_CORES=10 top-final`` from commit f083b47, resuming at
``5_3_eco``. Round 1 stopped on DRT-1231 at the same pin after the same
repair, and ran again with ``net21109`` routed anew; that run routed with
0 violations::

    STAGE mgt_top eco round 1 run 1 stopped on DRT-1231, runs again
    STAGE mgt_top 5_3_eco routes net net21109 anew, for pin g_copy_buffer\[3\].u_copy_buffer.g_entry\[1\].data\[7\]$_DFF_P_/SE (DRT-1231 in an earlier run)
    STAGE mgt_top eco DRC violations 0
    STAGE mgt_top eco round 1 routed: setup -56.9 ps, hold -20.6 ps, 3 slew misses
    STAGE mgt_top eco changed nets 363 new cells 100
    STAGE mgt_top eco round 2 routed: setup -71.3 ps, hold 5.1 ps, 1 slew misses
    STAGE mgt_top 5_3_eco 8253 s
    STAGE mgt_top modes routed: setup -233.9 ps, hold -15.7 ps, 0 slew misses
    STAGE mgt_top port_clock slow setup WNS -234.7 TNS -3962.5 hold WNS -21.6 TNS -26.6 ps
    STAGE mgt_top port_clock fast setup WNS 0.0 TNS 0.0 hold WNS -44.7 TNS -765.5 ps

Round 1's routing ran 14.4 minutes in each of its first two iterations
whatever the number of changed nets (1,197 in round 1, 363 in round 2),
so each ECO stage that routes costs at least half an hour here.

HB delay cells as repeaters
---------------------------

Setup after ``5_4_modes`` (-233.9 ps at SS, routed) was far worse than
the stage's 25 ps aim. Read in a timing session of the stage's database and
extraction, the worst path runs from ``update_valid`` to
``u_update_skid.tail_older[0]`` through two ``HB3xp67`` delay cells named
as fanout buffers (``fanout33660``, ``fanout33659``), each driving 8 loads
(9.1 and 5.6 fF) with 130 and 85 ps of slew, 115 and 95 ps of delay. The
top's ECO stages free the HB delay cells, which the platform bars, for
hold repair, and left them free for ``repair_design`` and the setup repair
as well: the databases hold 24 HB cells named as fanout, wire or slew
repeaters after ``5_3_eco`` and 32 after ``5_4_modes``. After ``5_3_eco``
the worst path was of another kind, ``copy0_ready`` through a hold buffer
(``hold33019``, HB4xp67) that drives 7.4 fF with 116 ps of slew, -71.5 ps.

Commit 22a5f94 bars the HB cells again around ``repair_design`` and the
setup repair in ``5_3_eco``, ``5_4_modes`` and ``5_6_port_paths``
(``flow/scripts/hold_cells.tcl``). ``5_6_port_paths`` was stopped, and the
top's stages run again from ``5_3_eco``; the figures above are of the
superseded stages and stand only as the record of the fault.

The ECO stages again, from commit 22a5f94
=========================================

``make THREADS=10 NUM_CORES=10 top-final``, resuming at ``5_3_eco``. This
time neither round of ``5_3_eco`` stopped on DRT-1231::

    STAGE mgt_top eco round 1: setup -51.6 ps, hold -121.6 ps, 19 slew misses
    STAGE mgt_top eco changed nets 1217 new cells 296
    STAGE mgt_top eco DRC violations 0
    STAGE mgt_top eco round 1 routed: setup -35.8 ps, hold -23.5 ps, 5 slew misses
    STAGE mgt_top eco changed nets 321 new cells 92
    STAGE mgt_top eco DRC violations 0
    STAGE mgt_top eco round 2 routed: setup -76.7 ps, hold 4.3 ps, 0 slew misses
    STAGE mgt_top 5_3_eco 5040 s
    STAGE mgt_top modes changed nets 717 new cells 524
    STAGE mgt_top modes routed: setup -22.4 ps, hold -17.9 ps, 0 slew misses
    STAGE mgt_top port clock nets routed again 34
    STAGE mgt_top port clock DRC violations 0
    STAGE mgt_top port_clock slow setup WNS -24.8 TNS -258.4 hold WNS -3.0 TNS -3.0 ps
    STAGE mgt_top port_clock fast setup WNS 0.0 TNS 0.0 hold WNS -43.0 TNS -822.3 ps

Against the superseded stages, ``5_4_modes`` came out at -22.4 ps of setup
in place of -233.9, and no HB cell in ``5_4_modes``'s log is named as a
fanout, wire or slew repeater. Round 2 of ``5_3_eco`` still ended 40 ps
worse in setup than it began, which ``5_4_modes`` then recovered.

Hold cells on the clock tree in ``5_6_port_paths``
--------------------------------------------------

The session that ran these stages ended during ``5_6_port_paths``, which
ran again from its start. Its hold repair (``repair_port_hold``) put three
``HB4xp67`` cells at a time ahead of one clock buffer,
``clkbuf_1_0__f_clonenet_1__23339_``, for endpoint after endpoint, while
each endpoint's hold stayed where it was::

    port paths: port_path_hold133578 ahead of clkbuf_1_0__f_clonenet_1__23339_/A (HB4xp67_ASAP7_75t_L), hold -19.8 ps, setup at its input 1093.1 ps
    port paths: port_path_hold233579 ahead of port_path_hold133578/A (HB4xp67_ASAP7_75t_L), hold -19.8 ps, setup at its input 1093.1 ps

The superseded stage had done the same 30 times or more before its
second pass found 2,000 endpoints under the margin. The stage was stopped.
Read on the ``5_5_port_clock`` database in a session with the stage's own
set-up (its script up to the repair, on 8 threads): the buffer belongs to
the tree that the clock tree stage built below tck's test clock gate
(``_42213_``, cloned as ``clone_1__42213_``), which drives the ring's clock
mux in shift. Of the 160 hold endpoints under 6 ps, 38 have a launch clock
path through that tree. The repair chooses, on the endpoint's worst hold
path, the input pin with the most setup slack, and it took the path's pins
from the launch clock's source; in the flow's mode tck also reaches data
pins through that gate, so the tree's pins there have a setup slack of
their own (1,093 ps) and won. A cell there delays the clock of the
launching and the capturing registers alike, so no endpoint gained.

Commits 59ce082 and dc1bff1 take the candidate pins only after the
launching register's clock pin, and bypass a cell that gains the hold
paths through its load less than 0.5 ps (the endpoint is then given up).
A trial of the new repair on the same database (40 cells at most, one
session of 4 threads) placed 40 cells, none on a clock tree, and took hold
at FF from -43.0 to -12.2 ps. ``5_4_modes`` chooses its pins in the same
way; its log in this run names no clock buffer as a load, and it was left
as it is. The stage then ran again from its start::

    STAGE mgt_top port paths long-wire repeaters 3
    STAGE mgt_top port_paths_trimmed slow setup WNS -4.4 TNS -20.4 hold WNS -3.0 TNS -3.0 ps
    STAGE mgt_top port_paths_repaired slow setup WNS 0.0 TNS 0.0 hold WNS 8.2 TNS 0.0 ps
    STAGE mgt_top port_paths_repaired fast setup WNS 0.0 TNS 0.0 hold WNS -13.7 TNS -128.8 ps
    STAGE mgt_top port paths changed nets 663 new cells 235
    STAGE mgt_top port paths routed: setup -9.6 ps, hold -11.2 ps, 0 slew misses
    STAGE mgt_top 5_6_port_paths 2415 s

Its four calls of the hold repair placed 91, 39, 48 and 53 delay cells and
bypassed 9, 29, 15 and 41; none was bypassed for gaining nothing, so every
bypass was of a cell that broke the setup margin at its input.

The endpoint and Vt stages, first pass
======================================

This pass ran on the ``5_5_port_clock`` database that the sign-off run below
found faulty; its figures stand as the record of the new stage's trials.
``5_7_endpoints`` reads every endpoint in each sign-off mode at each corner
(a session each, as sign-off times them) and mends what it can by swaps and
delay cells; ``5_8_vt`` swaps setup paths to SLVT; ``5_9_clock_vt`` sets the
slices' clock trunk on the top's mean::

    STAGE mgt_top endpoints routed func slow setup -5.5 ps (3 under 0) hold 8.9 ps (0 under 0)
    STAGE mgt_top endpoints routed shift fast setup 858.3 ps (0 under 0) hold -6.6 ps (3 under 0)
    STAGE mgt_top endpoints swaps 17, delay cells 7, predicted 4 under 3.0 ps of setup, 10 under 2.0 ps of hold
    STAGE mgt_top endpoints DRC violations 0
    STAGE mgt_top 5_7_endpoints 2289 s
    STAGE mgt_top endpoints swaps 205, delay cells 0, predicted 58 under 5.0 ps of setup, 7 under 2.0 ps of hold
    STAGE mgt_top 5_8_vt 1559 s
    STAGE mgt_top clock_vt nothing swapped
    STAGE mgt_top clock_vt routed: setup 4.6 ps outside the lockup latches, hold -6.4 ps over every sign-off mode and corner

The three hold misses are the update skid buffer's ``second_data[64]``,
``[66]`` and ``[67]`` at FF in shift. Read in a session of the sign-off
shift mode at FF on ``5_7_endpoints``'s database and extraction, the worst
path of ``second_data[64]`` runs from ``update_valid`` (its input delay
counted from the tck register nearest the mean, 557.1 ps) through the
valid's fan-out tree and a delay cell (``port_hold7133120``, HB2xp67) to the
register, which its clock reaches at 679.0 ps through ``clkbuf_leaf_84``
behind a balancing buffer (``eco_balance_19_clkbuf32670``, 26.5 ps): -6.6
ps. The endpoint ECO found no swap that kept its margins, and no delay
cell: its setup at SS in func was 13.9 ps, where a delay cell costs about
2.75 ps of setup at SS for each ps of hold at FF. The leaf clocks exactly
the three missing registers, ``out_data[64]``, ``[66]``, ``[67]`` and two
of the dispatcher's credit registers.

The ECO's last violations by Vt swaps (``5_10_leaf_vt``)
--------------------------------------------------------

A new stage (``flow/mgt_top/leaf_vt.tcl``, commits f731cb0 and 7cffeb8)
swaps, one buffer a round, the buffers of tck's own branch into the clock
mux above a missing register (which only shift times) and then the
register's clock leaf and the buffers above it that drive it alone, to the
same cell in SLVT, with no cell moved and no wire changed, and keeps a round
only where every endpoint keeps, in every mode at every corner, the least
of its own figure and 2 ps of hold and 1 ps of setup (the sessions time as
sign-off does). Trials on ``5_7_endpoints``'s database read the leaf and
balancing buffers' swaps as 5.0 ps of hold at FF for 11.3 ps of setup at
SS, and tck's branch buffer as 1.6 ps more in shift alone. The first
version took every endpoint under 2 ps of hold as a target, which swapped
three more leaves and broke 26 figures; the second took the leaf before
tck's branch and stopped at the balancing buffer, which left 2.2 ps of
setup against its first margin of 3 ps. The stage as committed::

    leaf Vt: u_update_skid.second_data[64]$_SDFFE_PN0P_/D hold -6.4 ps: clkbuf_1_1__f_clonenet_1__23339_ (BUFx12_ASAP7_75t_L) to BUFx12_ASAP7_75t_SL
    STAGE mgt_top leaf_vt round1 shift fast setup 858.3 ps (0 under 0) hold -5.4 ps (3 under 0)
    leaf Vt: u_update_skid.second_data[64]$_SDFFE_PN0P_/D hold -5.4 ps: clkbuf_leaf_84_core_clock (BUFx8_ASAP7_75t_L) to BUFx8_ASAP7_75t_SL
    STAGE mgt_top leaf_vt round2 shift fast setup 858.3 ps (0 under 0) hold -3.7 ps (3 under 0)
    leaf Vt: u_update_skid.second_data[64]$_SDFFE_PN0P_/D hold -3.7 ps: eco_balance_19_clkbuf32670 (BUFx12_ASAP7_75t_L) to BUFx12_ASAP7_75t_SL
    STAGE mgt_top leaf_vt round3 shift fast setup 858.3 ps (0 under 0) hold -0.3 ps (1 under 0)
    leaf Vt: u_update_skid.second_data[64]$_SDFFE_PN0P_/D hold -0.3 ps: no buffer left to swap on its clock branch
    STAGE mgt_top leaf_vt routed: setup 2.2 ps outside the lockup latches, hold -0.3 ps over every sign-off mode and corner
    STAGE mgt_top 5_10_leaf_vt 163 s

tck's branch gained 1.0 ps here where the trial read 1.6: the swap moves
the registers' mean arrival in shift, and the port budgets are counted
from the register nearest that mean. The buffer above the balancing buffer
drives 17 leaves and is not tried; every cell left on the path's data side
is LVT, and no slower cell of the same outline is loaded. One endpoint,
``second_data[64]``, is left 0.3 ps short of hold at FF in shift.

The final stage and GDS merge::

    STAGE mgt_top final slow setup WNS 0.0 TNS 0.0 hold WNS 8.0 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 0.0 TNS 0.0 hold WNS 6.3 TNS 0.0 ps
    STAGE mgt_top final utilization 64.7%
    STAGE mgt_top final cells 44084 area 6469.5 um2

(the flow's own mode, which leaves test_mode free; the lockup latches read
0.0 ps where they borrow). The slices' clock pins lie from 400.5 to
424.2 ps at SS and 264.2 to 281.9 ps at FF (``5_9_clock_vt``, which swapped
nothing), 23.7 and 17.7 ps apart.

The whole sign-off run of the first pass
========================================

``signoff run signoff/mgt_top.toml -j 11 --record --out
build/signoff/mgt_top`` on the first pass's final database, GDS and netlist
(the project checks beside it on 4 threads). It was stopped after 680 s,
once the verdicts below showed a fault of function; its drc and record
checks had not ended, and nothing was recorded::

    PASS  lock, size, placement, structure, design, grid, crossings, parasitics,
          macros, bench, electrical, corners, coverage, exceptions, constrained,
          sdc, lvs, routing
    FAIL  slack        62 of 63 items passed
            fail hold/shift/FF: -0.000337 ns (at least 0), update_valid to u_update_skid.second_data[64]$_SDFFE_PN0P_/D
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  equiv        5 of 6 items passed
            fail registers: 50 of 6221 registers' next states differ from the synthesised netlist: g_copy_buffer[6].u_copy_buffer.arrived, g_copy_buffer[6].u_copy_buffer.count[0], g_copy_buffer[6].u_copy_buffer.reset_n, ...
    FAIL  gatesim      12 of 24 items passed (every bench run on the final netlist)
    FAIL  clocks       21 of 27 items passed
            fail port_skew/func/SS/core_clk: 0.070997 ns (at most 0.05), u_regfile.copies_event[3]$_SDFF_PP0_/CLK at 0.7336, mean 0.6626; 2 of 582 port registers over
            (the same at TT and FF, in func and bist)
    FAIL  rtl          5 of 6 items passed
            fail registers: 612 of 6179 registers' next states differ from the RTL

The slack figure is the one that ``5_10_leaf_vt`` left (-0.3 ps). The
project checks had passed scan shift at the slice and the four-state reset
simulation of both levels when they were stopped.

``5_5_port_clock`` hung ungated registers on gated clocks
---------------------------------------------------------

The registers that differ are copy buffer 6's control registers on the
free-running core clock. Traced on each stage's database from the
register's clock pin up through the buffers to the first cell that is not
one: in ``5_4_modes`` the leaf ``clkbuf_leaf_129_core_clock`` hangs, through
balancing buffers and the core tree, on the core clock mux (``_42214_``); in
``5_5_port_clock`` and every later database it hangs on
``clkbuf_3_7_0_g_copy_buffer[4].u_copy_buffer.g_entry[0].u_clock_gate.gated_clk``,
behind copy buffer 4's entry 0 clock gate. The port clock stage moves a
late port leaf to another leaf driver within 30 um, and its drivers
included the buffers of the copy buffers' gated clocks; in this run it
planned five such moves (leaves 129, 153, 195, 196 and 197, the last four
onto copy buffer 3's entry 0 clock). The registers on such a leaf are then
clocked only when another entry's clock enable is set. The equivalence check
named 50 registers, all of them copy buffer 6's. The stage's own figures (clock arrivals)
could not show it, nor could any stage after it; the sign-off run's
equivalence and gate-level checks did.

Commit 0052ea1 lets a leaf move only to a driver whose clock root (the
first cell above it that is not a buffer, or the port) is the leaf's own,
and stops the stage if a moved leaf's root changed. That check, applied by
the stage's own ``clock_root`` to the leaf on the saved databases, reads::

    5_4_modes               clkbuf_leaf_129_core_clock  cell _42214_
    5_5_port_clock (faulty) clkbuf_leaf_129_core_clock  cell g_copy_buffer\[4\].u_copy_buffer.g_entry\[0\].u_clock_gate.u_icg

so it fails on the faulty move.

The stages again from ``5_5_port_clock``
========================================

``make THREADS=10 NUM_CORES=10 top-final`` from ``5_5_port_clock``. Two
more changes came before the pass that runs now:

- Commit 9fe8892 lets the stage move a leaf whose port registers lie over
  40 ps from the core clock's mean (sign-off's port skew limit is 50), to
  the driver that brings them nearest that bound, and bars any move that
  takes a port register past it. On this database it finds
  ``clkbuf_leaf_201_core_clock`` (``u_regfile.copies_event[3]`` among its 8
  registers) 20.1 ps past the bound and no driver of its root within 30 um
  that brings it nearer, so the leaf stays::

      port clock: leaf clkbuf_leaf_201_core_clock, 8 register terms, 0.0 ps out of reach, 20.1 ps past the skew limit, stays

  The leaf hangs on ``wire21969``, which the stage's far-branch rule moves
  82 um to the centre of its leaves; in the first pass the register went
  from 60.1 to 71.0 ps after the mean across this stage.
- The first run of that commit's stage counted every net as changed (44,711
  against the first pass's 34) and was stopped before routing: the root
  check's loop variable overwrote the nets' pins read before the edits.
  Commit 28546fd renames it; the stage then routes 28 nets again.

The five moves onto gated clocks are gone: leaves 195 and 153 move to
``eco_balance_56_clkbuf32707`` and ``eco_balance_55_clkbuf32706``, and
leaves 129, 196 and 197 stay. The stage::

    STAGE mgt_top port clock nets routed again 28
    STAGE mgt_top port clock DRC violations 0
    STAGE mgt_top port clock antenna nets 0
    STAGE mgt_top port clock after slow: 681 port registers from -25.7 to +77.7 ps of the mean (662.1 ps), 2 over 40 ps
    STAGE mgt_top port clock after fast: 681 port registers from -6.9 to +74.0 ps of the mean (421.3 ps), 2 over 40 ps
    STAGE mgt_top port_clock slow setup WNS -14.4 TNS -123.7 hold WNS 12.0 TNS 0.0 ps
    STAGE mgt_top port_clock fast setup WNS 0.0 TNS 0.0 hold WNS -12.5 TNS -195.2 ps
    STAGE mgt_top 5_5_port_clock 2423 s

So the port skew stays open: the two port registers over 40 ps are now
77.7 ps after the mean at SS, against 50. Read on ``5_4_modes``'s database:
``clkbuf_leaf_201_core_clock`` stands at (259, 18) um on the south edge, and
the only buffer that drives leaf buffers within 80 um of it is its own
driver ``wire21969``, 92 um away at (240, 91), which drives six leaves
(201 to 206) and is fed from ``clkbuf_4_4_0_core_clock`` at (215, 153) with
nine loads. The far-branch rule moves ``wire21969`` 82 um south to the
centre of its leaves; its input net has nine loads, so it gets no repeater,
and the longer input wire makes those leaves later still. Neither the leaf
move (no driver in reach) nor the Vt stage (a few ps a buffer) closes 28 ps;
the south leaves need an earlier feed from the tree, which no stage of the
flow makes.

Commit 4d6390e gives a moved far branch its repeater also where its feeder
drives other loads, and the stage ran again (from 18:49 UTC)::

    port clock: repeater port_clock_repeater_0 at (219.1, 90.4) on the 134 um from clkbuf_4_4_0_core_clock
    STAGE mgt_top port clock nets routed again 29
    STAGE mgt_top port clock after slow: 681 port registers from -26.0 to +73.3 ps of the mean (661.9 ps), 2 over 40 ps
    STAGE mgt_top port clock after fast: 681 port registers from -6.6 to +63.5 ps of the mean (421.0 ps), 2 over 40 ps
    STAGE mgt_top port_clock slow setup WNS -15.0 TNS -124.7 hold WNS 13.1 TNS 0.0 ps
    STAGE mgt_top port_clock fast setup WNS 0.0 TNS 0.0 hold WNS -10.5 TNS -159.8 ps
    STAGE mgt_top 5_5_port_clock 2555 s

The two registers come out 4.4 ps earlier than without the repeater, still
13.2 ps later than before the stage and 23.3 ps past sign-off's limit. The
far-branch move itself makes them later; whether to keep ``wire21969`` in
place, or feed it from higher in the tree, was not tried. The later stages
run on from this database.

Besides the fault, the first pass left two figures open that the new pass
may not mend: the port skew of ``u_regfile.copies_event[3]`` (71.0 ps at SS
against 50; the port clock stage read two port registers over 40 ps before
and after its moves), and the hold of ``second_data[64]``.

What is left
============

The top's stages from ``5_6_port_paths`` on (running from commit 4d6390e
when this record was written), the port skew of the two south registers, its final stage and GDS merge, its
whole sign-off run with ``--record``, the project checks on both final
netlists, the layout pictures and figures, the chain tables of the test
description and the hand-off. No sign-off figure of the top in this record
is of a layout without the fault above.
