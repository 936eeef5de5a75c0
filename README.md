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
GDS with no routing violation (runs top-cts-11 and top-route-4), and its
first whole sign-off run fails on static IR drop, on timing in the shift mode
and at one functional endpoint, on slew and on two unbuffered ports (see Open
items and `signoff/pending`).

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
| Gate-level bench on the netlists | every run from every start | passes at both levels | signoff gatesim, slice-final-2 and top-route-4 |
| Slice IR drop | at most 0.4% | 0.20% VDD, 0.25% VSS | slice-final-2 |
| Slice whole sign-off run | SIGNOFF PASS | PASS, 27 checks | slice-final-2 |
| Top setup at SS, placed | WNS no worse than -50 ps | -0.9 ps | top-place-6 |
| Top clock tree, repaired | no negative slack | setup -13.7 ps at SS, hold -38.0 ps at FF, placement parasitics | top-cts-11 |
| Top global routing | no overflow | 0 overflow; setup -37.2 ps at SS, hold -29.5 ps at FF | top-route-4 |
| Top detailed routing | no violation | 0 violations, 0 antenna nets | top-route-4 |
| Top setup and hold, routed (flow's mode, views of the slice) | no negative slack | setup -18.5 ps at SS (one endpoint), hold +2.6 ps at FF | top-route-4 |
| Scan chains per slice | 4, longest at most 105% of mean | 4 x 889 flops, 1.000 | slice-place-2 |
| Scan chains at the top | 36, longest at most 105% of mean | 33 x 956 and 3 x 955 flops | project scan shift on the placed top |
| Scan shift through every chain | passes | passes at both levels, final netlists | project scan shift, top-route-4 and slice-final-2 |
| BIST on the netlist | good passes, failures by macro and address | passes, final netlists | project BIST simulation, top-route-4 |
| No control output unknown after reset | Icarus, four-state | passes, RTL and final netlists, both levels | project reset simulation, top-route-4 and slice-final-2 |
| SLVT share | at most 32% of cells | 0% (all LVT) at both levels | project layout figures, top-route-4 and slice-final-2 |
| Early sign-off of constraints and taps | passes | passes at both levels | CI |
| Top sign-off timing | no negative slack, every mode | func and bist setup -17.0 ps at SS (one endpoint); shift hold -873 ps at SS on 294 endpoints | whole sign-off run of top-route-4 |
| Top IR drop | at most 2.0% | 3.88% VDD, 9.49% VSS | whole sign-off run of top-route-4 |
| Top DRC and LVS | clean | clean (the deck on 310 of 1,548 windows, as sign-off draws them) | whole sign-off run of top-route-4 |
| Top whole sign-off run | SIGNOFF PASS | FAIL: 23 passed; equiv, rtl, crossings, ir, slack and electrical failed | top-route-4 |
| Flat timing across both levels | no negative slack | func setup -96.5 ps at SS; shift hold -873 ps | project flat timing, top-route-4 and slice-final-2 |

## Open items

- **Top IR drop.** The static drop is 3.88% on VDD and 9.49% on VSS against
  the 2.0% share (whole sign-off run of top-route-4). The worst VSS point is
  a clock buffer in the north band. The top's grid has not been analysed or
  reworked; this is the largest open item.
- **Top timing in shift.** tck reaches the TAP's registers directly and the
  register file's through the core clock mux and tree, about 1 ns later. The
  TAP's functional outputs into the register file's D pins then miss hold by
  up to 873 ps at SS in the shift mode, on 294 endpoints (599 at FF), and 49
  ring outputs miss output hold by up to 368 ps. Shift captures only the
  scan inputs, so the flow's own mode leaves these paths unrepaired, but
  sign-off times the D pins' checks, and no exception with a proof covers
  them yet.
- **Top functional setup.** One endpoint misses by 17.0 ps at SS in func and
  bist (`copy1_ready` to `u_regfile.copies_event[1]`). The ECO stage had
  repaired setup to +5.5 ps, and rerouting its 178 nets took 24 ps back.
- **Flat timing** reads the func mode 80 ps worse than the sign-off run,
  which times the slices through their views: -96.5 ps at SS on a top wire
  into `u_slice7`'s `lookup_data` pins with 733 ps of delay. The cause of the
  difference was not found.
- **Slew and port buffers.** 18 pins exceed the 320 ps slew limit at SS
  (worst 356 ps). `core_clk` and `scan_in[32]` meet logic with no buffer:
  the clock-root step puts the core clock mux on the `core_clk` pin.
- **Logic checks against the slices' scan inputs.** equiv and rtl compare
  the slices' 32 `scan_in` pins as macro inputs, and the scan script drives
  them from lockup latches. `[[inserted]]` names only the top's ports, so
  this is a `tool:` row; the slice's own rtl check stands in. rtl also leaves
  52 registers undecided behind them (sign-off run of rtl alone).
- **The bench's SRAM model changed after the whole sign-off runs.** vvp
  13.0 crashed at start-up on a string concatenated with a byte in the
  model's path normalisation (since commit 5ae1a01), which stopped the
  project's scan-shift and reset simulations. The model now concatenates
  one-character substrings. Reset and scan shift then pass at both levels on
  the final netlists, and the test command and the slice's gatesim pass
  again; the top's gatesim with the new model was not rerun.
- **The top's layout was made with slice-final-1's views.** slice-final-2's
  LEF and scan chains are byte-identical to them, its Liberty arcs move by
  about 1 ps, and the top's ECO, final stage, GDS and sign-off run used
  slice-final-2. A clean `make` redoes the top from its link step, since the
  views are inputs of every top stage.
- **The clock-domain crossings were not listed** for the top when its whole
  sign-off run was made (720 unlisted crossings). They are listed now, and a
  sign-off run of crossings alone passes on the final netlist.
- The top's clock tree aligns its gate branches with buffers counted at
  23 ps, against the 33 ps that each gives, so its rounds overshoot and the
  top's registers arrive at 705 ps on average at SS (run top-route-4), about
  30 ps later than needed.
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
