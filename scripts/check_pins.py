# ----------------------------------------------------------------------
# check_pins.py
# Pin edges of both levels and pin moves between revisions
# ----------------------------------------------------------------------
# Run as: python3 scripts/check_pins.py edges LIST.txt [--revision A]
#         python3 scripts/check_pins.py compare A.txt B.txt
# Lists come from scripts/pin_list.py.

import argparse
import fnmatch
import os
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
    for name in sorted(set(pins_a) & set(pins_b)):
        boxes_a, boxes_b = sorted(pins_a[name]), sorted(pins_b[name])
        if planned_edge(block, name) != "north":
            if boxes_a != boxes_b:
                problems.append(f"{name} moved from {boxes_a[:1]} to {boxes_b[:1]}")
            continue
        keep_x = [(box[0], box[1], box[3]) for box in boxes_a] == [(box[0], box[1], box[3]) for box in boxes_b]
        on_edge = all(edge_of(box, die_b) == "north" for box in boxes_b)
        if not keep_x or not on_edge:
            problems.append(f"north pin {name} moved from {boxes_a[:1]} to {boxes_b[:1]}")
        elif boxes_a != boxes_b:
            moved += 1
    if north_order(pins_a, block) != north_order(pins_b, block):
        problems.append("the north pins changed their order")
    print(f"{path_a} against {path_b}: {len(pins_a)} and {len(pins_b)} ports, die height "
          f"{die_a[3] - die_a[1]:.3f} and {die_b[3] - die_b[1]:.3f} um, {moved} north pins moved south")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edges = commands.add_parser("edges")
    edges.add_argument("lists", nargs="+")
    edges.add_argument("--revision", choices=("A", "B"), default="A")
    revisions = commands.add_parser("compare")
    revisions.add_argument("list_a")
    revisions.add_argument("list_b")
    args = parser.parse_args()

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
