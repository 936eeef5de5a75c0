=====================================================================
top-route-5: the top from its power grid to GDS, second pass
=====================================================================

top-route-5 took the top from its power grid through placement, the clock
tree, global and detailed routing, the ECO stage, the final stage and the
GDS merge, with the slices of slice-final-2. Every stage ran on 12 threads,
each in a session of its own, from the committed scripts.

What changed, and why
=====================

The whole sign-off run of top-route-4 and the flat timing on its netlists
called for these changes:

- **Power grid** (``flow/mgt_top/pdn.tcl``). top-route-4 dropped 9.49% on
  VSS. Two holes in the grid caused it, both read from its database:

  - The slices' power halo ended on the rail at the edge of the first row
    of each band (y = 35.64 and 152.82 um). That rail got no vias, and the
    band's M5 stripes stopped a row further out, so the first row was fed
    only along its M1 and M2 rail: 15 vias on the rail against 159 on the
    next. The halo now ends half a row short (0.945 um), and both rails
    get 159 vias.
  - In the channel between ``u_slice3`` and ``u_slice4`` the M7 VSS strap
    fell on the slice's halo, so the channel's VSS was fed only along M5
    from the bands (61 mV half way up). M7 now has a pitch of 11.424 um, a
    ninth of the slices' pitch, with an offset that centres one VDD and one
    VSS strap in every channel.
  - M8 and M9 carry no signal, so they now take the widest straps that the
    layers allow (2 um) on a 12.5 um pitch, against 1.6 um on 25 um. The
    bump array stays on its 50 um pitch; its first column moved by 4.45 um
    so that each 20 um pad covers two straps of its own net
    (``scripts/bump_sources.tcl``, ``make top-sources``): 260 VDD and 250
    VSS source points, against 130 and 125.

- **Test clock** (``flow/mgt_top/clock_tree.tcl``). In shift, tck reached
  the TAP's registers at 0.27 ns at SS and the core's, through the core
  clock mux, at 1.31 ns. The tree stage now moves the two gates that bring
  tck to the clock muxes to a buffer of their own at the root of the tck
  tree, and puts buffers in series ahead of the TAP's tree and of the ring
  mux's tck input until the three groups of registers arrive together.
- **Input port buffers.** The tree stage gives a buffer to every input port
  that meets logic directly: ``core_clk`` (a BUFx16f ahead of the two clock
  muxes), ``ring_clk`` and ``scan_in[32]``.
- **Slew into the slices** (``flow/constraints/mgt_top.sdc``). The slices'
  views give their inputs no slew limit and scalar setup and hold values,
  so neither the flow nor sign-off saw a slow top net into a slice. On
  top-route-4's database, with a limit on the design, 792 slice pins were
  over 320 ps, up to 1.65 ns at ``u_slice7/lookup_data[31]``, the pin of
  flat timing's worst path. The SDC now sets the cells' 320 ps on the whole
  design, since OpenSTA takes no limit on a pin.
- **ECO stage** (``flow/scripts/eco.tcl``). Slew repair before hold and
  setup, and a 25 ps setup margin at the top, since rerouting took back
  23 ps in top-route-4. The stage had read its slack through
  ``time_sta_ui`` twice, which gave ps times 1e12; its compares were right
  only in sign.

Placement
=========

::

    STAGE mgt_top place utilization 63.7%
    STAGE mgt_top place setup WNS -41.6 TNS -164.0 hold WNS 12.9 ps
    STAGE mgt_top 4_place 642 s

With the design's slew limit, placement's repair found 1,021 to 1,597 slew
misses in its rounds, against none before.

Clock tree
==========

The core tree aligned as in top-cts-11 (two rounds, 693 balancing
buffers). Then the test clock::

    test clock: round 1, tck at the core's registers 1043.6 ps, the ring node's 415.3 ps, the TAP's 278.4 ps at SS
    test clock: 33 buffers ahead of the TAP's tree
    test clock: 27 buffers ahead of the ring mux
    test clock: round 2, tck at the core's registers 1038.0 ps, the ring node's 1010.9 ps, the TAP's 983.3 ps at SS
    test clock: round 3, tck at the core's registers 1038.0 ps, the ring node's 1033.0 ps, the TAP's 1027.7 ps at SS

    STAGE mgt_top cts_tree slow core_clk registers 5969 mean 759.1 min 743.0 max 876.4 spread 133.3 ps
    STAGE mgt_top cts_tree slow tck registers 6245 mean 1037.7 min 1013.1 max 1201.8 spread 188.7 ps

The buffers give about 21 ps each at SS at the tree stage, against the 23 ps
that the step counts. Once legalised and routed, the chains spread out and
slowed: on the routed database the TAP's registers arrive at about 1,140 ps
at SS against the core's 1,040 ps, so the alignment overshoots by about
100 ps.

Repair on the tree, and a fault in the SDC
==========================================

::

    STAGE mgt_top cts slow setup WNS -15.6 TNS -309.4 hold WNS -8985.2 TNS -9070.6 ps
    STAGE mgt_top cts fast setup WNS 179.4 TNS 0.0 hold WNS -9449.6 TNS -11677.7 ps

The hold figure is a clock-gating check on ``_42292_/A``, the gate that
brings tck to the ring mux: the SDC's trace of the clock muxes went back 8
cells from each mux, and the 29 buffers of the ring's tck chain hid the
gate from it, so its inferred gating check was not disabled. The hold repair
stopped on that endpoint after 3 buffers (2,629 in top-cts-11), and the
global-routing stage's after 23. The trace now counts gates, not buffers
(commit dcf3279, after these two stages had run), and the ECO stage and
the final stage read the mended SDC. The tree's repair and global routing
were not run again.

The slices' clock pins arrived at 529.7 to 570.4 ps at SS after the repair,
the even slices about 37 ps after the odd ones (541.9 to 543.8 ps at the
tree stage). The cause was not found.

Global and detailed routing
===========================

::

    STAGE mgt_top grt overflow 0
    STAGE mgt_top grt_initial slow setup WNS -215.0 TNS -55729.0 ps
    STAGE mgt_top grt slow setup WNS -68.6 TNS -439.4 ps
    STAGE mgt_top grt fast setup WNS 153.3 TNS 0.0 ps
    STAGE mgt_top grt antenna nets 0
    STAGE mgt_top 5_1_grt 2575 s

    STAGE mgt_top route DRC violations 0
    STAGE mgt_top route antenna nets 0
    STAGE mgt_top 5_2_route 3934 s

Detailed routing took 66 minutes on 12 threads: 14,298 violations after the
first pass, 2,114 after the second and none after the last.

ECO stage
=========

::

    STAGE mgt_top eco_routed slow setup WNS -57.1 TNS -658.3 hold WNS -85.2 TNS -456.2 ps
    STAGE mgt_top eco_routed fast setup WNS 164.4 TNS 0.0 hold WNS -40.6 TNS -1858.5 ps
    STAGE mgt_top eco routed: setup -57.1 ps, hold -40.6 ps, 13 slew misses
    STAGE mgt_top eco slew misses after repair 3
    STAGE mgt_top eco_repaired slow setup WNS 10.1 TNS 0.0 hold WNS 11.2 TNS 0.0 ps
    STAGE mgt_top eco_repaired fast setup WNS 164.4 TNS 0.0 hold WNS -38.7 TNS -391.1 ps
    STAGE mgt_top eco changed nets 816 new cells 189

The worst hold at SS on the routed database was ``tdi`` into
``u_tap.instruction_shift[3]`` (-85.2 ps): the port counts from the mean
tck arrival of all registers in the flow's mode, and the TAP's registers
arrive about 100 ps after it. The hold repair placed one buffer and stopped
(RSZ-0064) with 38.7 ps left at FF.

Routing the 816 changed nets again took six passes over the top (2,474
violations after the first, 553 after the third, none after the sixth) and
took back 74 ps of setup. The stage took 54 minutes.

Final stage
===========

On the extraction of the ECO's database::

    STAGE mgt_top final slow core_clk registers 5969 mean 689.3 min 661.7 max 854.0 spread 192.3 ps
    STAGE mgt_top final slow tck registers 6245 mean 949.8 min 908.9 max 1259.1 spread 350.1 ps
    STAGE mgt_top final slow setup WNS -63.7 TNS -394.3 hold WNS 12.3 TNS 0.0 ps
    STAGE mgt_top final fast setup WNS 163.8 TNS 0.0 hold WNS -35.4 TNS -251.1 ps
    STAGE mgt_top final utilization 64.6%
    STAGE mgt_top final cells 42112 area 6313.5 um2

The worst setup paths run from ``g_copy_buffer[2].u_copy_buffer.stored_valid``
into ``u_bist_control.quiet_count``: launched at 896 ps from a gated leaf and
captured at 656 ps. The slices' clock pins arrive at 479.6 to 559.0 ps at
SS.

The GDS merge used slice-final-2's GDS; the picture is
``runs/mgt_top_routed.png``.

Sign-off
========

The whole sign-off run of this database (``signoff run`` with ``--record``):

- pass: lock, size, design, structure, placement, crossings (8 items),
  grid, equiv (6 items), parasitics, corners, bench (17 items), macros,
  power, exceptions, constrained, sdc (31 items), coverage, gatesim (24
  items, final netlist), rtl (7 items; 46 of 19,926 compare points rest on
  random cycles, as the check notes), lvs, routing, mutants;
- then drc (3 items, the deck on 310 of the die's 1,548 windows), levels
  and goals passed. The verdict line::

    SIGNOFF FAIL mgt_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  clocks failed because its row was added to ``signoff/pending`` during the
  run;
- open or failed, as listed in ``signoff/pending``:

ir::

    drop/VDD: 2.0264 % (at most 2), 14.2 mV at u_slice7 (808.11, 92.697)
    drop/VSS: 2.014 % (at most 2), 14.1 mV at u_slice7 (808.11, 92.313)

slack::

    setup/func/SS: -0.063742 ns, g_copy_buffer[2].u_copy_buffer.stored_valid to u_bist_control.quiet_count[0]; 8 of 13379 endpoints
    hold/func/FF: -0.035359 ns, g_copy_buffer[2].u_copy_buffer.arrived to its stored_valid; 28 of 13342 endpoints
    hold/shift/SS: -0.17719 ns, u_regfile.tap_acknowledge to u_tap.u_acknowledge_sync.stage1; 138 of 13419 endpoints
    hold/shift/FF: -0.10026 ns, the same path; 435 of 13419 endpoints

Shift no longer misses by 873 ps from the TAP into the register file, nor
at the ring outputs. The remaining shift misses run the other way, into the
TAP, whose registers arrive about 100 ps after the core's once the
alignment chains are routed.

clocks: port skew on core_clk, 51 of 582 port registers over 50 ps from the
mean at SS, worst ``u_copy0_output.bus_data[59]`` at 851 ps against 690 ps.
It passed in top-route-4.

electrical: 4 output pins over the 320 ps slew limit at SS, worst
``copy1_data[127]`` at 334 ps. Every port now has a buffer.

Project checks
==============

``make project-checks`` with ``CHECK_BUILD=no``, on the final netlists of
this run and of slice-final-2: scan shift passes (4 chains, and 36 chains
at the top in 780 s), the reset simulation passes at both levels on the RTL
and the netlists, the BIST netlist simulation passes (3 runs, including two
failing macros in slice 5), and the layout figures pass (42,112 cells, all
LVT; 36 chains of 954 to 959 flops). Flat timing fails::

    FLAT func  slow setup WNS   -118.7 TNS    -9057.8  hold WNS     12.3 TNS        0.0 ps  FAIL
    FLAT func  fast setup WNS    108.6 TNS        0.0  hold WNS    -35.4 TNS      -80.6 ps  FAIL
    FLAT bist  slow setup WNS   -118.7 TNS    -9057.8  hold WNS     12.3 TNS        0.0 ps  FAIL
    FLAT bist  fast setup WNS    108.6 TNS        0.0  hold WNS    -35.4 TNS      -80.6 ps  FAIL
    FLAT shift slow setup WNS    770.6 TNS        0.0  hold WNS   -177.2 TNS    -3930.4 ps  FAIL
    FLAT shift fast setup WNS    833.9 TNS        0.0  hold WNS   -100.3 TNS    -2352.6 ps  FAIL

Its worst setup path is an input port, ``update_data[65]``: flat timing
counts the port budgets from a core_clk mean of 798.7 ps, which includes the
slices' registers, against 734.9 ps for the top's own in the sign-off run.

How the stages were run
=======================

Each stage ran by hand, one session a stage, from a worktree of the
committed scripts; the databases have no signature records. The tree repair
and global routing read the SDC from before commit dcf3279 (the mux trace);
the later stages read it after. The link database (``1_synth.odb``) was kept
from the earlier build: it holds no Liberty data, and the slice's LEF is
byte-identical. The floorplan stage, run again with the current scripts and
views, gave a byte-identical database.
