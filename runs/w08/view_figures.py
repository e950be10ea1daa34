#!/usr/bin/env python3
"""Analysis script of run w08, not part of the flow.

Prints the figures that doc/integration.rst quotes from a build folder's
hand-off views: the abstract's size, the number of full-height M7 supply
straps of VDD and VSS (top only; the slice's straps are on M6), and the clock-tree arcs of each corner's Liberty
view, for the slice and the top of both revisions.

usage: view_figures.py BUILD_FOLDER
"""
import re
import sys
from pathlib import Path


def lef_figures(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{lef}: no SIZE line")
    height = float(size.group(2))
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
        if not block:
            raise SystemExit(f"{lef}: no PIN {net}")
        count = 0
        layer = None
        for line in block.group(1).splitlines():
            m = re.match(r"\s*LAYER\s+(\S+)", line)
            if m:
                layer = m.group(1)
                continue
            m = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if m and layer == "M7":
                y0, y1 = float(m.group(2)), float(m.group(4))
                if abs((y1 - y0) - height) < 1e-3:
                    count += 1
        straps[net] = count
    return size.group(1), size.group(2), straps


def lib_arcs(lib):
    """Clock-tree arcs of each clock pin: {pin: (min, max)} in ps."""
    text = lib.read_text()
    arcs = {}
    for pin in re.finditer(r'pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        found = {}
        for kind in ("min", "max"):
            m = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-0-9.]+)\"\)", body)
            if m:
                found[kind] = float(m.group(1))
        if found:
            if len(found) != 2:
                raise SystemExit(f"{lib}: pin {name} has one clock-tree arc only")
            arcs[name] = (found["min"], found["max"])
    if not arcs:
        raise SystemExit(f"{lib}: no clock-tree arc")
    return arcs


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = Path(sys.argv[1])
    views = [("slice A", build / "dscd_slice/views", "dscd_slice"),
             ("top A", build / "dscd_top/views", "dscd_top"),
             ("slice B", build / "dscd_slice_b/views", "dscd_slice"),
             ("top B", build / "dscd_top_b/views", "dscd_top")]
    for label, folder, name in views:
        lef = folder / f"{name}.lef"
        if not lef.exists():
            print(f"{label}: {lef} missing")
            continue
        w, h, straps = lef_figures(lef)
        if name == "dscd_top":
            print(f"{label}: {w} x {h} um, full-height M7 straps VDD {straps['VDD']} VSS {straps['VSS']}")
        else:
            print(f"{label}: {w} x {h} um")
        for corner in ("slow", "typical", "fast"):
            lib = folder / f"{name}_{corner}.lib"
            if not lib.exists():
                print(f"  {corner}: {lib} missing")
                continue
            arcs = lib_arcs(lib)
            text = ", ".join(f"{pin} {lo:.1f}/{hi:.1f}" for pin, (lo, hi) in sorted(arcs.items()))
            print(f"  {corner}: {text}")


if __name__ == "__main__":
    main()
