# ----------------------------------------------------------------------
# check_m7.py
# Free M7 tracks and reserved stripes of a LEF abstract
# ----------------------------------------------------------------------
# Run as: python3 scripts/check_m7.py ABSTRACT.lef --tech-lef TECH.lef
#   [--macro dscd_top]

import argparse
import os
import re
import sys
from fractions import Fraction

# ----------------------------------------------------------------------
# Reservation
# ----------------------------------------------------------------------
# Stripes of 20 tracks every 60, counted from the die's origin. ASAP7
# puts the first M7 track 0.016 um from the origin.
LAYER          = "M7"
TRACK_OFFSET   = 0.016
STRIPE_PERIOD  = 60
STRIPE_TRACKS  = 20
FREE_SHARE     = Fraction(1, 3)
EPSILON        = 1e-6
OPENERS        = ("MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "UNITS", "SITE", "VIA", "VIARULE",
                  "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT")


def fail(message):
    print(f"FAIL m7: {message}")
    sys.exit(1)


def statements(path):
    """LEF text as a list of statements, each a list of tokens. Block
    openings and END lines carry no semicolon, so each stands alone."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    text = re.sub(r'"[^"]*"', '""', open(path).read())
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    current = []
    for line in text.splitlines():
        tokens = line.replace(";", " ; ").split()
        if not tokens:
            continue
        if not current and tokens[0] in OPENERS and ";" not in tokens:
            found.append(tokens)
            continue
        for token in tokens:
            if token == ";":
                found.append(current)
                current = []
            else:
                current.append(token)
    if current:
        fail(f"{path}: statement without its semicolon: {' '.join(current[:8])}")
    return found


# ----------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------
def layer_rules(path):
    """Pitch, width and the spacing table (width, spacing) of the layer."""
    rules = {}
    inside = False
    for tokens in statements(path):
        if tokens[:2] == ["LAYER", LAYER] and len(tokens) == 2:
            inside = True
        elif inside and tokens[:2] == ["END", LAYER]:
            break
        elif inside and tokens[0] in ("PITCH", "WIDTH", "SPACING") and len(tokens) == 2:
            rules[tokens[0]] = float(tokens[1])
        elif inside and tokens[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            rows = " ".join(tokens[2:]).split("WIDTH")[1:]
            rules["TABLE"] = [(float(row.split()[0]), max(float(value) for value in row.split()[1:])) for row in rows]
    for key in ("PITCH", "WIDTH"):
        if key not in rules:
            fail(f"{path} gives no {key} for {LAYER}")
    if "TABLE" not in rules and "SPACING" not in rules:
        fail(f"{path} gives no spacing for {LAYER}")
    return rules


def spacing(rules, width):
    """Spacing that a shape of this width needs to a wire of least width."""
    if "TABLE" not in rules:
        return rules["SPACING"]
    wider = max(width, rules["WIDTH"])
    return max(value for limit, value in rules["TABLE"] if limit <= wider + EPSILON)


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
def layer_shapes(path, macro):
    """Size of the macro and its shapes on the layer, as (kind, x1, x2,
    width for spacing, spacing or None, text)."""
    size = None
    origin = (0.0, 0.0)
    shapes = []
    name = None
    section = None
    layer = None
    rule_width = None
    rule_spacing = None
    found = False
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "MACRO" and name is None:
            name = tokens[1] if len(tokens) > 1 else ""
            found = found or name == macro
            continue
        if name is None:
            continue
        if keyword == "END" and tokens[1:] == [name]:
            name = None
            continue
        if name != macro:
            continue
        if keyword == "SIZE":
            size = (float(tokens[1]), float(tokens[3]))
        elif keyword == "ORIGIN":
            origin = (float(tokens[1]), float(tokens[2]))
        elif keyword == "PIN":
            section = "PIN " + tokens[1]
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "PORT":
            pass
        elif keyword == "END":
            layer = None
        elif keyword == "LAYER":
            layer = tokens[1]
            rule_width = rule_spacing = None
            rest = tokens[2:]
            while rest:
                if rest[0] == "SPACING" and len(rest) > 1:
                    rule_spacing = float(rest[1])
                    rest = rest[2:]
                elif rest[0] == "DESIGNRULEWIDTH" and len(rest) > 1:
                    rule_width = float(rest[1])
                    rest = rest[2:]
                elif rest[0] == "EXCEPTPGNET":
                    rest = rest[1:]
                else:
                    fail(f"{path}: unread LAYER statement: {' '.join(tokens)}")
        elif keyword in ("RECT", "POLYGON") and layer == LAYER:
            values = tokens[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                fail(f"{path}: unread {keyword}: {' '.join(tokens)}")
            if len(numbers) < 4 or len(numbers) % 2:
                fail(f"{path}: unread {keyword}: {' '.join(tokens)}")
            xs, ys = numbers[0::2], numbers[1::2]
            width = rule_width if rule_width is not None else min(max(xs) - min(xs), max(ys) - min(ys))
            shapes.append((section, min(xs) - origin[0], max(xs) - origin[0], width, rule_spacing,
                           f"{section} {keyword} {' '.join(values)}"))
        elif keyword in ("VIA", "PATH", "ITERATE") or (keyword in ("RECT", "POLYGON", "WIDTH") and layer is None):
            fail(f"{path}: unread geometry in {section}: {' '.join(tokens)}")
    if not found:
        fail(f"{path} has no MACRO {macro}")
    if size is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    return size, shapes


# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="dscd_top")
    args = parser.parse_args()

    rules = layer_rules(args.tech_lef)
    (width, height), shapes = layer_shapes(args.lef, args.macro)
    pitch = rules["PITCH"]
    half = rules["WIDTH"] / 2
    count = int((width - TRACK_OFFSET - half) / pitch + EPSILON) + 1
    tracks = [TRACK_OFFSET + index * pitch for index in range(count)]

    # A track is taken by any shape closer than the spacing it needs
    # to a wire of least width on that track
    taken = {}
    for shape in shapes:
        _, left, right, shape_width, rule_spacing, text = shape
        gap = rule_spacing if rule_spacing is not None else spacing(rules, shape_width)
        first = max(0, int((left - gap - half - TRACK_OFFSET) / pitch) - 1)
        for index in range(first, count):
            x = tracks[index]
            if x - half >= right + gap - EPSILON:
                break
            if x + half > left - gap + EPSILON:
                taken.setdefault(index, text)

    stripes = [first for first in range(0, count, STRIPE_PERIOD) if first + STRIPE_TRACKS <= count]
    free = count - len(taken)
    obstructions = sum(1 for shape in shapes if shape[0] == "OBS")
    print(f"{args.lef}: {args.macro} {width:.3f} x {height:.3f} um, {len(shapes)} {LAYER} shapes "
          f"({obstructions} obstructions)")
    print(f"{LAYER} tracks: {count}, free {free} ({100.0 * free / count:.1f}%), "
          f"{len(stripes)} stripes of {STRIPE_TRACKS} every {STRIPE_PERIOD}")

    problems = []
    if not stripes:
        problems.append("the die holds no whole stripe")
    for first in stripes:
        covered = [index for index in range(first, first + STRIPE_TRACKS) if index in taken]
        if covered:
            left = first * pitch
            problems.append(f"stripe {first // STRIPE_PERIOD} ({left:.3f}-{left + STRIPE_TRACKS * pitch:.3f} um): "
                            f"{len(covered)} tracks taken, first by {taken[covered[0]]}")
    if Fraction(free, count) < FREE_SHARE:
        problems.append(f"{free} of {count} tracks free, less than a third")

    blocked = sum(1 for problem in problems if problem.startswith("stripe"))
    print(f"{'FAIL' if problems else 'PASS'} m7: {free} of {count} tracks free, {blocked} of {len(stripes)} stripes taken")
    for problem in problems[:20]:
        print(f"     {problem}")
    if len(problems) > 20:
        print(f"     ... {len(problems) - 20} more")
    sys.exit(1 if problems else 0)


main()
