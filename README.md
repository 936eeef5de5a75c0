# Boulia-MGT

Boulia-MGT is the multicast group table of a switch-attached HPC NIC. It holds
4,096 groups of two 64-bit member bitmaps (fabric subtree roots and local edge
ports) in 32 `fakeram_256x64` SRAMs, applies joins and leaves as set and clear
masks, and turns every lookup into one copy descriptor per member, up to eight
a cycle on two copy buses. It is built in ASAP7 at 1.0 GHz as eight hardened
`mgt_slice` partitions in one row under `mgt_top`, from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Routed top level](runs/mgt_top_routed.png)

The design is **not signed off**. The slice is signed off: its whole
sign-off run ends in SIGNOFF PASS (run slice-final-2). The top is routed to
GDS with no routing violation (run top-route-5, which reworked the power
grid, the test clock and the slew into the slices after top-route-4), and
its whole sign-off run fails on the port skew of core_clk, and stays open on static IR drop (2.03% against 2.0%), on timing in every mode and on slew at four outputs (see Open items and `signoff/pending`).

The RTL is frozen at commit 3b89925. Later commits change only the bench,
the flow, the constraints and the documents; a later RTL change needs its
reason in a run record.

## Targets and results

The table below sets the specification's targets against what the runs gave.
The run names refer to the records in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Copy rate, all slices expanding with updates | at least 7.6 copies/cycle | 7.953 | bench run workload |
| Lookup to first copy, no contention | at most 13 cycles | 12 | every bench run |
| One slice alone | 4 copies/cycle | 4.000 | bench run single_slice |
| Testbench | 12 runs pass | 12 of 12 | signoff bench, both levels |
| Mutants | 26 of 30, 14 of 20 control | top 28 and 19, slice 27 and 19 | signoff mutants |
| Line and branch coverage | 90% at each level | 100% and 100% at both levels | signoff coverage |
| Slice cells | about 24,000 (plan) | 19,188 at LANES = 4 | slice-synth-1 |
| Slice utilization | 53% | 53.1% | slice-place-2 |
| Slice setup at SS, placed | WNS no worse than -50 ps | -14.6 ps | slice-place-2 |
| Slice setup and hold, routed | no negative slack, every mode, SS and FF | +8.9 ps setup, +5.9 ps hold | slice-final-2 |
| Slice DRC and LVS | clean | clean | slice-final-2 |
| Gate-level bench on the netlists | every run from every start | passes at both levels | signoff gatesim, slice-final-2 and top-route-5 |
| Slice IR drop | at most 0.4% | 0.20% VDD, 0.25% VSS | slice-final-2 |
| Slice whole sign-off run | SIGNOFF PASS | PASS, 27 checks | slice-final-2 |
| Top setup at SS, placed | WNS no worse than -50 ps | -0.9 ps | top-place-6 |
| Top clock tree, repaired | no negative slack | setup -15.6 ps at SS; hold not repaired (a clock-gating check stopped the repair, see Open items) | top-route-5 |
| Top global routing | no overflow | 0 overflow; setup -68.6 ps at SS | top-route-5 |
| Top detailed routing | no violation | 0 violations, 0 antenna nets | top-route-5 |
| Top setup and hold, routed (flow's mode, views of the slice) | no negative slack | setup -63.7 ps at SS, hold -35.4 ps at FF | top-route-5 |
| Scan chains per slice | 4, longest at most 105% of mean | 4 x 889 flops, 1.000 | slice-place-2 |
| Scan chains at the top | 36, longest at most 105% of mean | 33 x 956 and 3 x 955 flops | project scan shift on the placed top |
| Scan shift through every chain | passes | passes at both levels, final netlists (4 and 36 chains) | project scan shift, top-route-5 and slice-final-2 |
| BIST on the netlist | good passes, failures by macro and address | passes, final netlists (3 runs) | project BIST simulation, top-route-5 |
| No control output unknown after reset | Icarus, four-state | passes, RTL and final netlists, both levels | project reset simulation, top-route-5 and slice-final-2 |
| SLVT share | at most 32% of cells | 0% (all LVT) at both levels | project layout figures, top-route-5 and slice-final-2 |
| Early sign-off of constraints and taps | passes | passes at both levels | CI |
| Top sign-off timing | no negative slack, every mode | func and bist: setup -63.7 ps at SS (8 endpoints), hold -35.4 ps at FF (28 endpoints); shift: hold -177 ps at SS (138 endpoints) | whole sign-off run of top-route-5 |
| Top IR drop | at most 2.0% | 2.03% VDD, 2.01% VSS | whole sign-off run of top-route-5 |
| Top DRC and LVS | clean | clean (the deck on 310 of 1,548 windows, as sign-off draws them) | whole sign-off run of top-route-5 |
| Top whole sign-off run | SIGNOFF PASS | FAIL: 25 passed; clocks failed; ir, slack and electrical open | top-route-5 |
| Flat timing across both levels | no negative slack | func setup -118.7 ps at SS, hold -35.4 ps at FF; shift hold -177.2 ps at SS | project flat timing, top-route-5 and slice-final-2 |

## Open items

- **Top IR drop.** The static drop is 2.03% on VDD and 2.01% on VSS against the 2.0% share (whole sign-off run of top-route-5), both inside `u_slice7` between two bump columns at the east end. top-route-4 dropped 3.88% and 9.49%: the first row of each band had its VSS rail on the slices' power halo, without vias, and one channel between slices had no M7 VSS strap. The grid now ends its halo half a row short, centres an M7 pair in every channel, and doubles the M8 and M9 mesh (2 um straps on 12.5 um), so that each bump lands on two straps of its net.
- **Top timing.** In the flow's mode on the extracted parasitics of
  top-route-5, setup misses by 63.7 ps at SS and hold by 35.4 ps at FF. The
  ECO stage had repaired setup to +10.1 ps (816 nets changed), and routing
  those nets again took 74 ps back; its hold repair stopped after one
  buffer (RSZ-0064). The worst setup paths run from a copy buffer's
  `stored_valid` into `u_bist_control.quiet_count`, launched on a gated
  leaf that arrives 240 ps after the capture. Sign-off: func and bist miss setup by 63.7 ps at SS on 8 endpoints and hold by 35.4 ps at FF on 28; shift misses hold by 177 ps at SS on 138 endpoints, from the register file into the TAP's synchronizers, since the TAP's clock arrives late (below). In top-route-4 shift had missed hold by 873 ps from the TAP into the register file, and by 368 ps at the ring outputs; the test clock's alignment removed both. Port skew on core_clk fails too: 51 of 582 port registers lie over 50 ps from the mean at SS (`u_copy0_output.bus_data[59]` 161 ps late).
- **Hold repair on the tree was cut short.** The SDC's trace of the clock
  muxes went 8 cells back from each mux, and the 29 buffers that the test
  clock puts ahead of the ring mux hid tck's gate from it. Its clock-gating
  check then stood at -9.4 ns, and the hold repair of the tree and of global
  routing stopped on it after 3 and 23 buffers (2,629 in top-cts-11). The
  trace now counts gates only (commit dcf3279); the ECO and final stages of
  top-route-5 read the mended SDC, but its tree repair and global routing
  were not run again.
- **The test clock overshoots.** The tree stage aligned tck at the TAP's,
  the ring node's and the core's registers within 15 ps at SS, but once
  legalised and routed its two chains of buffers (35 and 29) are slower:
  the TAP's registers arrive about 100 ps after the core's. `tdi` into the
  TAP then missed hold by 85 ps at SS on the routed database in the flow's
  mode.
- **The slices' clock pins spread by 80 ps** at SS on the final database
  (480 to 559 ps), against 2 ps at the tree stage; the even slices arrive
  later. The cause was not found.
- **Flat timing** on top-route-5: func and bist miss setup by 118.7 ps at SS, on input ports: flat timing counts the port budgets from a core_clk mean that includes the slices' registers (798.7 ps against 734.9 ps for the top's own), so its input paths have 64 ps less than in the sign-off run. Hold reads as in the sign-off run (-35.4 ps at FF in func, -177.2 ps at SS in shift). In top-route-4, flat timing
  read func setup 80 ps worse than the sign-off run through the views, on a
  top net into `u_slice7`'s `lookup_data` with 1.63 ns of slew at the
  slice's first buffer. The slices' views give their inputs no slew limit,
  so neither the flow nor sign-off saw such nets: with a limit on the
  design, 792 slice pins were over 320 ps on top-route-4's database. The SDC
  now sets the cells' 320 ps on the whole design, and the flow repairs
  them.
- **The top's stages of top-route-5 ran by hand** from the committed
  scripts, each in a session of its own, and have no signature records. A
  clean `make` redoes the top from its link step. The floorplan stage, run
  again with the current scripts and views, gave a byte-identical database.
- The clock-tree steps count 23 ps a BUFx12; at the tree stage they gave
  about 21 ps each, and more once legalised and routed.
- Seven mutants survive at the two levels. None can be caught within the
  interface specification: four change nothing at the ports (a different
  clear order, an empty queue slot, a first-failure record that is zero
  anyway, a BIST write enable that equals the functional one during BIST) and
  three move only a cycle that the specification leaves free (when a slice
  reports idle, by up to two cycles, and when an update behind a lookup is
  dispatched).
- The specification's estimates of 24,000 cells a slice and 14,000 at the top
  are corrected by the runs to about 19,200 and 25,200 at synthesis. The
  `cells` settings in the specification's limits (48,000 and 28,000) are twice
  the requirements' estimates; they only bound the synthesized size from above.
- Slack at the slice is thin: +8.9 ps setup at SS and +5.9 ps hold at FF
  (slice-final-2).

The sign-off misses also stand in `signoff/pending`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mgt_pkg.sv` holds the sizes (`LANES`) |
| `tb/` | self-checking testbench, reference model, ring and TAP drivers, SRAM model |
| `model/` | Murphi models of the bank pipeline and the ring node protocol |
| `flow/` | SDC by mode, ORFS synthesis settings, floorplan, power grid, scan, placement, clock tree, routing and final stages |
| `scripts/` | the project's own checks: floorplan targets, scan shift, four-state reset, BIST on the netlist, flat timing, layout figures |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface specification, design review, test description |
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
| `make top-image-final` | picture of the routed top, as in `runs/mgt_top_routed.png` |
| `make signoff` | builds both levels to GDS, runs the whole sign-off of each level and the project's checks |
| `make adopt-signatures` | signs a build made before the flow's signatures, without running any stage |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF, SDC and chain files in `build/handoff` |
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
routing of the nets that it changed), `final` (database, DEF, netlist, SPEF
and timing) and the GDS merge. The slice then writes its timing views, one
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
deleted by hand.

A build made before the signatures has no records, and make would redo every
stage of it. `make adopt-signatures` records the current inputs of every
stage whose outputs exist, without running any stage. It is run once, on a
build that matches the checkout.
