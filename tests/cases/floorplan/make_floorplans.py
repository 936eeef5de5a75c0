# =============================================================================
# make_floorplans.py
# Good and bad placed floorplans for the check
# =============================================================================

import os
import pathlib
import sys

import odb

OUTPUT = pathlib.Path(sys.argv[1])
LEF    = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

UM           = 1000
ROW_HEIGHT   = 270
SLICE_WIDTH  = 98.0
SLICE_HEIGHT = 116.0
SRAM_WIDTH   = 16.72
SRAM_HEIGHT  = 42.0
TOP_WIDTH    = 866.0
TOP_HEIGHT   = 172.0
WEST_REGION  = 40.0
SOUTH_BAND   = 36.0
CHANNEL      = 6.0


def new_design(name, width, height):
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF / "asap7_tech_1x_201209.lef"))
    cells = odb.read_lef(db, str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"))
    odb.read_lef(db, str(LEF / "fakeram_256x64.lef"))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    area = odb.Rect(0, 0, int(width * UM), int(height * UM))
    block.setDieArea(area)
    block.setCoreArea(area)
    site = cells.findSite("asap7sc7p5t")
    for row in range(int(height * UM) // ROW_HEIGHT):
        odb.dbRow.create(block, f"row_{row}", site, 0, row * ROW_HEIGHT,
                         "MX" if row % 2 else "R0", "HORIZONTAL",
                         int(width * UM) // site.getWidth(), site.getWidth())
    return db, block


def place(block, master, name, x, y, orient="R0"):
    inst = odb.dbInst.create(block, block.getDb().findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(int(x * UM), int(y * UM))
    inst.setPlacementStatus("PLACED")
    return inst


def port(block, name, direction, x, y):
    bterm = odb.dbBTerm.create(odb.dbNet.create(block, name), name)
    bterm.setIoType(direction)
    pin = odb.dbBPin.create(bterm)
    layer = block.getDb().getTech().findLayer("M5")
    odb.dbBox.create(pin, layer, int(x * UM) - 12, int(y * UM) - 12, int(x * UM) + 12, int(y * UM) + 12)
    pin.setPlacementStatus("PLACED")
    return bterm


def edge_ports(block, names, direction, edge, start, end):
    die = block.getDieArea()
    for index, name in enumerate(names):
        along = start + (end - start) * (index + 0.5) / len(names)
        x, y = {
            "north": (along, die.yMax() / UM),
            "south": (along, 0.0),
            "west":  (0.0, along),
        }[edge]
        port(block, name, direction, x, y)


def chain(block, name, source, count, x, y, end=None, lockup=True, gate=False):
    """Flops from a source net, then a lockup latch and a gate, into an end net."""
    net = source
    for index in range(count):
        flop = place(block, "SDFHx1_ASAP7_75t_L", f"{name}_flop_{index}", x + (index % 20) * 1.4, y + (index // 20) * 0.27)
        flop.findITerm("SI").connect(net)
        net = odb.dbNet.create(block, f"{name}_net_{index}")
        flop.findITerm("QN").connect(net)
    if lockup:
        latch = place(block, "DLLx1_ASAP7_75t_L", f"{name}_lockup", x, y)
        latch.findITerm("D").connect(net)
        net = odb.dbNet.create(block, f"{name}_lockup_q")
        latch.findITerm("Q").connect(net)
    if gate:
        cell = place(block, "AND2x2_ASAP7_75t_L", f"{name}_gate", x, y)
        cell.findITerm("A").connect(net)
        cell.findITerm("B").connect(block.findNet("test_mode"))
        net = odb.dbNet.create(block, f"{name}_gate_out")
        cell.findITerm("Y").connect(net)
    if end is not None:
        for iterm in list(net.getITerms()):
            iterm.disconnect()
            iterm.connect(end)
        odb.dbNet.destroy(net)


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

def slice_design(bad):
    db, block = new_design("mgt_slice", SLICE_WIDTH, SLICE_HEIGHT)
    east = SLICE_WIDTH - SRAM_WIDTH
    low, high = (66.0, 8.0) if bad else (8.0, 66.0)
    place(block, "fakeram_256x64", "u_bank0.u_sram_fabric.u_macro", 0.0, 8.0, "R0" if bad else "MY")
    place(block, "fakeram_256x64", "u_bank1.u_sram_fabric.u_macro", 0.0, 66.0, "MY")
    place(block, "fakeram_256x64", "u_bank0.u_sram_local.u_macro", east, low, "R0")
    place(block, "fakeram_256x64", "u_bank1.u_sram_local.u_macro", east, high, "R0")

    edge_ports(block, ["lookup_valid", "update_valid", "queue_credit[0]", "queue_credit[1]"],
               "INPUT", "south" if bad else "north", 30.0, 60.0)
    edge_ports(block, ["copy_valid", "copy_credit"], "OUTPUT", "south", 30.0, 60.0)
    edge_ports(block, ["test_mode", "scan_enable"] + [f"scan_in[{k}]" for k in range(4)],
               "INPUT", "west", 50.0, 70.0)
    edge_ports(block, [f"scan_out[{k}]" for k in range(4)], "OUTPUT", "west", 70.0, 80.0)

    lengths = [100, 100, 100, 140 if bad else 100]
    for k, length in enumerate(lengths):
        chain(block, f"chain_{k}", block.findNet(f"scan_in[{k}]"), length,
              20.0 + 14.0 * k, 10.0, end=block.findNet(f"scan_out[{k}]"))

    # Logic up to the utilization target, or 8 points short of it
    target = (0.45 if bad else 0.53) * SLICE_WIDTH * SLICE_HEIGHT * UM * UM
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    filler = db.findMaster("DFFHQNx1_ASAP7_75t_L")
    for index in range(int((target - used) / (filler.getWidth() * filler.getHeight()))):
        place(block, "DFFHQNx1_ASAP7_75t_L", f"logic_{index}",
              20.0 + (index % 40) * 1.08, 20.0 + (index // 40) % 300 * 0.27)
    return db


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

def slice_master(db):
    library = odb.dbLib.create(db, "partition", db.getTech(), "/")
    master = odb.dbMaster.create(library, "mgt_slice")
    master.setWidth(int(SLICE_WIDTH * UM))
    master.setHeight(int(SLICE_HEIGHT * UM))
    master.setType("BLOCK")
    odb.dbMTerm.create(master, "clk", "INPUT", "CLOCK")
    for k in range(4):
        odb.dbMTerm.create(master, f"scan_in[{k}]", "INPUT", "SIGNAL")
        odb.dbMTerm.create(master, f"scan_out[{k}]", "OUTPUT", "SIGNAL")
    master.setFrozen()


def top_design(bad):
    width = TOP_WIDTH + (6.0 if bad else 0.0)
    db, block = new_design("mgt_top", width, TOP_HEIGHT)
    slice_master(db)

    third = width / 3
    edge_ports(block, ["core_clk", "core_rst_n", "lookup_valid", "update_valid"],
               "INPUT", "north", third + 10.0, 2 * third - 10.0)
    edge_ports(block, ["copy0_valid", "copy1_valid"], "OUTPUT", "north" if bad else "south",
               third + 10.0, 2 * third - 10.0)
    edge_ports(block, ["ring_clk", "tck", "test_mode", "scan_enable"]
               + [f"scan_in[{c}]" for c in range(36)], "INPUT", "west", 10.0, 90.0)
    edge_ports(block, [f"scan_out[{c}]" for c in range(36)], "OUTPUT", "west", 90.0, 160.0)

    x = WEST_REGION
    for s in range(8):
        partition = place(block, "mgt_slice", f"u_slice{s}", x, SOUTH_BAND)
        channel_x = x + SLICE_WIDTH
        x += SLICE_WIDTH + CHANNEL + (6.0 if bad and s == 3 else 0.0)
        if s < 7:
            place(block, "BUFx2_ASAP7_75t_L", f"channel_buffer_{s}", channel_x + 2.0, 80.0)
        for k in range(4):
            link = odb.dbNet.create(block, f"u_slice{s}_scan_in_{k}")
            partition.findITerm(f"scan_in[{k}]").connect(link)
            chain(block, f"segment_{s}_{k}", block.findNet(f"scan_in[{4 * s + k}]"), 10,
                  x - 40.0 + 10.0 * k, SOUTH_BAND + SLICE_HEIGHT + 4.0, end=link)
            output = odb.dbNet.create(block, f"u_slice{s}_scan_out_{k}")
            partition.findITerm(f"scan_out[{k}]").connect(output)
            chain(block, f"return_{s}_{k}", output, 0, x - 40.0 + 10.0 * k, 10.0,
                  end=block.findNet(f"scan_out[{4 * s + k}]"), lockup=False, gate=True)
    if bad:
        place(block, "DFFHQNx1_ASAP7_75t_L", "stray_flop", WEST_REGION + SLICE_WIDTH + 2.0, 90.0)

    for j in range(4):
        length = 60 + (10 if bad and j == 3 else 0)
        chain(block, f"top_{j}", block.findNet(f"scan_in[{32 + j}]"), length, 200.0 * j + 50.0, 2.0,
              end=block.findNet(f"scan_out[{32 + j}]"), lockup=False, gate=True)
    return db


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

OUTPUT.mkdir(parents=True, exist_ok=True)
for case, bad in (("good", False), ("bad", True)):
    odb.write_db(slice_design(bad), str(OUTPUT / f"mgt_slice_{case}.odb"))
    odb.write_db(top_design(bad), str(OUTPUT / f"mgt_top_{case}.odb"))

# Slice chains as the top reads them from the stitched slice
with open(OUTPUT / "slice_chains.txt", "w") as chains:
    for k in range(4):
        chains.write(f"chain        {k}\nlength       50\n")
