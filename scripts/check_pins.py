# ----------------------------------------------------------------------
# check_pins.py
# Pin edges of both levels and pin moves between revisions
# ----------------------------------------------------------------------
# Run as: python3 scripts/check_pins.py edges LIST.txt [--revision A]
#         python3 scripts/check_pins.py compare A.txt B.txt
#         python3 scripts/check_pins.py table LIST.txt TABLE.txt
# Lists come from scripts/pin_list.py, or are hand-off abstracts (.lef).

import argparse
import fnmatch
import os
import re
import sys

# ----------------------------------------------------------------------
# Edges of each level
# ----------------------------------------------------------------------
EDGES = {
    "dscd_top": [
        ("west",  ["in_*"]),
        ("east",  ["px*"]),
        ("north", ["frm_*", "sts_*"]),
        ("south", ["core_clk", "link_clk", "core_rst_n", "link_rst_n", "scan_*", "test_mode"]),
    ],
    "dscd_slice": [
        ("west",  ["core_clk", "rst_n", "scan_*", "test_mode", "beat_*", "credit_return", "frame_active",
                   "starved", "pps_ok", "err_*", "frame_end"]),
        ("east",  ["px_*"]),
    ],
}

# Revision B cedes this share of the top's height at its north edge
CEDED_SHARE = 0.05
EPSILON     = 0.0005


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


def read_list(path):
    """Block name, die (x1, y1, x2, y2) and {port: [(layer, x1, y1, x2, y2)]}."""
    if not os.path.isfile(path):
        fail(f"no pin list {path}")
    if path.endswith(".lef"):
        return read_lef(path)
    block = die = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "block" and len(fields) == 2:
                block = fields[1]
            elif fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields[0] == "pin" and len(fields) == 4 and fields[3] == "none":
                pins.setdefault(fields[1], [])
            elif fields[0] == "pin" and len(fields) == 8:
                pins.setdefault(fields[1], []).append((fields[3], *(float(value) for value in fields[4:])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unread line: {line.strip()}")
    if block is None or die is None or not pins:
        fail(f"{path} lacks its block, die or pins")
    return block, die, pins


# An abstract's origin is the die's, and its supply pins are left out as
# pin_list.py leaves them out.
def read_lef(path):
    block = die = None
    pins = {}
    pin = layer = use = None
    for number, line in enumerate(open(path), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        try:
            if fields[0] == "MACRO" and block is None:
                block = fields[1]
            elif fields[0] == "ORIGIN" and (float(fields[1]), float(fields[2])) != (0.0, 0.0):
                fail(f"{path}:{number}: origin {fields[1]} {fields[2]} is not the die's")
            elif fields[0] == "SIZE" and pin is None and die is None:
                die = (0.0, 0.0, float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, layer, use, boxes = fields[1], None, "SIGNAL", []
            elif fields[0] == "USE" and pin is not None:
                use = fields[1]
            elif fields[0] == "LAYER" and pin is not None:
                layer = fields[1]
            elif fields[0] == "RECT" and pin is not None:
                if layer is None or len(fields) != 5:
                    raise ValueError
                boxes.append((layer, *(float(value) for value in fields[1:])))
            elif fields[0] == "END" and pin is not None and fields[1:] == [pin]:
                if use not in ("POWER", "GROUND"):
                    pins[pin] = boxes
                pin = None
            elif fields[0] == "OBS":
                break
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unread line: {line.strip()}")
    if block is None or die is None or not pins or pin is not None:
        fail(f"{path} lacks its macro, size or pins")
    return block, die, pins


def edge_of(box, die):
    touched = [edge for edge, hit in (("west", abs(box[1] - die[0]) < EPSILON),
                                      ("east", abs(box[3] - die[2]) < EPSILON),
                                      ("south", abs(box[2] - die[1]) < EPSILON),
                                      ("north", abs(box[4] - die[3]) < EPSILON)) if hit]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def planned_edge(block, name):
    for edge, patterns in EDGES[block]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


# ----------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------
def check_edges(path, revision):
    block, die, pins = read_list(path)
    if block not in EDGES:
        fail(f"{path}: no edge plan for {block}")
    problems = []
    counts = {}
    ceded = die[3] - CEDED_SHARE * (die[3] - die[1])
    for name, boxes in sorted(pins.items()):
        plan = planned_edge(block, name)
        if plan is None:
            problems.append(f"{name} has no edge in the plan")
            continue
        if not boxes:
            problems.append(f"{name} has no pin shape")
        for box in boxes:
            edge = edge_of(box, die)
            counts[edge] = counts.get(edge, 0) + 1
            if edge != plan:
                problems.append(f"{name} is on the {edge} edge at {box[1]:.3f} {box[2]:.3f}, plan {plan}")
            elif block == "dscd_top" and revision == "A" and plan != "north" and box[4] > ceded + EPSILON:
                problems.append(f"{name} reaches y = {box[4]:.3f} um, in the north {100 * CEDED_SHARE:.0f}% "
                                f"(above {ceded:.3f} um)")
    print(f"{path}: {block} {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} signal ports, "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    if block == "dscd_top" and revision == "B":
        print("revision B: the ceded strip is outside the die, so only edges are checked")
    return problems


# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------
def north_order(pins, block):
    found = [(box[1], name) for name, boxes in pins.items() if planned_edge(block, name) == "north" for box in boxes]
    return [name for _, name in sorted(found)]


def compare(path_a, path_b):
    block, die_a, pins_a = read_list(path_a)
    block_b, die_b, pins_b = read_list(path_b)
    if block_b != block or block not in EDGES:
        fail(f"{path_a} holds {block} and {path_b} holds {block_b}")
    problems = []
    for name in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"{name} is only in {path_a if name in pins_a else path_b}")
    if (die_a[0], die_a[1], die_a[2]) != (die_b[0], die_b[1], die_b[2]):
        problems.append(f"west, south or east edge moved: die {die_a} against {die_b}")

    moved = 0
    print(f"{'port':<16} {'layer':<5} {'edge':<6} {'x A':>8} {'y A':>8}   {'layer':<5} {'edge':<6} {'x B':>8} {'y B':>8}  result")
    for name in sorted(set(pins_a) | set(pins_b), key=natural):
        boxes_a, boxes_b = sorted(pins_a.get(name, [])), sorted(pins_b.get(name, []))
        result = "same"
        if not boxes_a or not boxes_b:
            result = "missing"
        elif planned_edge(block, name) != "north":
            if boxes_a != boxes_b:
                problems.append(f"{name} moved from {boxes_a[:1]} to {boxes_b[:1]}")
                result = "MOVED"
        else:
            keep_x = [(box[0], box[1], box[3]) for box in boxes_a] == [(box[0], box[1], box[3]) for box in boxes_b]
            on_edge = all(edge_of(box, die_b) == "north" for box in boxes_b)
            if not keep_x or not on_edge:
                problems.append(f"north pin {name} moved from {boxes_a[:1]} to {boxes_b[:1]}")
                result = "MOVED"
            elif boxes_a != boxes_b:
                moved += 1
                result = "moved in y"
        for index in range(max(len(boxes_a), len(boxes_b))):
            print(f"{name:<16} {place_text(boxes_a, index, die_a)}   {place_text(boxes_b, index, die_b)}  {result}")
    if north_order(pins_a, block) != north_order(pins_b, block):
        problems.append("the north pins changed their order")
    print(f"{path_a} against {path_b}: {len(pins_a)} and {len(pins_b)} ports, die height "
          f"{die_a[3] - die_a[1]:.3f} and {die_b[3] - die_b[1]:.3f} um, {moved} north pins moved south")
    return problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_text(boxes, index, die):
    if index >= len(boxes):
        return f"{'-':<5} {'-':<6} {'-':>8} {'-':>8}"
    box = boxes[index]
    return f"{box[0]:<5} {edge_of(box, die):<6} {(box[1] + box[3]) / 2:8.3f} {(box[2] + box[4]) / 2:8.3f}"


# ----------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------
def write_table(path, target):
    block, die, pins = read_list(path)
    lines = [f"# pin placement of {block}, written by scripts/check_pins.py from {path}",
             f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; x and y are the centre of each shape, in um",
             f"{'port':<16} {'layer':<5} {'edge':<6} {'x':>8} {'y':>8} {'width':>6} {'depth':>6}"]
    for name in sorted(pins, key=natural):
        for box in sorted(pins[name]):
            across, deep = (box[4] - box[2], box[3] - box[1]) if edge_of(box, die) in ("west", "east") else \
                           (box[3] - box[1], box[4] - box[2])
            lines.append(f"{name:<16} {box[0]:<5} {edge_of(box, die):<6} {(box[1] + box[3]) / 2:8.3f} "
                         f"{(box[2] + box[4]) / 2:8.3f} {across:6.3f} {deep:6.3f}")
    with open(target + ".partial", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(target + ".partial", target)
    print(f"wrote {target}: {sum(len(boxes) for boxes in pins.values())} shapes of {len(pins)} ports")
    return []


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edges = commands.add_parser("edges")
    edges.add_argument("lists", nargs="+")
    edges.add_argument("--revision", choices=("A", "B"), default="A")
    revisions = commands.add_parser("compare")
    revisions.add_argument("list_a")
    revisions.add_argument("list_b")
    table = commands.add_parser("table")
    table.add_argument("list")
    table.add_argument("target")
    args = parser.parse_args()

    if args.command == "table":
        write_table(args.list, args.target)
        return

    if args.command == "edges":
        problems = []
        for path in args.lists:
            problems += check_edges(path, args.revision)
        name = "pin edges"
    else:
        problems = compare(args.list_a, args.list_b)
        name = "pin revisions"
    print(f"{'FAIL' if problems else 'PASS'} {name}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    for problem in problems[:20]:
        print(f"     {problem}")
    if len(problems) > 20:
        print(f"     ... {len(problems) - 20} more")
    sys.exit(1 if problems else 0)


main()
