# ----------------------------------------------------------------------
# phys_faults.py
# Bad inputs for the physical checks
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit scripts/phys_faults.py KIND IN OUT
# for the database faults (overfill, slvt), or with python3 for the text
# faults (lef-strap, lef-stripe, pin-edge, pin-ceded, revision-b,
# revision-b-moved, revision-b-order, lef-west-track, lef-north-swap).

import re
import sys

M7_PITCH      = 0.064
STRIPE_PERIOD = 60


# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------
def load(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return odb, db, db.getChip().getBlock()


def overfill(source, target):
    """Two of every three rows of the west strip removed, so the top's
    cells crowd into a third of its rows."""
    odb, db, block = load(source)
    slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    west = min(inst.getBBox().xMin() for inst in slices)
    strip_rows = sorted((row for row in block.getRows() if row.getBBox().xMax() <= west),
                        key=lambda row: row.getBBox().yMin())
    removed = 0
    for index, row in enumerate(strip_rows):
        if index % 3:
            removed += row.getBBox().dx() * row.getBBox().dy()
            odb.dbRow_destroy(row)
    odb.write_db(db, target)
    print(f"{target}: {removed / 1e6:.1f} um2 of west strip rows removed")


def slvt(source, target):
    """Cells swapped for their SLVT twins until 40% of them are SLVT."""
    odb, db, block = load(source)
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
             and inst.getMaster().getType() == "CORE"]
    count = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if count >= 0.4 * len(cells):
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if twin is not None and inst.swapMaster(twin):
            count += 1
    odb.write_db(db, target)
    print(f"{target}: {count} of {len(cells)} cells SLVT")


# ----------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------
def obstruction_block(lines):
    """Index of the OBS line and of its END line."""
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    return start, end


def lef_strap(source, target):
    """M7 obstructed only over the block's own M7 supply shapes."""
    lines = open(source).read().splitlines()
    start, end = obstruction_block(lines)
    straps = []
    layer = None
    for line in lines[:start]:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["END"]:
            layer = None
        elif fields[:1] == ["RECT"] and layer == "M7":
            straps.append(line.strip())
    kept = []
    layer = None
    for line in lines[start + 1:end]:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        if layer != "M7":
            kept.append(line)
    strap_lines = ["    LAYER M7 ;"] + [f"     {rect}" for rect in sorted(set(straps))]
    lines[start + 1:end] = kept + strap_lines
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"{target}: M7 obstructed over {len(set(straps))} supply shapes")


def lef_stripe(source, target):
    """One M7 obstruction across the eleventh reserved stripe."""
    lines = open(source).read().splitlines()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", "\n".join(lines))
    left = 10 * STRIPE_PERIOD * M7_PITCH + 0.4
    start, end = obstruction_block(lines)
    lines[end:end] = ["    LAYER M7 ;", f"     RECT  {left:.3f} 20 {left + 0.2:.3f} 30 ;"]
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"{target}: M7 obstruction at x {left:.3f} um of a {size.group(1)} um die")


# ----------------------------------------------------------------------
# Pin lists
# ----------------------------------------------------------------------
def read_pins(source):
    lines = open(source).read().splitlines()
    die = next([float(value) for value in line.split()[1:]] for line in lines if line.startswith("die "))
    return lines, die


def pin_line(fields, box):
    return " ".join(fields[:4] + [f"{value:.3f}" for value in box])


def move_pin(source, target, port, place):
    lines, die = read_pins(source)
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["pin", port]:
            box = [float(value) for value in fields[4:]]
            lines[index] = pin_line(fields, place(box, die))
            break
    else:
        sys.exit(f"no pin {port} in {source}")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"{target}: {port} moved")


def pin_edge(source, target):
    """A top's in_valid taken from the west edge to the north edge, or
    a slice's px_valid from the east edge to the west edge."""
    block = next(line.split()[1] for line in open(source) if line.startswith("block "))
    if block == "dscd_top":
        move_pin(source, target, "in_valid", lambda box, die: [100.0, die[3] - 0.084, 100.024, die[3]])
    else:
        move_pin(source, target, "px_valid", lambda box, die: [die[0], box[1], die[0] + box[2] - box[0], box[3]])


def pin_ceded(source, target):
    """px1_valid moved up the east edge into the ceded north strip."""
    def place(box, die):
        y = die[3] - 0.02 * (die[3] - die[1])
        return [box[0], y, box[2], y + box[3] - box[1]]
    move_pin(source, target, "px1_valid", place)


def revision_b(source, target, fault=None):
    """Revision B as the plan has it: 5% off the height, north pins moved
    south with it. A fault also moves a west pin or swaps two north pins."""
    lines, die = read_pins(source)
    cut = round(0.05 * (die[3] - die[1]), 3)
    north = [index for index, line in enumerate(lines) if line.startswith("pin ")
             and abs(float(line.split()[7]) - die[3]) < 0.0005]
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["die"]:
            lines[index] = f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3] - cut:.3f}"
        elif index in north:
            box = [float(value) for value in fields[4:]]
            lines[index] = pin_line(fields, [box[0], box[1] - cut, box[2], box[3] - cut])
        elif fault == "moved" and fields[:2] == ["pin", "in_sof"]:
            box = [float(value) for value in fields[4:]]
            lines[index] = pin_line(fields, [box[0], box[1] - 0.096, box[2], box[3] - 0.096])
    if fault == "order":
        first, second = (lines[index].split() for index in north[:2])
        lines[north[0]] = pin_line(first, [float(value) for value in second[4:]])
        lines[north[1]] = pin_line(second, [float(value) for value in first[4:]])
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"{target}: height cut by {cut:.3f} um, {len(north)} north pins moved" + (f", fault {fault}" if fault else ""))


def lef_pin_rects(text, port):
    match = re.search(rf"\n  PIN {re.escape(port)}\n(.*?)\n  END {re.escape(port)}\n", text, re.S)
    if not match:
        sys.exit(f"no pin {port} in the abstract")
    return match, re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(1))


def lef_west_track(source, target):
    """in_sof moved north by one M4 track (0.048 um) on the west edge."""
    text = open(source).read()
    match, rects = lef_pin_rects(text, "in_sof")
    body = match.group(1)
    for rect in rects:
        x1, y1, x2, y2 = (float(value) for value in rect)
        body = body.replace(f"RECT  {' '.join(rect)} ;", f"RECT  {x1:g} {y1 + 0.048:.3f} {x2:g} {y2 + 0.048:.3f} ;")
    open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"{target}: in_sof moved by one M4 track")


def lef_north_swap(source, target):
    """The two westmost north pins swapped, each at the other's x."""
    text = open(source).read()
    die_top = re.search(r"SIZE (\S+) BY (\S+) ;", text).group(2)
    north = sorted((float(rects[0][0]), name) for name in re.findall(r"\n  PIN (\S+)\n", text)
                   for rects in [lef_pin_rects(text, name)[1]] if rects and rects[0][3] == die_top)
    if len(north) < 2:
        sys.exit(f"fewer than two north pins in {source}")
    (_, first), (_, second) = north[:2]
    bodies = {name: lef_pin_rects(text, name)[0].group(1) for name in (first, second)}
    text = text.replace(bodies[first], "\x00").replace(bodies[second], bodies[first]).replace("\x00", bodies[second])
    open(target, "w").write(text)
    print(f"{target}: north pins {first} and {second} swapped")


KINDS = {
    "overfill":         overfill,
    "slvt":             slvt,
    "lef-strap":        lef_strap,
    "lef-stripe":       lef_stripe,
    "pin-edge":         pin_edge,
    "pin-ceded":        pin_ceded,
    "revision-b":       revision_b,
    "revision-b-moved": lambda source, target: revision_b(source, target, "moved"),
    "revision-b-order": lambda source, target: revision_b(source, target, "order"),
    "lef-west-track":   lef_west_track,
    "lef-north-swap":   lef_north_swap,
}

if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
    sys.exit(f"usage: phys_faults.py {{{','.join(KINDS)}}} IN OUT")
KINDS[sys.argv[1]](sys.argv[2], sys.argv[3])
