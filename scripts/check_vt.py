# ----------------------------------------------------------------------
# check_vt.py
# SLVT share of the block's standard cells
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit scripts/check_vt.py
#   --top T.odb --slice S.odb [--limit 28]

import argparse
import collections
import os
import re
import sys

import odb

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
FLAVOR   = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL vt: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL vt: {path} holds no block")
    return db.getChip().getBlock()


def census(block, problems):
    """Cells and area of each threshold flavour, macros and physical cells aside."""
    cells = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        match = FLAVOR.search(master.getName())
        if match is None:
            problems.append(f"{block.getName()}: {inst.getName()} ({master.getName()}) has no known threshold flavour")
            continue
        cells[match.group(1)] += 1
        area[match.group(1)] += master.getWidth() * master.getHeight()
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()

    top = load(args.top)
    engine = load(args.slice)
    problems = []

    # Every placed copy of the slice counts
    copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == engine.getName())
    if copies == 0:
        sys.exit(f"FAIL vt: {args.top} places no {engine.getName()}")

    top_cells, top_area = census(top, problems)
    slice_cells, slice_area = census(engine, problems)
    cells = top_cells + collections.Counter({key: copies * value for key, value in slice_cells.items()})
    area = top_area + collections.Counter({key: copies * value for key, value in slice_area.items()})
    total = sum(cells.values())
    if total == 0:
        sys.exit("FAIL vt: no standard cells")

    print(f"top {args.top}, slice {args.slice} placed {copies} times")
    print(f"{'part':<14} {'cells':>9} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for part, counts in ((top.getName(), top_cells), (f"{engine.getName()} x1", slice_cells), ("block", cells)):
        count = sum(counts.values())
        share = 100.0 * counts["SL"] / count if count else 0.0
        print(f"{part:<14} {count:>9} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {share:>10.1f}%")
    share = 100.0 * cells["SL"] / total
    area_share = 100.0 * area["SL"] / sum(area.values())
    print(f"SLVT share of cell area {area_share:.1f}%")

    if share > args.limit:
        problems.append(f"SLVT share {share:.1f}% of {total} cells is over {args.limit:.0f}%")
    print(f"{'FAIL' if problems else 'PASS'} vt: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    for problem in problems[:20]:
        print(f"     {problem}")
    sys.exit(1 if problems else 0)


main()
