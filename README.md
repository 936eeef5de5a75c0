# Boulia-MGT

Boulia-MGT is the multicast group table of a switch-attached HPC NIC. It holds
4,096 groups of two 64-bit member bitmaps (fabric subtree roots and local edge
ports) in 32 `fakeram_256x64` SRAMs, applies joins and leaves as set and clear
masks, and turns every lookup into one copy descriptor per member, up to eight
a cycle on two copy buses. It is built in ASAP7 at 1.0 GHz as eight hardened
`mgt_slice` partitions in one row under `mgt_top`, from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Routed top level](runs/mgt_top_routed.png)

**The top is not signed off on the current RTL.** Since
commit c9afea5 the top's RTL carries three mends: the dispatcher compares a
request's head with both older requests of the other port, so that an
update no longer holds up lookups to other banks; the ring node takes an
equal copy of a request as a repeat only within 96 `ring_clk` cycles, so
that a request after an abandoned equal one is served anew; and the TAP
loads its held request (type, address and data) a `tck` cycle before it
raises the request, and keeps it without reset. The testbench shows each
fault on the RTL before the mends and passes on the mended RTL (12 of 12
runs); coverage and mutants pass at both levels. The slice's RTL is
unchanged.

The last layout of the top that was finished and signed off is top-route-15,
built again byte for byte by the release run at commit 0215572
(`runs/release-1.0.rst`). It is of the RTL before c9afea5 and carries all
three faults, and so do the hand-off views built from it. The top's layout
and sign-off figures below are of that layout and say nothing of the current
RTL. The current RTL has gone through the flow in runs top-route-17
(`runs/top-route-17.rst`) and top-route-18 (`runs/top-route-18.rst`),
neither finished. Each built the slice again, whose whole sign-off run
passes as before. top-route-17 took the top through `5_5_port_clock`, with
every port register within 40 ps of the core clock's mean, and through
`5_6_port_paths`, when it was stopped; its build was not kept. top-route-18
built both levels again from an empty build, the top on 14 threads, and
routed the top with no violation; it was stopped in `5_3_eco`. `make
signoff` of commit 9a22619 on its default 8 threads, run signoff-9a22619
(`runs/signoff-9a22619.rst`), went to its end on two other machines, whose
build was not kept here: its sign-off of the top fails on hold at FF in
shift, -0.945 ps on the update skid buffer's `second_data[64]` (2 of 13,435
endpoints, 1.446 ps in all), which `signoff/pending` lists. No other figure
of that run was read. Since commit 637916c the flow has a stage for such
misses, `5_11_hold_vt`, which slows the paths with cells of a slower Vt.
Run top-route-19 (`runs/top-route-19.rst`) is laying the top out with it
and had reached `5_3_eco` when last recorded; a probe of the stage's swaps
on its routed database predicted their hold within 0.05 ps. What is still missing is listed under Open
items. The
mends are laid out by a new run of the top, not by an ECO of the signed-off
layout, so the tree holds no ECO script or metal patch for them.

On the RTL before the mends both levels passed their whole sign-off runs,
SIGNOFF PASS in every mode at every corner (the slice in slice-final-2, the
top in top-route-15 with 29 checks, routed with no violation), and every one
of the project's own checks passed on the final netlists and layouts, flat
timing across both levels included. The release run passed both levels'
whole runs, the project checks and `signoff run --release`; `make handoff`
was not run on it, and no release has been made. The design is not
released. See Open items.

The layout figures below come from the databases of runs top-route-15 and
slice-final-2, which `make` made and found up to date at the commit that
adds `runs/top-route-15.rst`, where they were recorded. The function
figures (testbench, coverage and mutants) are of the current RTL.

The whole block places 241,968 cells, the top's 43,024 and eight slices of
24,868, against the requirements' estimate of about 206,000 (117%). Hold
buffers (28,842) and repair repeaters (39,405) make up the excess; 383 of
the top's hold buffers and delay cells drive nothing, left so by its ECO,
port and endpoint stages (`make cell-census`, runs top-route-15 and
slice-final-2).

## Targets and results

The table below sets the specification's targets against what the runs gave.
The run names refer to the records in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Copy rate, all slices expanding with updates | at least 7.6 copies/cycle | 7.953 | bench run workload |
| Lookup to first copy, no other request or copy in the block (LANES 4) | at most 13 cycles | 12 | every bench run |
| One slice alone | 4 copies/cycle | 4.000 | bench run single_slice |
| Testbench | 12 runs pass | 12 of 12 | signoff bench, both levels |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 19, slice 27 and 19 | signoff mutants, current RTL |
| Line and branch coverage | 90% at each level | 100% and 100% at both levels | signoff coverage |
| Placed cells, whole block | about 206,000 | 241,968 (top 43,024, slice 24,868) | cell census, top-route-15 and slice-final-2 |
| Slice outline | at most 11,100 um2 | 11,093 um2 | slice-final-2 |
| Slice utilization | 53% | 53.1% | slice-place-2 |
| Slice setup and hold, routed | no negative slack, every mode, SS and FF | +8.9 ps setup, +5.9 ps hold | slice-final-2 |
| Slice DRC and LVS | clean | clean | slice-final-2 |
| Slice IR drop | at most 0.4% | 0.20% VDD, 0.25% VSS | slice-final-2 |
| Slice whole sign-off run | SIGNOFF PASS | PASS, 27 checks; `--release` PASS, 29 checks | slice-final-2 |
| Top outline | at most 147,700 um2 | 147,652 um2 | top-route-6 |
| Top setup at SS, placed | WNS no worse than -50 ps | -41.6 ps | top-route-6 |
| Top global routing | no overflow | 0 overflow; setup -65.3 ps at SS | top-route-6 |
| Top detailed routing | no violation | 0 violations, 0 antenna nets | top-route-6, the ECO rounds of top-route-7, the port-check stage of top-route-8, the port stages of top-route-9 and top-route-10 and the endpoint stage of top-route-11; the Vt stages of top-route-14 and top-route-15 route nothing |
| Top sign-off timing, func and bist | no negative slack | passes (setup +9.3 ps at SS outside the lockup latches, which read 0.0 where they borrow; hold +8.6 ps at FF) | whole sign-off run of top-route-15 |
| Top sign-off timing, shift | no negative slack | passes (hold +1.92 ps at FF) | whole sign-off run of top-route-15 |
| Top port skew, core_clk | within 50 ps of the mean | passes (42.0 ps at SS) | whole sign-off run of top-route-15 |
| Top slew | at most 320 ps | passes | whole sign-off run of top-route-15 |
| Top IR drop | at most 2.0% | 1.88% VDD, 1.76% VSS | whole sign-off run of top-route-15 |
| Block IR drop at 1.25 times the workload power | at most 3% per rail | 2.60% VDD, 2.51% VSS (top and slice added) | top-route-15 and slice-final-2 |
| Top DRC and LVS | clean | clean (the deck on 310 of 1,548 windows, as sign-off draws them) | whole sign-off run of top-route-15 |
| Top whole sign-off run | SIGNOFF PASS | PASS, 29 checks (also top-route-13 and top-route-14) | top-route-15 |
| Scan chains per slice | 4, longest at most 105% of mean | 4 x 889 flops, 1.000 | slice-place-2 |
| Scan chains at the top | 36, longest at most 105% of mean | 36, 954 to 959 flops, longest 100.0% of the mean | top-route-15 |
| Scan shift through every chain | passes | passes at both levels, final netlists (4 and 36 chains) | project scan shift, top-route-15 and slice-final-2 |
| BIST on the netlist, through the TAP and the ring | good passes, failures by macro and address | passes, final netlists (4 runs; two failing macros in one slice; started and read through the TAP and the ring) | project BIST simulation, top-route-15 |
| No control output unknown after reset | Icarus, four-state | passes, RTL and final netlists, both levels | project reset simulation, top-route-15 and slice-final-2 |
| Flat timing across both levels | no negative slack, every mode, SS and FF | passes in every mode (setup +6.2 ps at SS outside the lockup latches; hold +5.9 ps at FF; top-route-14: -15.5 ps at SS) | project flat timing, top-route-15 and slice-final-2 |
| SLVT share | at most 32% of cells | top 0.3% (127 of 43,024), slice 0% | project layout figures, top-route-15 and slice-final-2 |
| Slices' clock pins | within 10 ps of each other | 9.4 ps at SS, 16.0 ps at FF | stage 5_9_clock_vt, top-route-15 |
| Slices' registers and the top's | on one mean | -2.5 to +6.9 ps of the top's mean at SS, +4.1 to +20.0 ps at FF | stage 5_9_clock_vt, top-route-15 |
| Early sign-off of constraints and taps | passes | passes at both levels | CI |

The hand-off views of both levels are built by `make handoff` with a
manifest of every file and its read-back: from slice-final-2 and
top-route-15 (commit 0215572), 22 of its 26 files were read back and
passed, and the two supply-pin netlists and two chain files were not read. The chip team's
notes are in `doc/integration.rst`, and test engineering's in `doc/test.rst`, with the full chain order in
`doc/scan_chain_order.rst` and the test simulations of the signed-off netlists in `runs/test-sim-2.rst` (the first, of top-route-5, in
`runs/test-sim-1.rst`). Those of top-route-14 are recorded there; top-route-15
changes only the masters of five clock buffers, and its project checks ran
both simulations again on its final netlists and passed (`runs/top-route-15.rst`).

## Open items

- **Top timing closed on thin margins** (whole sign-off runs of
  top-route-13 to top-route-15). The endpoint stage `5_7_endpoints`
  (top-route-11) mended top-route-10's 5 setup and 10 hold misses by size
  swaps, but routing the swapped cells' nets again moved nearby endpoints
  by 1 to 5 ps and left -0.4 ps on `out_data[70]`; a second size round
  (top-route-12) moved two others under 0 ps the same way. Stage `5_8_vt`
  swaps cells of the worst setup paths for their SLVT twins instead, which
  have the same outline and pins: nothing is placed or routed again, and
  its predictions equal the result. With 5 ps asked of every endpoint it
  swapped 14 cells (top-route-13, +5.7 ps at least); with 27 ps asked of
  the port paths as well, for flat timing, 122 (top-route-14, +8.6 ps at
  least, the lockup latches aside; +9.3 ps in top-route-15). The least hold
  is +1.92 ps at FF in shift on the update inputs, whose delay cells serve
  that hold. Behind the thin margins, the 5% derates act on about 640 ps of
  `core_clk` insertion at SS and 610 ps of `tck` at FF, with no
  reconvergence credit between a port's reference register and its flop,
  and each picosecond of hold that a delay cell buys at FF costs about
  2.75 ps of setup at SS. The 27 ps port margin was set for top-route-14's
  flat offset of 24.1 ps; with the slices on the top's mean 1.9 ps is
  left, and the margin was not lowered, since that redoes `5_8_vt` and
  gives back only SLVT cells.
- **The top's clock.** The causes found in top-route-5 are fixed (the
  slices' far-sink buffers, the late gated leaves, the unrepaired shift
  paths; see `runs/top-route-6.rst`), and the ECO stage aligns the clock
  groups, the slices and `tck` again on the routed parasitics. Stage
  `5_9_clock_vt` (top-route-15) then swaps five buffers of the slices'
  clock trunk for their SLVT twins on the routed database, which sets the
  slices' registers -2.5 to +6.9 ps from the top's mean at SS (+10.8 to
  +44.0 ps before) and their clock pins 9.4 ps apart (33.3 ps). The western
  half of the trunk was late because the router put its nets on M6, where
  they carry 25 to 40% more capacitance per micron than the eastern half's
  on M4; the trunk has no routing rule of its own. What is left: at FF
  each swap gains about a third of what it gains at SS, so the slices stay
  +4.1 to +20.0 ps after the top's mean there and their pins 16.0 ps
  apart, against 10 ps asked. The tree stages estimate the clock on M5
  wires, and global routing then reads the long clock wires of the 858 um
  strip up to three times slower, so the tree is balanced on figures that
  routing does not keep (the core tree spreads over 335 ps at the tree
  stage and 397 ps on a global route). 21 of the 43 groups that the ECO
  stage found late had no clock net near them that arrives early enough.
  The global-routing stage repairs hold ahead of routing on the platform's
  clock wire resistance rather than the tree's M5 figure, which read
  -296 ps and placed 21 buffers. The structure that the next tree needs is
  a trunk along the strip with its own routing rule and a tap per slice
  column, balanced on the routed parasitics. A probe (top-grt-1, global
  routes of the tree stage's database) held the clock nets to M4-M5: the
  root, mid and quarter nets of both halves then go on M4 with no
  overflow, but the western pair net still takes 38 um of M6, and the
  global-route estimate ranks M4 and M6 the other way round from the
  extraction, so only a detailed route can judge the change. That route,
  run beside the release run under a memory cap, was stopped twice by the
  cap and gave no figure. The change was not adopted.
- **Repair in the sign-off modes.** The ECO and port-check stages time
  shift's port delays on `tck` beside the flow's own mode at SS and FF; the
  typical corner, where sign-off reads one shift miss, is not loaded in the
  flow, and bist is read as func.
- **The ECO stage's estimates.** The nets that a round changes are read on
  their pin loads alone until they are routed: round 1 of top-route-7 met
  setup on its estimates and read -150.4 ps once routed, round 2 -39.4 ps.
  Estimating every net by placement before reading the extraction gives
  the changed nets an estimate and leaves the others' extracted figures
  as they are (a probe on round 1's database), but `insert_buffer` then
  stops on an inconsistent parasitics state (EST-0104), so the port-check
  stage times its changed nets on their pin loads as well: it met setup on
  them and read -30.4 ps once routed; top-route-9's port-path stage met
  +10.2 ps on its estimates and read -17.0 ps, top-route-10's 0.0 ps and
  -14.1 ps. The endpoint stage of top-route-11 changes cell sizes, which
  keeps every net's extraction, and put in one delay cell: its hold
  predictions came out within 2.2 ps, its setup predictions up to 5.3 ps
  too high where a swapped cell's long nets were routed again. The moves
  and bypassed delay cells leave 383 cells that drive nothing (5 of them
  from the endpoint stage), since deleting one in the same session stopped
  the timer.
- **The top misses hold at FF in shift with the mended RTL**, -0.945 ps
  on the update skid buffer's `second_data[64]`, with a second endpoint
  under 0, 1.446 ps in all (run signoff-9a22619, `make signoff` of
  9a22619 on 8 threads, on two other machines; only this failing item of
  it was read, `runs/signoff-9a22619.rst`). It is listed in
  `signoff/pending`. The same endpoint was left -0.3 ps in top-route-16's
  first pass, where `5_10_leaf_vt` had no buffer of its clock branch left
  to swap to SLVT, every cell of its data side was LVT with no slower Vt of
  the same outline loaded, and a delay cell costs more setup at SS (about
  2.75 ps for each ps of hold at FF) than the path kept. The flow now ends
  with `5_11_hold_vt` (commit 637916c), which gives every endpoint still
  under 2 ps of hold slower-Vt twins on its worst hold path while setup
  allows; no layout has been made with it to its end, so whether it meets
  this hold is not known, and the row stays until a sign-off run meets it.
  The path's own setup at SS bounds what the stage can buy: an LVT to RVT
  swap costs 2.3 to 2.6 ps of setup at SS for each ps of hold at FF, in
  steps of about 10 ps at SS (`runs/top-route-19.rst`), the path kept 2.2
  ps of setup after `5_10_leaf_vt` in top-route-16, and the stage keeps 3
  ps on paths from data inputs for flat timing.
- **No layout of the top with the mended RTL is recorded in full here** (runs
  top-route-17 and top-route-18, `runs/top-route-17.rst` and
  `runs/top-route-18.rst`). top-route-17 got furthest: its stages up to
  `5_4_modes` repeat top-route-16's figures, `5_5_port_clock`, which feeds a
  late port leaf from higher in the tree, brought every port register within
  40 ps of the core clock's mean in the flow's mode (-24.0 to +24.6 ps at
  SS, up to +34.2 ps at FF, where top-route-16 left two at +73.3 ps at SS),
  and `5_6_port_paths` left setup -10.4 ps at SS and hold -8.8 ps at FF,
  routed; it was stopped in `5_7_endpoints`, and its build was not kept.
  top-route-18 built both levels again from an empty build, the top on 14
  threads, routed it with no violation (`5_2_route`) and was stopped in
  `5_3_eco`. top-route-19 did the same with the flow that adds
  `5_11_hold_vt`, with the same figures to detailed routing, and its slice
  passes its whole sign-off run again; it was in `5_3_eco` when last
  recorded. Still to come: the stages of top-route-19's layout from
  `5_3_eco` on, the final
  stage and GDS, the top's whole sign-off run with `--record`, the project
  checks on both final netlists, and the hand-off views. Of the two misses
  of top-route-16's first pass, the hold of `second_data[64]` misses in
  signoff-9a22619 (above); of the port skew, which the feed of
  `5_5_port_clock` is meant to mend, no figure has been read on a layout
  of the mended RTL.
- **The whole build does not fit a working session, and no build has been
  kept from one session to the next.** On the machine of top-route-17 the
  top's stages to `5_5_port_clock` took about four and a half hours on 10
  threads, and each later stage that routes about 40 minutes: about seven
  hours for the slice and the top, before the top's sign-off run (about 50
  minutes). The machine of top-route-18 ran the same stages 1.3 to 2.2 times
  slower (top-route-18: detailed routing 5,392 s on 14 threads against 2,503
  s on 10; global routing, mostly on one thread, 3,103 s against 2,007).
  Each ECO stage that routes costs at least half an hour, since the router's
  first iterations sweep the whole die whatever the change: on the routed
  slice, with 21 nets unrouted, its first iteration took 10.9 minutes on 4
  threads (the full route's took 6.8 on 8), and the router's single-step
  mode read the same in both modes tried (top-route-17); the router of this
  OpenROAD lists no incremental mode. The stages' signatures let a kept
  build go on where it stopped, but the build folder was empty at the start
  of the sessions of top-route-17 and top-route-18. So a layout of the top
  is finished only by a build that is kept, or by a flow with fewer stages
  that route; neither exists yet.
- Release 1.0 (commit 0215572), whose `make handoff` was never run, will not
  be cut from the RTL before the mends. The timing views in the hand-off
  rest on the typical-only SRAM model and are estimates.
- Flat timing passes (top-route-15), but lists only its worst paths per
  clock, all of them the top's lockup latches, which borrow: the worst
  setup outside the latches, +6.2 ps at SS on `out_data[34]`, was read in
  a separate session of the same netlists, not by the check itself.
  Earlier runs missed it: top-route-14 -15.5 ps, top-route-13 -18.4 ps,
  top-route-11 -24.5 ps, top-route-10 -37.4 ps, top-route-9 -40.1 ps,
  top-route-8 -51.8 ps, top-route-7 -58.8 ps, top-route-6 -66.2 ps,
  top-route-5 -118.7 ps.
- Six mutants survive at the two levels. None can be caught within the
  interface specification: four change nothing at the ports (a different
  clear order, an empty queue slot, a first-failure record that is zero
  anyway, a BIST write enable that equals the functional one during BIST) and
  two move only a cycle that the specification leaves free (when a slice
  reports idle, by up to two cycles, one drawn at each level).
- The specification's estimates of 24,000 cells a slice and 14,000 at the top
  are corrected by the runs to about 19,200 and 25,200 at synthesis. The
  `cells` settings in the specification's limits (48,000 and 28,000) are twice
  the requirements' estimates; they only bound the synthesized size from above.
- Slack at the slice is thin: +8.9 ps setup at SS and +5.9 ps hold at FF
  (slice-final-2).
- func and bist read the same constraints, since BIST is started by a
  register write and no port selects it, so their sign-off figures are the
  same.

`signoff/pending` holds one row: the top's hold at FF in shift on the
mended RTL (-0.945 ps, run signoff-9a22619), which no layout made with
`5_11_hold_vt` has yet been signed off against. Every sign-off check and every
project check passed on the builds named above, which are of the RTL before
the mends. On the current RTL the slice's whole run passes (top-route-17
and top-route-18); the top's whole run and the project checks have been made
on it only in signoff-9a22619, of which only the failing item above was
read.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mgt_pkg.sv` holds the sizes (`LANES`) |
| `tb/` | self-checking testbench, reference model, ring and TAP drivers, SRAM model |
| `model/` | Murphi models of the bank pipeline and the ring node protocol |
| `flow/` | SDC by mode, ORFS synthesis settings, floorplan, power grid, scan, placement, clock tree, routing and final stages |
| `scripts/` | the project's own checks (floorplan targets, scan shift, four-state reset, BIST on the netlist, flat timing, layout figures), hand-off views, integration tables, cell census and layout pictures |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface specification, design review, test description with the generated chain order, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs for the self-tests of the project's own checks |

## Use

The tools are the machine's: `signoff` (the sign-off command, which the
project needs and does not contain), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs the
Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, testbench, coverage and mutants at both levels |
| `make model` | runs both Murphi models (outside CI) |
| `make slice-place` | slice synthesis, floorplan, power grid, scan and placement |
| `make top-place` | the same for the top, with the slice's views |
| `make slice-final`, `make slice-views` | slice clock tree, routing, fill, GDS, netlist, SPEF and timing views |
| `make top-cts`, `make top-final` | the top's clock tree, and the top to GDS |
| `make top-image-final` | picture of the routed top in `build/mgt_top/mgt_top_final.png` |
| `make layout-pictures` | the pictures in `runs/` (`mgt_top_routed.png`, `mgt_top_routed_centre.png`, `mgt_slice_routed.png`), with the top's cells coloured by region and its clock tree in red |
| `make cell-census`, `make integration-tables` | the top's cells by kind and the tables of the integration notes, from the final databases |
| `make signoff` | builds both levels to GDS, runs the whole sign-off of each level and the project's checks |
| `make adopt-signatures` | signs a build made before the flow's signatures, without running any stage |
| `make handoff` | the views of both levels in `build/handoff` (GDS, netlists with and without supplies, SPEF at both corners, LEF, Liberty at SS, typical and FF, the SDC of each mode), with a manifest and a read-back of each view by the tool that takes it |
| `make doc-test` | the chain tables of the test description and the generated chain order |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make project-checks` | the project's own sign-off scripts |
| `.ci/run` | what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files.

## Flow

Each level runs these stages, each in a session of its own that reads the
database of the one before: synthesis (ORFS), `2_floorplan`, `3_pdn`,
`4_place` (with scan stitching), `5_0_tree` (the clock tree), `5_cts` (repair
on the tree), `5_1_grt` (global routing and its repair), `5_2_route` (fill
and detailed routing), `5_3_eco` (repair on the extracted parasitics, and
routing of the nets that it changed, in rounds that each start from a new
extraction, two at the top), at the top `5_4_modes` (hold of the sign-off
shift mode's port checks, mended by delay cells on the extraction, and
routing of the changed nets), `5_5_port_clock` (late leaves of the port
registers moved to another leaf driver of the same clock root, the first
cell above that is not a buffer; a leaf that no driver in reach brings
within 45 ps of the core clock's mean fed by repeaters of its own from a
buffer of its root higher in the tree; and clock buffers of the port
registers moved to their leaves, with a repeater on the input wire) and
`5_6_port_paths` (delay cells shortened where hold allows, hold and setup
mended on the new clock arrivals, with delay cells only on the data side of
a path, after the launching register's clock pin), `5_7_endpoints` (every endpoint read
in each sign-off mode at each corner, a session apiece, the last misses
mended by swapping cells for other sizes, with a delay cell where no swap
serves, and the swapped cells' nets routed again) and `5_8_vt` (the same
reading, and the cells of the worst setup paths swapped for their SLVT
twins, which have the same outline and pins, so that nothing is placed or
routed again), `5_9_clock_vt` (the buffers of the slices' clock trunk
swapped for their SLVT twins, one at a time while the largest offset of a
slice's registers from the top's mean at SS falls, and every endpoint read
again in each sign-off mode at each corner), `5_10_leaf_vt` (registers
that still miss hold get tck's own branch into the clock mux above them, and
then their clock leaf and the buffers above it that drive it alone, swapped
for SLVT twins one buffer a round, each round kept only where every endpoint
in each sign-off mode at each corner keeps the least of its own figure and
the margins), `5_11_hold_vt` (every endpoint still under 2 ps of hold gets
cells of its worst hold path swapped for their twins in the next slower Vt,
SLVT to LVT or LVT to RVT, with the same outline and pins, chosen as in
`5_7_endpoints` while every endpoint keeps the least of its own setup and
1 ps, or 3 ps on paths from data inputs; the tables are then made again,
and a swap is undone where they show it to break a figure), `final`
(database, DEF, netlist, SPEF and timing) and the GDS merge. Where the router stops an ECO stage with DRT-1231 (a pin without
an access point), the stage runs again from its input, up to four runs, with
the named pins' nets unrouted so that they are routed anew
(`flow/scripts/eco_route.tcl`). The top's ECO stages free the HB delay
cells, which the platform bars, for hold repair only, and bar them again
around their setup and slew repairs (`flow/scripts/hold_cells.tcl`). The top's stages from `5_8_vt` on load the SLVT libraries
besides the LVT ones, and those from `5_11_hold_vt` on the RVT ones too;
every other stage loads LVT alone. The slice then writes its timing views, one
corner a session.

A stage of the flow is redone when the content of its inputs changes, not
their dates. Each stage depends on a signature beside its outputs (for
example `build/mgt_slice/4_place.signature`), which holds the SHA-256 of its
scripts, constraints, RTL or configuration, of the database of the stage
before it and of the make variables that it reads. A checkout, a copy or a
touched file redoes nothing. An edited script redoes its stage, and every
later stage whose input database then changes. `make -n` lists the stages whose
inputs changed and those after them. The thread count, the recipes of the
make files, the tools and the platform are not signed, so after a change to
one of them the record of each stage concerned (its `.built` file) must be
deleted by hand. A stage's record is the signature that it started from,
so a `make -n` while a stage runs, which rewrites its signature, no longer
makes the finished stage look out of date.

A build made before the signatures has no records, and make would redo every
stage of it. `make adopt-signatures` records the current inputs of every
stage whose outputs exist, without running any stage. It is run once, on a
build that matches the checkout.
