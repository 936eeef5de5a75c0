# Boulia-MGT

Boulia-MGT is the multicast group table of a switch-attached HPC NIC. It holds
4,096 groups of two 64-bit member bitmaps (fabric subtree roots and local edge
ports) in 32 `fakeram_256x64` SRAMs, applies joins and leaves as set and clear
masks, and turns every lookup into one copy descriptor per member, up to eight
a cycle on two copy buses. It is built in ASAP7 at 1.0 GHz as eight hardened
`mgt_slice` partitions in one row under `mgt_top`, from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Placed top level](runs/mgt_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed on the
designed floorplan; clock trees, routing, GDS and the whole sign-off run are
not done yet.

## Targets and results

The table below sets the specification's targets against what the runs gave.
The run names refer to the records in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Copy rate, all slices expanding with updates | at least 7.6 copies/cycle | 7.934 | bench run workload |
| Lookup to first copy, no contention | at most 13 cycles | 12 | every bench run |
| One slice alone | 4 copies/cycle | 4.000 | bench run single_slice |
| Testbench | 12 runs pass | 12 of 12 | signoff bench, both levels |
| Mutants | 26 of 30, 14 of 20 control | pass at both levels | signoff mutants |
| Slice cells | about 24,000 (plan) | 19,188 at LANES = 4 | slice-synth-1 |
| Slice utilization | 53% | 53.1% | slice-place-2 |
| Slice setup at SS, placed | WNS no worse than -50 ps | -14.6 ps | slice-place-2 |
| Top setup at SS, placed | WNS no worse than -50 ps | -0.9 ps | top-place-6 |
| Scan chains per slice | 4, longest at most 105% of mean | 4 x 889 flops, 1.000 | slice-place-2 |
| Scan chains at the top | 36, longest at most 105% of mean | 33 x 956 and 3 x 955 flops | project scan shift on the placed top |
| Scan shift through every chain | passes | passes, placed netlists | project scan shift |
| BIST on the netlist | good passes, failures by macro and address | passes, placed netlist | project BIST simulation |
| No control output unknown after reset | Icarus, four-state | passes, RTL and placed netlists | project reset simulation |
| SLVT share | at most 32% of cells | 0% (all LVT) | project layout figures, placed |
| Early sign-off of constraints and taps | passes | passes at both levels | CI |
| Routing, DRC, LVS, IR drop, sign-off timing | as the specification | not run | |

## Open items

- Clock trees, routing, GDS, hand-off views and the whole sign-off run have not
  been done at either level, so no sign-off check beyond lock, design, bench,
  mutants and the early constraint and tap checks has been run. The project's
  own scripts ran on placed databases with estimated parasitics only.
- The flow redoes a stage by file date, not by the content of its inputs.
- The specification's estimates of 24,000 cells a slice and 14,000 at the top
  are corrected by the runs to about 19,200 and 24,700 at synthesis. The
  `cells` settings in the specification's limits (48,000 and 28,000) are twice
  the requirements' estimates; they only bound the synthesized size from above.

These items also stand in `signoff/pending`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mgt_pkg.sv` holds the sizes (`LANES`) |
| `tb/` | self-checking testbench, reference model, ring and TAP drivers, SRAM model |
| `model/` | Murphi models of the bank pipeline and the ring node protocol |
| `flow/` | SDC by mode, ORFS synthesis settings, floorplan, power grid, scan and placement stages |
| `scripts/` | the project's own checks: floorplan targets, scan shift, four-state reset, BIST on the netlist, flat timing, layout figures |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs for the self-tests of the project's own checks |

## Use

The tools are the machine's: `signoff` (the sign-off command, which the
project needs and does not contain), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs the
Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, testbench and mutants at both levels |
| `make model` | runs both Murphi models (outside CI) |
| `make slice-place` | slice synthesis, floorplan, power grid, scan and placement |
| `make top-place` | the same for the top, with the slice's placed views |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make project-checks` | the project's own sign-off scripts |
| `.ci/run` | what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files.
