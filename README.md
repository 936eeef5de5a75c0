# Boulia-MGT

Boulia-MGT is the multicast group table of a switch-attached HPC NIC. It holds
4,096 groups of two 64-bit member bitmaps (fabric subtree roots and local edge
ports) in 32 `fakeram_256x64` SRAMs, applies joins and leaves as set and clear
masks, and turns every lookup into one copy descriptor per member, up to eight
a cycle on two copy buses. It is built in ASAP7 at 1.0 GHz as eight hardened
`mgt_slice` partitions in one row under `mgt_top`, from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Placed top level](runs/mgt_top_placed.png)

The design is **not signed off**. The slice is routed to GDS with its
hand-off views, and its whole sign-off run is open on IR drop. The top's
clock tree is built and repaired (run top-cts-10) and the top is routed
globally with no overflow (run top-route-3), but its detailed routing had not
finished at the stop, so the top has no GDS and no sign-off run yet.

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
| Slice setup and hold, routed | no negative slack, every mode, SS and FF | +2.3 ps setup, +5.2 ps hold | slice-final-1 |
| Slice DRC and LVS | clean | clean | slice-final-1 |
| Gate-level bench on the slice's netlists | every run from every start | passes, bist_fault included | signoff gatesim, slice netlists of slice-final-1 |
| Slice IR drop | at most 0.4% | 0.53% VDD, 0.59% VSS (open) | slice-final-1 |
| Top setup at SS, placed | WNS no worse than -50 ps | -0.9 ps | top-place-6 |
| Top clock tree, repaired | no negative slack | setup -5.5 ps at SS, hold -31.3 ps at FF, placement parasitics | top-cts-10 |
| Top global routing | no overflow | 0 overflow; setup -153.2 ps at SS (11 endpoints), hold -29.9 ps at FF | top-route-3 |
| Scan chains per slice | 4, longest at most 105% of mean | 4 x 889 flops, 1.000 | slice-place-2 |
| Scan chains at the top | 36, longest at most 105% of mean | 33 x 956 and 3 x 955 flops | project scan shift on the placed top |
| Scan shift through every chain | passes | passes, placed netlists | project scan shift |
| BIST on the netlist | good passes, failures by macro and address | passes, placed netlist | project BIST simulation |
| No control output unknown after reset | Icarus, four-state | passes, RTL and placed netlists | project reset simulation |
| SLVT share | at most 32% of cells | 0% (all LVT) | project layout figures, placed |
| Early sign-off of constraints and taps | passes | passes at both levels | CI |
| Top detailed routing, DRC, LVS, IR drop, sign-off timing | as the specification | not run: detailed routing unfinished at the stop | top-route-3 |

## Open items

- The top's detailed routing had not finished at the stop (run
  top-route-3, about 8,500 violations after its first pass). The top's GDS,
  final netlist and SPEF, its whole sign-off run in every mode, the flat
  timing across both levels and the project's checks on the final netlists
  are still to be made.
- On global-route parasitics the top misses setup by 153.2 ps at SS on 11
  endpoints and hold by 29.9 ps at FF (run top-route-3). The worst setup
  endpoint is a slice's `scan_in`, reached in half a cycle from a lockup
  latch that launches on the falling edge. The slice reads that pin only in
  shift, but its view times it in every mode. The tree stage estimates clock
  wires on M5, which made its own figures about 60 ps better than the routed
  ones.
- The top's clock tree delays the slices' registers about 70 ps behind the
  top's mean at SS, against the 30 ps aimed at (run top-cts-10), and 60
  registers, most of them lockup latches in the north band, arrive over
  800 ps against a mean of 718 ps.
- The slice's static IR drop is 0.53% on VDD and 0.59% on VSS against its
  0.4% share (whole sign-off run of slice-final-1). A grid with a second M5
  pair over each SRAM column and at the row ends beside the SRAMs met the
  share on a routed slice, with DRC and LVS clean, but missed setup by 6.8 ps
  at SS on three endpoints (sign-off run of ir, drc, lvs and timing only). It
  stands on branch `slice-ir-grid` and is not merged.
- The slice's clock-tree stage is now split in two sessions, so a clean build
  re-runs the slice's tree. That layout has not been made; the slice's
  figures and views are those of slice-final-1, made with the unsplit stage.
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
- Slack at the slice is thin: +2.3 ps setup at SS and +5.2 ps hold at FF.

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
| `make signoff` | builds both levels to GDS, runs the whole sign-off of each level and the project's checks |
| `make adopt-signatures` | signs a build made before the flow's signatures, without running any stage |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF, SDC and chain files in `build/handoff` |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make project-checks` | the project's own sign-off scripts |
| `.ci/run` | what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files.

## Flow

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
