# =============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

import odb

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

UTILIZATION_PCT       = 53.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM        = 10.0
CHAIN_RATIO_MAX       = 1.05
CHAINS                = {"mgt_slice": 4, "mgt_top": 36}
PARTITION             = "mgt_slice"

# Edge, whether the middle third is required, and port patterns
PIN_GROUPS = {
    "mgt_top": [
        ("north", True,  ["lookup_*", "update_*", "core_clk", "core_rst_n"]),
        ("south", True,  ["copy0_*", "copy1_*"]),
        ("west",  False, ["ring_*", "tck", "trst_n", "tms", "tdi", "tdo",
                          "test_mode", "scan_enable", "scan_in*", "scan_out*"]),
    ],
    "mgt_slice": [
        ("north", False, ["lookup_*", "update_*", "queue_credit*"]),
        ("south", False, ["copy_*"]),
    ],
}

# Bank of an SRAM from its instance name: bank<b>, _b<b>_, or macro m = 2b + w
BANK_PATTERNS = [
    (re.compile(r"bank\W{0,3}(\d)"), 1),
    (re.compile(r"(?:^|[._])b(\d)(?:[._]|$)"), 1),
    (re.compile(r"(?:sram|macro|ram)\W{0,3}(\d)"), 2),
]

failures = []


def report(check, problems, detail=""):
    if problems:
        for problem in problems:
            failures.append(f"{check}: {problem}")
            print(f"check_floorplan: FAIL {check}: {problem}")
    else:
        print(f"check_floorplan: ok   {check}{': ' + detail if detail else ''}")


def micron(value):
    return value / dbu


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

def check_utilization():
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    # The specification takes utilization over the slice outline.
    utilization = 100.0 * used / block.getDieArea().area()
    core = 100.0 * used / block.getCoreArea().area()
    detail = f"{utilization:.1f}% of the outline ({core:.1f}% of the core area)"
    problems = []
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        problems.append(f"{detail}, not {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    report("utilization", problems, detail)


# -----------------------------------------------------------------------------
# Slice row: channel widths and keep-outs
# -----------------------------------------------------------------------------

def check_channels():
    slices = sorted((inst for inst in block.getInsts()
                     if inst.getMaster().getName() == PARTITION),
                    key=lambda inst: inst.getBBox().xMin())
    problems = []
    channels = []
    if len(slices) < 2:
        problems.append(f"{len(slices)} instances of {PARTITION} found")
    for west, east in zip(slices, slices[1:]):
        low  = max(west.getBBox().yMin(), east.getBBox().yMin())
        high = min(west.getBBox().yMax(), east.getBBox().yMax())
        width = micron(east.getBBox().xMin() - west.getBBox().xMax())
        if low >= high:
            problems.append(f"{west.getName()} and {east.getName()} are not in one row")
        elif width > CHANNEL_MAX_UM or width < 0:
            problems.append(f"channel {west.getName()} to {east.getName()} is "
                            f"{width:.2f} um, limit {CHANNEL_MAX_UM:.0f} um")
        channels.append((west, east, low, high, width))

    # Only repeaters and physical cells may sit in a channel.
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or re.match(r"(BUF|INV|HB)", master.getName()):
            continue
        x, y = center(inst.getBBox())
        for west, east, low, high, width in channels:
            if west.getBBox().xMax() < x < east.getBBox().xMin() and low < y < high:
                problems.append(f"{inst.getName()} ({master.getName()}) is placed in the "
                                f"channel {west.getName()} to {east.getName()}")
    detail = ""
    if channels:
        detail = f"{len(slices)} slices, widest channel {max(c[4] for c in channels):.2f} um"
    report("channels", problems, detail)


# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------

def check_pins(level):
    die = block.getDieArea()
    tolerance = dbu // 2
    third = (die.xMax() - die.xMin()) / 3
    problems = []
    checked = 0
    for edge, middle, patterns in PIN_GROUPS[level]:
        wrong = []
        for bterm in block.getBTerms():
            if not any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns):
                continue
            checked += 1
            box = bterm.getBBox()
            on_edge = {
                "north": box.yMax() >= die.yMax() - tolerance,
                "south": box.yMin() <= die.yMin() + tolerance,
                "west":  box.xMin() <= die.xMin() + tolerance,
            }[edge]
            x = center(box)[0]
            in_middle = die.xMin() + third <= x <= die.xMin() + 2 * third
            if bterm.getFirstPinPlacementStatus() == "NONE" or not on_edge or (middle and not in_middle):
                wrong.append(bterm.getName())
        if wrong:
            where = f"{edge} edge, middle third" if middle else f"{edge} edge"
            problems.append(f"{len(wrong)} pins off the {where}: {' '.join(wrong[:6])}"
                            f"{' ...' if len(wrong) > 6 else ''}")
    report("pins", problems, f"{checked} pins")


# -----------------------------------------------------------------------------
# SRAM placement
# -----------------------------------------------------------------------------

def bank_of(name):
    for pattern, divisor in BANK_PATTERNS:
        match = pattern.search(name)
        if match:
            return int(match.group(1)) // divisor
    return None


def check_macros():
    core_x = center(block.getCoreArea())[0]
    sides = {"west": [], "east": []}
    problems = []
    for inst in block.getInsts():
        if not inst.isBlock():
            continue
        side = "west" if center(inst.getBBox())[0] < core_x else "east"
        expected = "MY" if side == "west" else "R0"
        if inst.getOrient() != expected:
            problems.append(f"{inst.getName()} on the {side} side is {inst.getOrient()}, not "
                            f"{expected} (pins facing {'east' if side == 'west' else 'west'})")
        bank = bank_of(inst.getName())
        if bank is None:
            problems.append(f"no bank found in the name {inst.getName()}")
        sides[side].append((bank, inst))
    for side, macros in sides.items():
        if len(macros) != 2:
            problems.append(f"{len(macros)} SRAMs on the {side} side, not 2")
            continue
        banks = dict(macros)
        if set(banks) != {0, 1}:
            problems.append(f"the {side} SRAMs hold banks {sorted(banks, key=str)}, not 0 and 1")
        elif banks[1].getBBox().yMin() < banks[0].getBBox().yMax():
            problems.append(f"{banks[1].getName()} (bank 1) is not above "
                            f"{banks[0].getName()} (bank 0)")
    report("macros", problems, "west mirrored, east unmirrored, bank 1 above bank 0")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def partition_lengths(path):
    lengths = {}
    chain = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "chain":
            chain = int(fields[1])
        elif len(fields) == 2 and fields[0] == "length" and chain is not None:
            lengths[chain] = int(fields[1])
    return lengths


def next_element(net):
    """Scan element fed by a net, through buffers, inverters and gates."""
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return "port", bterm
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                return "flop", inst
            if master.startswith("DLL") and pin == "D":
                return "latch", inst
            if inst.isBlock() and pin.startswith("scan_in"):
                return "partition", iterm
            if re.match(r"(BUF|INV|HB|AND)", master):
                frontier.append(inst.getFirstOutput().getNet())
    return None, None


def trace(port, lengths):
    net = port.getNet()
    length = 0
    visited = set()
    while True:
        kind, element = next_element(net)
        if kind == "port":
            return length, element.getName()
        if kind == "flop":
            if element.getId() in visited:
                return None, f"loops back to {element.getName()}"
            visited.add(element.getId())
            length += 1
            net = element.findITerm("QN").getNet()
        elif kind == "latch":
            net = element.findITerm("Q").getNet()
        elif kind == "partition":
            index = int(re.search(r"\d+", element.getMTerm().getName()).group())
            if index not in lengths:
                return None, f"length of {element.getInst().getName()} chain {index} unknown"
            length += lengths[index]
            net = element.getInst().findITerm(f"scan_out[{index}]").getNet()
        else:
            return None, f"broken after {length} flops"
        if net is None:
            return None, f"open after {length} flops"


def check_chains(level, partition_chains):
    ports = sorted((bterm for bterm in block.getBTerms()
                    if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                   key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    stitched = [port for port in ports if port.getNet() and port.getNet().getITermCount() > 0]
    if not stitched:
        print("check_floorplan: --   chains: not stitched yet")
        return

    lengths = {}
    if any(inst.isBlock() and inst.getMaster().getName() == PARTITION for inst in block.getInsts()):
        if not partition_chains.exists():
            report("chains", [f"partition chains {partition_chains} not found"])
            return
        lengths = partition_lengths(partition_chains)

    problems = []
    chain_lengths = []
    for port in ports:
        length, end = trace(port, lengths)
        if length is None:
            problems.append(f"{port.getName()}: {end}")
        else:
            chain_lengths.append(length)
    if len(ports) != CHAINS[level]:
        problems.append(f"{len(ports)} chains, not {CHAINS[level]}")
    detail = ""
    if chain_lengths:
        mean = sum(chain_lengths) / len(chain_lengths)
        ratio = max(chain_lengths) / mean
        detail = (f"{len(chain_lengths)} chains, length min {min(chain_lengths)} "
                  f"mean {mean:.1f} max {max(chain_lengths)}, max/mean {ratio:.3f}")
        if ratio > CHAIN_RATIO_MAX:
            problems.append(f"longest chain is {100 * ratio:.1f}% of the mean, limit "
                            f"{100 * CHAIN_RATIO_MAX:.0f}% ({detail})")
    report("chains", problems, detail)


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

def layer_level(name):
    layer = db.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer else 0


def check_layers(level, settings):
    limits = tomllib.loads((REPOSITORY / "signoff" / f"{level}.limits.toml").read_text())
    expected = limits["routing"]["top_layer"]
    problems = []

    # ORFS variables, or set_routing_layers in a stage script
    signal = []
    clock = []
    for path in settings:
        text = path.read_text()
        for match in re.finditer(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M):
            signal.append((path, match.group(1)))
        for match in re.finditer(r"^\s*set_routing_layers\b(.*)$", text, re.M):
            for kind, top in re.findall(r"-(signal|clock)\s+\S+?-(\S+)", match.group(1)):
                (signal if kind == "signal" else clock).append((path, top))
    if not signal:
        problems.append(f"no top routing layer in {' '.join(map(str, settings))}")
    for path, top in signal:
        if top != expected:
            problems.append(f"{path} routes signals up to {top}, not {expected}")
    for path, top in clock:
        if layer_level(top) > layer_level(expected):
            problems.append(f"{path} routes clocks up to {top}, above {expected}")

    stored = block.getMaxRoutingLayer()
    if stored > 0:
        name = db.getTech().findRoutingLayer(stored).getName()
        if name != expected:
            problems.append(f"the database routes up to {name}, not {expected}")
    report("layers", problems, f"top routing layer {expected}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(
    usage="openroad -python -exit scripts/check_floorplan.py LEVEL ODB SETTINGS...",
    description="Check a placed design against the floorplan and scan targets.")
parser.add_argument("level", choices=sorted(CHAINS))
parser.add_argument("odb", type=pathlib.Path)
parser.add_argument("settings", type=pathlib.Path, nargs="+")
parser.add_argument("--partition-chains", type=pathlib.Path,
                    default=REPOSITORY / "build" / PARTITION / "scan_chains.txt")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, str(arguments.odb))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"check_floorplan: {arguments.level} from {arguments.odb}")

if arguments.level == "mgt_slice":
    check_utilization()
    check_macros()
else:
    check_channels()
check_pins(arguments.level)
check_chains(arguments.level, arguments.partition_chains)
check_layers(arguments.level, arguments.settings)

if failures:
    print(f"check_floorplan: {arguments.level} FAILED, {len(failures)} problems")
    sys.exit(1)
print(f"check_floorplan: {arguments.level} passed")
