# ----------------------------------------------------------------------
# floorplan_faults.py
# Bad placed databases for the floorplan check
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit flow/tests/floorplan_faults.py
# with FAULT_ODB (a placed database) and FAULT_DIR in the environment.
# Each fault is written as FAULT_DIR/NAME.odb, and FAULT_DIR/expected.txt
# lists NAME and the check that must fail on it.

import os

import odb

SOURCE = os.environ["FAULT_ODB"]
OUT = os.environ["FAULT_DIR"]


def fresh():
    db = odb.dbDatabase.create()
    odb.read_db(db, SOURCE)
    return db, db.getChip().getBlock()


def sram_row(block):
    return sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getBBox().xMin())


def std_cell(block):
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not inst.getMaster().isBlock() and not name.startswith("TAPCELL") and inst.getPlacementStatus() == "PLACED":
            return inst
    raise RuntimeError("no placed standard cell")


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
def tall_outline(db, block):
    """Die a third taller, so the top's outline loses its aspect ratio."""
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dy() * 4 // 3))


def ceded_outline(db, block):
    """Revision B's ceded share taken off a revision A die (5% of the
    slice's height), which counts the strip twice."""
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dy() * 95 // 100))


def macro_orientation(db, block):
    """Second macro turned so its pins leave the channel."""
    inst = sram_row(block)[1]
    inst.setPlacementStatus("PLACED")
    location = inst.getLocation()
    inst.setOrient("MY")
    inst.setLocation(*location)
    inst.setPlacementStatus("FIRM")


def halo_cell(db, block):
    """A cell moved into the halo north of the first line-memory macro."""
    macro = sram_row(block)[1]
    inst = std_cell(block)
    inst.setLocation(macro.getBBox().xMin() + 1000, macro.getBBox().yMax() + 100)


def open_channel(db, block):
    """The keep-out over the first channel removed."""
    row = sram_row(block)
    left, right = row[0].getBBox().xMax(), row[1].getBBox().xMin()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() and box.xMin() <= left and box.xMax() >= right:
            odb.dbBlockage_destroy(blockage)
            return
    raise RuntimeError("no channel blockage")


def pixel_pin_west(db, block):
    """px_data[0] moved to the west edge."""
    port = block.findBTerm("px_data[0]")
    pin = port.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, height = box.getTechLayer(), box.yMax() - box.yMin()
    width, y = box.xMax() - box.xMin(), box.yMin()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(port)
    odb.dbBox_create(pin, layer, 0, y, width, y + height)
    pin.setPlacementStatus("PLACED")


def broken_chain(db, block):
    """The middle flop of chain 0 cut off from its chain."""
    net = block.findBTerm("scan_in[0]").getNet()
    flops = []
    for _ in range(4000):
        loads = [t for t in net.getITerms() if not t.isOutputSignal()]
        nxt = None
        for term in loads:
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                nxt = inst.findITerm("QN")
                flops.append(term)
            elif inst.getMaster().getName().startswith("BUF"):
                nxt = inst.findITerm("Y")
        if nxt is None:
            break
        net = nxt.getNet()
    flops[len(flops) // 2].disconnect()


def wire_on_m7(db, block):
    """A signal wire on M7, above the slice's routing layers."""
    net = block.findBTerm("px_valid").getNet()
    layer = db.getTech().findLayer("M7")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(100000, 20000)
    encoder.addPoint(100000, 30000)
    encoder.end()


def crowded_east(db, block):
    """Cells of the logic band packed into the area east of the row."""
    row = sram_row(block)
    unit = block.getDbUnitsPerMicron()
    east = row[-1].getBBox().xMax() + unit // 2
    top = row[-1].getBBox().yMax()
    width = block.getDieArea().xMax() - east
    count = 12000
    columns = max(1, width // (unit // 2))
    pitch = max(1, top // (count // columns + 1))
    moved = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL") or inst.getPlacementStatus() != "PLACED":
            continue
        if inst.getBBox().yMin() > top and moved < count:
            inst.setLocation(east + (moved % columns) * (unit // 2), (moved // columns) * pitch)
            moved += 1


FAULTS = [
    (tall_outline, "outline"),
    (ceded_outline, "outline"),
    (macro_orientation, "macro row"),
    (halo_cell, "keep-outs"),
    (open_channel, "keep-outs"),
    (pixel_pin_west, "pin sides"),
    (broken_chain, "scan chains"),
    (wire_on_m7, "routing layers"),
    (crowded_east, "utilization"),
]

os.makedirs(OUT, exist_ok=True)
with open(os.path.join(OUT, "expected.txt"), "w") as listing:
    for fault, check in FAULTS:
        db, block = fresh()
        fault(db, block)
        odb.write_db(db, os.path.join(OUT, fault.__name__ + ".odb"))
        listing.write(f"{fault.__name__}\t{check}\n")
        print(f"wrote {fault.__name__}: {fault.__doc__}")
