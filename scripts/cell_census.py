# =============================================================================
# cell_census.py
# Placed cells of both levels by kind
# =============================================================================

# Run as: openroad -python -exit -no_splash scripts/cell_census.py TOP.odb SLICE.odb
#           --top-run RUN --slice-run RUN --include FILE --fragment FILE
#
# Each instance takes the first kind below that fits it:
#   macro         a block master (the slices at the top, the SRAMs in a slice)
#   fill          CORE_SPACER masters (FILLER*, DECAP*)
#   tap and tie   CORE_WELLTAP and tie masters
#   port          buffers that repair put on ports (input*, output*, port_buffer*, output_buffer*)
#   clock         cells that drive a clock pin, traced back from every clock pin
#                 to the ports, and buffers or inverters whose input is on such
#                 a net (the tree builder's dummy loads)
#   hold          HB* masters and buffers named hold*
#   repeater      buffers and inverters that repair added (source type TIMING)
#   logic         the rest: the synthesized netlist, registers included
# A clock pin is a pin that the LEF gives USE CLOCK, or the clock pin of a
# block. Through a cell with a clock pin (clock gate, register) only that pin
# is followed; through any other cell every input is, which takes in the
# clock muxes with their select gates.

import argparse
import re
import sys

import odb
from openroad import Design, Tech

SLICES = 8
SRAMS = 4
REQUIRED = 206000

BLOCK_CLOCK_PINS = {"clk", "CLK"}
KINDS = ["logic", "repeater", "clock", "hold", "port", "tap and tie", "fill", "macro"]
LABELS = {
    "logic":       "logic and registers",
    "repeater":    "repeaters added by repair",
    "clock":       "clock trees, gates and muxes",
    "hold":        "hold buffers",
    "port":        "port buffers",
    "tap and tie": "well taps and tie cells",
    "fill":        "fill and decap",
    "macro":       "macros",
}
PORT_NAME = re.compile(r"^(input\d+|output\d+|port_buffer_\d+|output_buffer_\d+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")

CLOCK_PORTS = ["core_clk", "ring_clk", "tck"]
SELECT_PORT = "test_mode"
TREES = {
    ("core_clk",):        "core_clk",
    ("ring_clk",):        "ring_clk",
    ("tck",):             "tck",
    ("core_clk", "tck"):  "core_clk and tck",
    ("ring_clk", "tck"):  "ring_clk and tck",
    (SELECT_PORT,):       f"mux selects ({SELECT_PORT})",
}


def fail(text):
    print(f"CENSUS FAIL {text}")
    sys.exit(1)


def is_clock_sink(iterm):
    mterm = iterm.getMTerm()
    if not iterm.isInputSignal() and mterm.getIoType() != "INPUT":
        return False
    if mterm.getSigType() == "CLOCK":
        return True
    return iterm.getInst().getMaster().isBlock() and mterm.getName() in BLOCK_CLOCK_PINS


def followed_nets(inst):
    inputs = [term for term in inst.getITerms()
              if term.isInputSignal() and term.getNet() is not None]
    clocked = [term for term in inputs if term.getMTerm().getSigType() == "CLOCK"]
    return [term.getNet() for term in clocked or inputs]


def clock_cells(block):
    cells = set()
    nets = set()
    pending = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if is_clock_sink(iterm) and iterm.getNet() is not None:
                pending.append(iterm.getNet())

    while pending:
        net = pending.pop()
        if net.getId() in nets or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getMaster().isBlock() or driver.getId() in cells:
                continue
            cells.add(driver.getId())
            pending.extend(followed_nets(driver))

    # Dummy loads of the tree drive nothing, so the trace does not reach them.
    for inst in block.getInsts():
        if inst.getId() in cells or not BUFFER_MASTER.match(inst.getMaster().getName()):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getId() in nets:
                cells.add(inst.getId())
    return cells


def fanin_ports(block, cells):
    ports = {}
    drivers = {}
    for inst in block.getInsts():
        if inst.getId() not in cells:
            continue
        names = set()
        sources = set()
        for net in followed_nets(inst):
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            names.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
            sources.update(iterm.getInst().getId() for iterm in net.getITerms()
                           if iterm.isOutputSignal() and iterm.getInst().getId() in cells)
        ports[inst.getId()] = names
        drivers[inst.getId()] = sources

    # Repeat until no set grows, so that loops in the trace end.
    changed = True
    while changed:
        changed = False
        for cell, sources in drivers.items():
            size = len(ports[cell])
            for source in sources:
                ports[cell] |= ports[source]
            changed |= len(ports[cell]) != size
    return ports


def split_trees(path, block, cells, clock_insts):
    for name in CLOCK_PORTS + [SELECT_PORT]:
        if block.findBTerm(name) is None:
            fail(f"{path}: no port {name}")
    ports = fanin_ports(block, cells)

    # The trace follows every input of a mux, so the buffers on its select
    # line are clock cells too. They get a row of their own only if test_mode
    # is the one port they reach.
    trees = {tree: 0 for tree in TREES}
    unreached = []
    others = {}
    for inst in clock_insts:
        reached = ports[inst.getId()]
        tree = tuple(name for name in CLOCK_PORTS if name in reached)
        if not tree and reached == {SELECT_PORT}:
            tree = (SELECT_PORT,)
        if not tree:
            unreached.append(inst.getName())
        elif tree in trees:
            trees[tree] += 1
        else:
            others.setdefault(tree, []).append(inst.getName())

    if unreached:
        fail(f"{path}: {len(unreached)} clock cells reach no clock port, {unreached[0]} among them")
    total = sum(trees.values())
    if total != len(clock_insts):
        mixed = ", ".join(f"{len(names):,} reach {' and '.join(tree)} ({names[0]} among them)"
                          for tree, names in others.items())
        fail(f"{path}: the trees hold {total:,} of {len(clock_insts):,} clock cells, {mixed or 'none left over'}")
    return trees


def census(path, expected_name, expected_macros, split=False):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    if block.getName() != expected_name:
        fail(f"{path} holds {block.getName()}, expected {expected_name}")

    clock = clock_cells(block)
    counts = {kind: 0 for kind in KINDS}
    clock_insts = []
    unplaced = 0
    registers = 0
    taps = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        master_name = master.getName()
        master_type = master.getType()
        if not inst.isPlaced():
            unplaced += 1
        if master_type == "CORE_WELLTAP":
            taps += 1

        if master.isBlock():
            kind = "macro"
        elif master_type == "CORE_SPACER" or master_name.startswith(("FILLER", "DECAP")):
            kind = "fill"
        elif master_type in ("CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW") \
                or master_name.startswith(("TAPCELL", "TIEHI", "TIELO")):
            kind = "tap and tie"
        elif PORT_NAME.match(name):
            kind = "port"
        elif inst.getId() in clock:
            kind = "clock"
            clock_insts.append(inst)
        elif master_name.startswith("HB") or HOLD_NAME.match(name):
            kind = "hold"
        elif BUFFER_MASTER.match(master_name) and inst.getSourceType() == "TIMING":
            kind = "repeater"
        else:
            kind = "logic"
            if any(term.getMTerm().getSigType() == "CLOCK" for term in inst.getITerms()):
                registers += 1
        counts[kind] += 1

    if unplaced:
        fail(f"{path}: {unplaced} instances are not placed")
    for kind in ("logic", "clock", "fill"):
        if counts[kind] == 0:
            fail(f"{path}: no {kind} cells, which a final database of this design always has")
    if counts["macro"] != expected_macros:
        fail(f"{path}: {counts['macro']} macros placed, expected {expected_macros}")
    placed = sum(counts.values()) - counts["fill"] - counts["macro"] - taps
    trees = split_trees(path, block, clock, clock_insts) if split else None
    return counts, registers, placed, trees


def rst_table(columns, rows):
    widths = [max(len(str(cell)) for cell in [name] + [row[index] for row in rows])
              for index, name in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{name:{width}}" for name, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="cell_census.py")
parser.add_argument("top_odb")
parser.add_argument("slice_odb")
parser.add_argument("--top-run", required=True)
parser.add_argument("--slice-run", required=True)
parser.add_argument("--include", required=True, help="include file for the integration notes")
parser.add_argument("--fragment", required=True, help="the same table for a run record")
arguments = parser.parse_args()

top, top_registers, top_placed, trees = census(arguments.top_odb, "mgt_top", SLICES, split=True)
part, slice_registers, slice_placed, _ = census(arguments.slice_odb, "mgt_slice", SRAMS)
block_placed = top_placed + SLICES * slice_placed
share = 100.0 * block_placed / REQUIRED

# -----------------------------------------------------------------------------
# Text table
# -----------------------------------------------------------------------------
rule = "-" * 78
print(rule)
print(f"{'Kind':32}{'Top':>10}{'Slice':>10}{'8 slices':>12}{'Block':>12}")
print(rule)
for kind in KINDS:
    slices = SLICES * part[kind]
    whole = slices if kind == "macro" else top[kind] + slices
    print(f"{LABELS[kind]:32}{top[kind]:>10,}{part[kind]:>10,}{slices:>12,}{whole:>12,}")
print(rule)
print(f"{'placed cells':32}{top_placed:>10,}{slice_placed:>10,}{SLICES * slice_placed:>12,}{block_placed:>12,}")
print(f"{'requirement, about':32}{'':>10}{'':>10}{'':>12}{REQUIRED:>12,}")
print(rule)
print("placed cells: every standard cell but fill, decap and well taps")
print("macros: the top's are the slices, so the block counts the slices' SRAMs only")
print()
print(rule)
print(f"{'Top clock cells by tree':32}{'Top':>10}")
print(rule)
for tree, label in TREES.items():
    print(f"{label:32}{trees[tree]:>10,}")
print(rule)
print(f"{'clock cells':32}{top['clock']:>10,}")
print(rule)
print("tree: the clock ports that reach a cell through the clock network")

# -----------------------------------------------------------------------------
# Include file and run record fragment
# -----------------------------------------------------------------------------
runs = f"{arguments.top_run} and {arguments.slice_run}"
rows = []
for kind in KINDS[:-1]:
    slices = SLICES * part[kind]
    rows.append([LABELS[kind], f"{top[kind]:,}", f"{part[kind]:,}", f"{slices:,}",
                 f"{top[kind] + slices:,}"])
rows.append([LABELS["macro"], f"{top['macro']} slices", f"{part['macro']} SRAMs",
             f"{SLICES * part['macro']} SRAMs", f"{SLICES * part['macro']} SRAMs"])
rows.append(["placed cells", f"{top_placed:,}", f"{slice_placed:,}",
             f"{SLICES * slice_placed:,}", f"{block_placed:,}"])
rows.append(["requirements' estimate, about", "", "", "", f"{REQUIRED:,}"])

body = (f"The block holds {block_placed:,} placed cells in the top and its eight slices "
        f"(runs {runs}), {share:.0f}% of the requirements' estimate of about {REQUIRED:,}.\n\n"
        + rst_table(["Kind", "Top", "Slice", "8 slices", "Block"], rows)
        + "\nPlaced cells are every standard cell but fill, decap and well taps. The top's "
          "macros are the slices, so the block column counts the slices' SRAMs only.\n")
header = (f".. Generated by scripts/cell_census.py (make cell-census) from runs {runs}; do not edit.\n"
          f".. Read from: the final databases of both levels\n\n")
tree_rows = [[label, f"{trees[tree]:,}"] for tree, label in TREES.items()]
tree_rows.append(["clock cells", f"{top['clock']:,}"])
split = (f"\nThe top's {top['clock']:,} clock cells are split by tree in the table below "
         f"(run {arguments.top_run}). A cell belongs to the clock ports that reach it through "
         f"the clock network, so the cells behind a clock mux are counted with ``tck`` and the "
         f"functional clock. The cells on the mux select lines reach ``{SELECT_PORT}`` only.\n\n"
         + rst_table(["Clock ports", "Top"], tree_rows))
for path, text in ((arguments.include, body), (arguments.fragment, body + split)):
    with open(path, "w") as file:
        file.write(header + text)
    print(f"CENSUS wrote {path}")

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
for kind in KINDS:
    key = kind.replace(" and ", "_").replace(" ", "_")
    print(f"FIGURE top_{key}_cells {top[kind]}")
    print(f"FIGURE slice_{key}_cells {part[kind]}")
for tree in TREES:
    print(f"FIGURE top_tree_{'_'.join(tree)}_cells {trees[tree]}")
print(f"FIGURE top_registers {top_registers}")
print(f"FIGURE slice_registers {slice_registers}")
print(f"FIGURE top_placed_cells {top_placed}")
print(f"FIGURE slice_placed_cells {slice_placed}")
print(f"FIGURE block_placed_cells {block_placed}")
print(f"FIGURE block_macros {SLICES * part['macro']}")
print(f"FIGURE block_placed_vs_required_pct {share:.1f}")
