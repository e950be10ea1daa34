# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design and flow settings against the floorplan plan
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit scripts/check_floorplan.py
# with CHECK_LEVEL, CHECK_ODB and CHECK_NETLIST in the environment, and
# CHECK_REVISION (A or B, default A).

import os
import re
import sys

import odb

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
TARGETS = {
    "dscd_slice": {
        "top_aspect":        1.6,
        "ceded_share":       {"A": 0.0, "B": 0.05},
        "aspect_tolerance":  0.02,
        "top_side_um":       14.0,
        "macros":            ["fakeregfile_128x64"] + ["fakeram_256x64"] * 9,
        "channel_um":        4.0,
        "row_halo_north_um": 1.0,
        "east_cells_min_um": 30.0,
        "east_pins":         r"px_",
        "chains":            8,
        "top_layer":         "M6",
        "util_points":       5.0,
    },
}

RESULTS = []


def report(name, problems, detail=""):
    RESULTS.append((name, not problems))
    state = "PASS" if not problems else "FAIL"
    print(f"{state} {name}" + (f": {detail}" if detail else ""))
    for problem in problems[:20]:
        print(f"     {problem}")
    if len(problems) > 20:
        print(f"     ... {len(problems) - 20} more")


# ----------------------------------------------------------------------
# Design access
# ----------------------------------------------------------------------
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(value, unit):
    return value / unit


def is_filler(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith("TAPCELL")


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def signal_pin_edges(inst):
    """x of the edge that holds the macro's signal pins, as placed."""
    xs = set()
    box = inst.getBBox()
    for term in inst.getITerms():
        if term.getSigType() != "SIGNAL":
            continue
        pin = term.getBBox()
        xs.add("west" if abs(pin.xMin() - box.xMin()) < abs(pin.xMax() - box.xMax()) else "east")
    return xs


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_outline(block, target, unit, revision):
    """The top's outline (slice plus west strip and east column, two
    slices high) keeps its aspect ratio before revision B's ceded north
    strip, unless the slice is held at its least width by the macro row
    and the east cell area."""
    die = block.getDieArea()
    width, height = um(die.dx(), unit), um(die.dy(), unit)
    aspect = (width + target["top_side_um"]) / (2 * height)
    want = target["top_aspect"] / (1 - target["ceded_share"][revision])
    row_end = max((inst.getBBox().xMax() for inst in macros(block)), default=0)
    east = um(die.xMax() - row_end, unit)
    problems = []
    if abs(aspect - want) > target["aspect_tolerance"] and east > target["east_cells_min_um"] + 1:
        problems.append(f"top outline aspect {aspect:.3f}, plan {want:.3f}")
    report("outline", problems, f"revision {revision}, slice {width:.3f} x {height:.3f} um, top aspect {aspect:.3f}")


def check_macro_row(block, target, unit):
    row = macros(block)
    core = block.getCoreArea()
    problems = []
    names = [inst.getMaster().getName() for inst in row]
    if names != target["macros"]:
        problems.append(f"macros west to east {names}, plan {target['macros']}")
        report("macro row", problems)
        return row

    # One row, flush with the core's south edge
    for inst in row:
        gap = um(inst.getBBox().yMin() - core.yMin(), unit)
        if gap < 0 or gap > 0.1:
            problems.append(f"{inst.getName()} stands {gap:.3f} um above the core's south edge")

    # Pairs face their pin edges across a channel; pinless edges abut
    channel = target["channel_um"]
    for index, inst in enumerate(row):
        edges = signal_pin_edges(inst)
        want = "east" if index % 2 == 0 else "west"
        if edges != {want}:
            problems.append(f"{inst.getName()} ({inst.getOrient()}) has pins on {sorted(edges)}, plan {want}")
        if index == 0:
            continue
        gap = um(inst.getBBox().xMin() - row[index - 1].getBBox().xMax(), unit)
        if index % 2 == 1 and not channel - 0.05 <= gap <= channel + 0.2:
            problems.append(f"channel west of {inst.getName()} is {gap:.3f} um, plan {channel} um")
        if index % 2 == 0 and abs(gap) > 0.001:
            problems.append(f"pinless edges of {row[index - 1].getName()} and {inst.getName()} are {gap:.3f} um apart")

    east = um(core.xMax() - row[-1].getBBox().xMax(), unit)
    if east < target["east_cells_min_um"]:
        problems.append(f"{east:.3f} um of cells east of the row, plan at least {target['east_cells_min_um']} um")
    length = um(row[-1].getBBox().xMax() - row[0].getBBox().xMin(), unit)
    report("macro row", problems, f"{len(row)} macros, {length:.2f} um long, {east:.2f} um east of it")
    return row


def check_keepouts(block, row, target, unit):
    problems = []
    halo = round(target["row_halo_north_um"] * unit)

    # Nothing but taps in the halo north of each macro
    halos = [(m.getBBox().xMin(), m.getBBox().yMax(), m.getBBox().xMax(), m.getBBox().yMax() + halo) for m in row]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_filler(inst.getMaster()):
            continue
        if any(overlap(rect(inst.getBBox()), box) for box in halos):
            problems.append(f"{inst.getName()} sits in the halo north of a macro")

    # A soft blockage over every channel
    soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for index in range(1, len(row), 2):
        channel = (row[index - 1].getBBox().xMax(), row[index].getBBox().yMin(),
                   row[index].getBBox().xMin(), row[index].getBBox().yMax())
        covered = sum(overlap(channel, box) for box in soft)
        if covered < 0.99 * area(channel):
            problems.append(f"channel west of {row[index].getName()} is not kept out of global placement")
    report("keep-outs", problems, f"halo {target['row_halo_north_um']} um, {len(row) // 2} channels")


def check_pins(block, row, target, unit):
    die = block.getDieArea()
    top_level = block.getDb().getTech().findLayer(target["top_layer"]).getRoutingLevel()
    band_bottom = max(inst.getBBox().yMax() for inst in row) + round(target["row_halo_north_um"] * unit)
    problems = []
    count = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = port.getName()
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        for box in boxes:
            if box.getTechLayer().getRoutingLevel() > top_level:
                problems.append(f"{name} is on {box.getTechLayer().getName()}")
            if re.match(target["east_pins"], name):
                if box.xMax() != die.xMax():
                    problems.append(f"{name} is not on the east edge")
            else:
                if box.xMin() != die.xMin():
                    problems.append(f"{name} is not on the west edge")
                elif box.yMin() < band_bottom:
                    problems.append(f"{name} lies south of the logic band, beside the macro row")
    report("pin sides", problems, f"{count} signal pins")


def row_regions(block, row, target, unit):
    """Free row area by region: the logic band, the east area, the rest."""
    band_bottom = max(inst.getBBox().yMax() for inst in row) + round(target["row_halo_north_um"] * unit)
    row_end = row[-1].getBBox().xMax()
    soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    regions = {"band": [], "east": [], "other": []}
    for site_row in block.getRows():
        box = site_row.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if box[1] >= band_bottom:
            name = "band"
        elif box[0] >= row_end:
            name = "east"
        else:
            name = "other"
        regions[name].append(box)
    free = {}
    for name, boxes in regions.items():
        free[name] = sum(area(box) - sum(overlap(box, blocked) for blocked in soft) for box in boxes)
    return regions, free


def check_utilization(block, row, target, unit):
    regions, free = row_regions(block, row, target, unit)
    used = {name: 0 for name in regions}
    for inst in std_cells(block):
        box = rect(inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for name, boxes in regions.items():
            if any(r[0] <= centre[0] < r[2] and r[1] <= centre[1] < r[3] for r in boxes):
                used[name] += area(box)
                break
    total = 100.0 * sum(used.values()) / sum(free.values())
    problems = []
    parts = [f"block {total:.1f}%"]
    for name in ("band", "east"):
        value = 100.0 * used[name] / free[name]
        parts.append(f"{name} {value:.1f}%")
        if abs(value - total) > target["util_points"]:
            problems.append(f"{name} at {value:.1f}% is more than {target['util_points']} points from the block's {total:.1f}%")
    report("utilization", problems, ", ".join(parts))


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
def synchronizer_first_stages(netlist, level, names):
    """Flops that are the first stage of a dscd_sync instance."""
    text = open(netlist).read()
    bodies = {}
    for chunk in text.split("endmodule"):
        match = re.search(r"(?m)^module (\\\S+|[^\s(]+)", chunk)
        if match:
            bodies[match.group(1).lstrip("\\")] = chunk
    paths = []
    pending = [(level, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, name in re.findall(r"(?m)^\s+(\S+)\s+(\S+)\s+\($", bodies[module]):
            kind = kind.lstrip("\\")
            if kind not in bodies:
                continue
            path = prefix + name.lstrip("\\")
            if kind.split("$")[0] == "dscd_sync":
                paths.append(path)
            pending.append((kind, path + "/"))
    first = set()
    for name in names:
        plain = name.replace("\\", "")
        for path in paths:
            if plain.startswith(path + "/") and plain[len(path) + 1:].startswith("stage1"):
                first.add(name)
    return first


def clock_source(term):
    """Port that clocks a flop, through clock gates, buffers and inverters."""
    seen = 0
    net = term.getNet()
    while net is not None and seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        upstream = inst.findITerm(pin)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def reach(net, flops):
    """Scan inputs and scan_out ports that a net reaches, through any
    buffers that the flow added."""
    loads, ports = [], []
    pending = [net]
    for _ in range(256):
        if not pending:
            break
        net = pending.pop()
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI" and inst.getName() in flops:
                loads.append(inst)
            elif inst.getMaster().getName().startswith("BUF"):
                pending.append(inst.findITerm("Y").getNet())
    return loads, ports


def check_chains(block, target, netlist, level):
    problems = []
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("DFFASR")]
    for inst in plain:
        problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) was not swapped for a scan flop")
    first_stages = synchronizer_first_stages(netlist, level, flops)

    chains = {}
    member_of = {}
    for port in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", port.getName())
        if not match:
            continue
        index = int(match.group(1))
        net = port.getNet()
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            loads, ports = reach(net, flops)
            ends = [name for name in ports if name.startswith("scan_out")]
            if ends:
                end = ends[0]
            if len(loads) != 1:
                if len(loads) > 1:
                    problems.append(f"chain {index} forks at {net.getName()}")
                break
            chain.append(loads[0])
            net = loads[0].findITerm("QN").getNet()
        if not chain:
            continue
        chains[index] = chain
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        for inst in chain:
            if inst.getName() in member_of:
                problems.append(f"{inst.getName()} is in chains {member_of[inst.getName()]} and {index}")
            member_of[inst.getName()] = index
        sources = {clock_source(inst.findITerm("CLK")) for inst in chain}
        if len(sources) != 1 or None in sources:
            problems.append(f"chain {index} mixes clock sources {sorted(str(s) for s in sources)}")
        if chain[-1].getName() in first_stages:
            problems.append(f"chain {index} ends on synchronizer first stage {chain[-1].getName()}")

    missing = [name for name in flops if name not in member_of]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if len(chains) != target["chains"]:
        problems.append(f"{len(chains)} chains, plan {target['chains']}")
    lengths = [len(chains[index]) for index in sorted(chains)]
    report("scan chains", problems, f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
def check_layers(block, target, settings):
    tech = block.getDb().getTech()
    top_level = tech.findLayer(target["top_layer"]).getRoutingLevel()
    problems = []
    if block.getMaxRoutingLayer() > top_level:
        problems.append(f"routing layers set up to level {block.getMaxRoutingLayer()}, plan {target['top_layer']}")
    text = open(settings).read()
    match = re.search(r"(?m)^set signal_layers\s+M(\d+)-M(\d+)", text)
    if not match:
        problems.append(f"{settings} sets no signal_layers")
    elif int(match.group(2)) > top_level:
        problems.append(f"{settings} routes signals up to M{match.group(2)}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                problems.append(f"{net.getName()} has a wire on {layer.getName()}")
                break
    report("routing layers", problems, f"signals up to {target['top_layer']}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    level = os.environ["CHECK_LEVEL"]
    target = TARGETS[level]
    revision = os.environ.get("CHECK_REVISION") or "A"
    if revision not in target["ceded_share"]:
        sys.exit(f"unknown revision {revision}")
    db, block = load(os.environ["CHECK_ODB"])
    unit = db.getTech().getDbUnitsPerMicron()
    print(f"checking {os.environ['CHECK_ODB']} against the {level} floorplan plan")

    check_outline(block, target, unit, revision)
    row = check_macro_row(block, target, unit)
    if [inst.getMaster().getName() for inst in row] == target["macros"]:
        check_keepouts(block, row, target, unit)
        check_pins(block, row, target, unit)
        check_utilization(block, row, target, unit)
    else:
        for name in ("keep-outs", "pin sides", "utilization"):
            report(name, ["not run: the macro row does not match the plan"])
    check_chains(block, target, os.environ["CHECK_NETLIST"], level)
    check_layers(block, target, f"flow/{level}/settings.tcl")

    failed = sum(1 for _, passed in RESULTS if not passed)
    print(f"{len(RESULTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
