# ----------------------------------------------------------------------
# check_utilization.py
# Starting utilization of the block and its regions
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit scripts/check_utilization.py
#   --top-scan T.odb --top-placed T.odb --slice-scan S.odb [--revision A]

import argparse
import collections
import os
import sys

import odb

TARGET_PCT    = 49.0
TARGET_POINTS = 1.0
SPREAD_POINTS = 5.0
PHYSICAL      = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

PROBLEMS = []
UNIT     = {}


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL utilization: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL utilization: {path} holds no block")
    UNIT.setdefault("um", db.getTech().getDbUnitsPerMicron())
    if db.getTech().getDbUnitsPerMicron() != UNIT["um"]:
        sys.exit(f"FAIL utilization: {path} has other database units than the first database")
    return db, block


def um(value):
    return value / UNIT["um"]


def um2(value):
    return value / UNIT["um"] ** 2


def is_std_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL


def cell_area(master):
    return master.getWidth() * master.getHeight()


# ----------------------------------------------------------------------
# Placeable rows
# ----------------------------------------------------------------------
def blockers(block):
    """Blockages, macros and macro halos, as (x1, y1, x2, y2)."""
    boxes = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        halo = inst.getHalo()
        if halo is not None:
            boxes.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                          box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    return boxes


def free_spans(block):
    """Unblocked x spans of every row, with the row's height."""
    boxes = blockers(block)
    spans = []
    for row in block.getRows():
        box = row.getBBox()
        cuts = sorted((max(b[0], box.xMin()), min(b[2], box.xMax())) for b in boxes
                      if b[1] < box.yMax() and box.yMin() < b[3] and b[0] < box.xMax() and box.xMin() < b[2])
        start = box.xMin()
        for left, right in cuts:
            if left > start:
                spans.append((start, left, box.dy()))
            start = max(start, right)
        if start < box.xMax():
            spans.append((start, box.xMax(), box.dy()))
    return spans


# ----------------------------------------------------------------------
# Top regions
# ----------------------------------------------------------------------
def region_of(x, west_edge, east_edge):
    if x < west_edge:
        return "west strip"
    if x >= east_edge:
        return "east column"
    return None


def port_x(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (boxes[0].xMin() + boxes[0].xMax()) / 2


def removed_cell_region(inst, placed, west_edge, east_edge):
    """Region of a cell that placement removed: that of the nearest
    placed cells or ports on its nets, through other removed cells."""
    seen = {inst.getName()}
    frontier = [inst]
    while frontier:
        found = set()
        following = []
        for cell in frontier:
            for term in cell.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    name = other.getInst().getName()
                    if name in seen or other.getInst().getMaster().isBlock():
                        continue
                    seen.add(name)
                    twin = placed.findInst(name)
                    if twin is None:
                        following.append(other.getInst())
                    else:
                        box = twin.getBBox()
                        found.add(region_of((box.xMin() + box.xMax()) / 2, west_edge, east_edge))
                for bterm in net.getBTerms():
                    x = port_x(placed.findBTerm(bterm.getName()) or bterm)
                    if x is not None:
                        found.add(region_of(x, west_edge, east_edge))
        if found:
            return found.pop() if len(found) == 1 else None
        frontier = following
    return None


def top_regions(scan, placed, slice_master):
    slices = [inst for inst in placed.getInsts() if inst.getMaster().getName() == slice_master]
    if not slices:
        sys.exit(f"FAIL utilization: the top places no {slice_master}")
    west_edge = min(inst.getBBox().xMin() for inst in slices)
    east_edge = max(inst.getBBox().xMax() for inst in slices)

    # Rows of each region
    rows = collections.Counter()
    for left, right, height in free_spans(placed):
        for region, low, high in (("west strip", left, min(right, west_edge)),
                                  ("east column", max(left, east_edge), right),
                                  (None, max(left, west_edge), min(right, east_edge))):
            if high > low:
                rows[region] += (high - low) * height
    if rows[None]:
        PROBLEMS.append(f"{um2(rows[None]):.1f} um2 of free rows lie over the slices")

    # Scan-inserted cells, where placement put them
    cells = collections.Counter()
    removed = collections.Counter()
    for inst in scan.getInsts():
        if not is_std_cell(inst):
            continue
        twin = placed.findInst(inst.getName())
        if twin is not None:
            box = twin.getBBox()
            region = region_of((box.xMin() + box.xMax()) / 2, west_edge, east_edge)
        else:
            region = removed_cell_region(inst, placed, west_edge, east_edge)
            removed[region] += 1
        cells[region] += cell_area(inst.getMaster())
    if cells[None]:
        PROBLEMS.append(f"{um2(cells[None]):.1f} um2 of the top's cells lie over a slice or in no region")
    added = [inst for inst in placed.getInsts() if is_std_cell(inst) and scan.findInst(inst.getName()) is None]
    return slices, rows, cells, removed, added


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-scan", required=True)
    parser.add_argument("--top-placed", required=True)
    parser.add_argument("--slice-scan", required=True)
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    args = parser.parse_args()

    _, top_scan = load(args.top_scan)
    _, top_placed = load(args.top_placed)
    _, slice_scan = load(args.slice_scan)
    slice_master = slice_scan.getName()
    print(f"top {args.top_scan} placed as {args.top_placed}, slice {args.slice_scan}, revision {args.revision}")

    # The slice that the top places must be this one
    master = top_placed.getDb().findMaster(slice_master)
    die = slice_scan.getDieArea()
    if master is None:
        sys.exit(f"FAIL utilization: the top has no master {slice_master}")
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        PROBLEMS.append(f"the slice database is {um(die.dx()):.3f} x {um(die.dy()):.3f} um, "
                        f"the top places a {slice_master} of {um(master.getWidth()):.3f} x {um(master.getHeight()):.3f} um")

    slices, rows, cells, removed, added = top_regions(top_scan, top_placed, slice_master)
    slice_cells = sum(cell_area(inst.getMaster()) for inst in slice_scan.getInsts() if is_std_cell(inst))
    slice_rows = sum((right - left) * height for left, right, height in free_spans(slice_scan))
    if slice_rows <= 0:
        sys.exit("FAIL utilization: the slice has no free rows")
    for region in ("west strip", "east column"):
        if rows[region] <= 0:
            sys.exit(f"FAIL utilization: the top has no free rows in its {region}")

    table = [(region, cells[region], rows[region]) for region in ("west strip", "east column")]
    table += [(inst.getName(), slice_cells, slice_rows) for inst in sorted(slices, key=lambda i: i.getName())]
    block_cells = sum(entry[1] for entry in table)
    block_rows = sum(entry[2] for entry in table)
    block_pct = 100.0 * block_cells / block_rows

    print(f"{'region':<14} {'cells um2':>11} {'placeable um2':>14} {'utilization':>12}")
    for region, area, free in table + [("block", block_cells, block_rows)]:
        print(f"{region:<14} {um2(area):>11.1f} {um2(free):>14.1f} {100.0 * area / free:>11.1f}%")
    print(f"top cells removed by placement, counted where their nets lead: {sum(removed.values())}")
    print(f"top cells added by placement and repair, not counted: {len(added)}, "
          f"{um2(sum(cell_area(inst.getMaster()) for inst in added)):.1f} um2")

    # Target and spread
    if args.revision == "A":
        if abs(block_pct - TARGET_PCT) > TARGET_POINTS:
            PROBLEMS.append(f"block at {block_pct:.1f}%, target {TARGET_PCT:.0f}% within {TARGET_POINTS:.0f} point")
    else:
        print("revision B: no block target, spread only")
    # The east column holds only the port buffers that repair adds, so
    # the spread rule takes the top's strip and column as one region.
    top_cells = cells["west strip"] + cells["east column"]
    top_rows = rows["west strip"] + rows["east column"]
    print(f"{'top':<14} {um2(top_cells):>11.1f} {um2(top_rows):>14.1f} {100.0 * top_cells / top_rows:>11.1f}%")
    for region, area, free in [("top", top_cells, top_rows)] + table[2:]:
        pct = 100.0 * area / free
        if abs(pct - block_pct) > SPREAD_POINTS:
            side = "above" if pct > block_pct else "below"
            PROBLEMS.append(f"{region} at {pct:.1f}% is {abs(pct - block_pct):.1f} points {side} the block's {block_pct:.1f}%")

    print(f"{'FAIL' if PROBLEMS else 'PASS'} utilization: block {block_pct:.1f}%")
    for problem in PROBLEMS:
        print(f"     {problem}")
    sys.exit(1 if PROBLEMS else 0)


main()
