#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Test stream generator for the frame-level testbench
# ----------------------------------------------------------------------
"""Write the test cases of tests/cases from synthetic pictures.

Usage: python3 tests/gen_cases.py [--out DIR] [--trace DIR] [--only NAME ...]
"""

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import Pps, encode_frame, group_word, output_groups, rc_defaults  # noqa: E402
from model.bitstream import (BEAT_BITS, REQUEST_LEVEL, START_WORDS, SUBSTREAMS, WORD_BITS,  # noqa: E402
                             bits_to_beats)
from model.dscd_model import COLUMNS, ColumnStream, column_rows, decode_beats  # noqa: E402
from model.encoder import ColumnEncoder  # noqa: E402
from model.ratecontrol import FULLNESS_LIMIT  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.join(HERE, "cases")

# Data beats that an engine's rate buffer holds
RATE_BUFFER_BEATS = 64

# Bits a cycle that an engine takes in, one beat every two cycles
INPUT_BITS_PER_CYCLE = BEAT_BITS // 2


# ----------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------
def clip(value, top):
    return 0 if value < 0 else top if value > top else value


def smooth(rnd, width, height, bits, noise=1.0, edges=3, detail=1.0):
    """Gradients with mild noise, a few soft waves and rectangular edges."""
    top = (1 << bits) - 1
    scale = 1 << (bits - 8)
    ramps = []
    for _ in range(3):
        ramps.append((rnd.uniform(40, 200) * scale,
                      rnd.uniform(-0.05, 0.05) * scale,
                      rnd.uniform(-1.5, 1.5) * scale,
                      rnd.uniform(4, 18) * scale * detail,
                      rnd.uniform(20, 90),
                      rnd.uniform(0, 6.3)))
    boxes = []
    for _ in range(edges):
        x0 = rnd.randrange(width)
        y0 = rnd.randrange(height)
        boxes.append((x0, y0, x0 + rnd.randrange(8, max(9, width // 4)),
                      y0 + rnd.randrange(2, max(3, height)),
                      [rnd.randint(-70, 70) * scale for _ in range(3)]))
    picture = []
    for y in range(height):
        row = []
        for x in range(width):
            pixel = []
            for c, (base, slope_x, slope_y, wave, period, phase) in enumerate(ramps):
                value = base + slope_x * x + slope_y * y + wave * math.sin(x / period + phase + y / 7)
                for x0, y0, x1, y1, shift in boxes:
                    if x0 <= x < x1 and y0 <= y < y1:
                        value += shift[c]
                value += rnd.gauss(0, noise * scale)
                pixel.append(clip(int(round(value)), top))
            row.append(tuple(pixel))
        picture.append(row)
    return picture


def noise(rnd, width, height, bits):
    top = (1 << bits) - 1
    return [[tuple(rnd.randint(0, top) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


def flat(rnd, width, height, bits):
    """Flat areas with a rare step of one code."""
    top = (1 << bits) - 1
    color = [rnd.randint(0, top) for _ in range(3)]
    picture = []
    for _ in range(height):
        row = []
        for x in range(width):
            if x % 97 == 0 and rnd.random() < 0.5:
                channel = rnd.randrange(3)
                color[channel] = clip(color[channel] + rnd.choice((-1, 1)), top)
            row.append(tuple(color))
        picture.append(row)
    return picture


def gray(width, height, bits):
    """Mid-level gray, which a slice's first prediction already gives."""
    color = (1 << (bits - 1),) * 3
    return [[color] * width for _ in range(height)]


GLYPH_WIDTH = 5
GLYPH_HEIGHT = 7


def text(rnd, width, height, bits):
    """Glyph rows, window borders and buttons in a few colors."""
    top = (1 << bits) - 1
    scale = 1 << (bits - 8)
    palette = [tuple(clip(v * scale, top) for v in color) for color in
               ((236, 236, 232), (20, 20, 24), (40, 90, 200), (128, 128, 128), (250, 210, 60))]
    glyphs = [[[rnd.random() < 0.45 for _ in range(GLYPH_WIDTH)] for _ in range(GLYPH_HEIGHT)]
              for _ in range(40)]
    picture = [[palette[0]] * width for _ in range(height)]

    # Window borders and buttons
    x = rnd.randrange(10, 40)
    while x < width:
        span = rnd.randrange(40, 120)
        color = palette[rnd.choice((2, 3))]
        for y in range(height):
            picture[y][x] = color
            if x + 1 < width:
                picture[y][x + 1] = color
        if rnd.random() < 0.5:
            for y in range(height // 2, height):
                for column in range(x + 4, min(width, x + 4 + span // 3)):
                    picture[y][column] = palette[4] if (y + column) % 23 else palette[3]
        x += span

    # Glyph runs
    row_top = 0
    while row_top + GLYPH_HEIGHT <= height:
        x = rnd.randrange(2, 8)
        ink = palette[1]
        while x + GLYPH_WIDTH < width:
            if rnd.random() < 0.15:
                x += GLYPH_WIDTH + 1
                ink = palette[rnd.choice((1, 1, 2))]
                continue
            glyph = rnd.choice(glyphs)
            for y in range(GLYPH_HEIGHT):
                for column in range(GLYPH_WIDTH):
                    if glyph[y][column]:
                        picture[row_top + y][x + column] = ink
            x += GLYPH_WIDTH + 1
        row_top += GLYPH_HEIGHT + 2
    return picture


def join_columns(left, right):
    return [a + b for a, b in zip(left, right)]


def stack(*parts):
    picture = []
    for part in parts:
        picture += part
    return picture


def beside(pieces):
    return [sum((piece[y] for piece in pieces), []) for y in range(len(pieces[0]))]


def splice(first, second, groups):
    """Each column of the picture from first up to group number groups, then from second."""
    width = len(first[0]) // COLUMNS
    per_line = (width + 2) // 3
    picture = []
    for y, (row_first, row_second) in enumerate(zip(first, second)):
        row = []
        for x in range(len(row_first)):
            group = y * per_line + (x % width) // 3
            row.append(row_first[x] if group < groups else row_second[x])
        picture.append(row)
    return picture


def size_drops(rnd, groups, bits, sizes):
    """Pairs of a busy group and a group that nearly repeats its last pixel.

    On the first line of a slice every pixel is predicted from the pixel to
    its left, so the second group of a pair is coded at the size that the
    busy group predicts, with residuals of one bit at most. The busy pixels
    spread by about 2^(size - 1) around a base color of mid-level luma,
    which moves from pair to pair so that no pair repeats a history entry.
    Above bits, the size is that of a chroma unit at midpoint prediction,
    and the base is gray at the chroma midpoint.
    """
    top = (1 << bits) - 1
    half = 1 << (bits - 1)
    line = []
    for index in range(groups // 2):
        size = sizes[index % len(sizes)]
        spread = (1 << size) >> 1
        level = half - (index // len(sizes)) % 2
        shift = 0 if size > bits else (37 * index) % (half // 2)
        base = (level + shift, level, level - shift)
        for _ in range(2):
            line.append(tuple(clip(value + rnd.randint(-spread, spread), top) for value in base))
        line += [base, base, base, (base[0], base[1] - 1, base[2])]
    while len(line) < 3 * groups:
        line.append(line[-1])
    return line


def mixed(rnd, width, height, bits):
    """Blocks of smooth, text, flat and noise content side by side."""
    quarter = width // 4
    widths = [quarter, quarter, quarter, width - 3 * quarter]
    makers = [lambda w: smooth(rnd, w, height, bits, noise=1.5, edges=2),
              lambda w: text(rnd, w, height, bits),
              lambda w: flat(rnd, w, height, bits),
              lambda w: noise(rnd, w, height, bits)]
    order = list(range(4))
    rnd.shuffle(order)
    return beside([makers[index](widths[slot]) for slot, index in enumerate(order)])


def starving_picture(pps, first_seed):
    """Picture whose last beat of column 0 carries bits that a group reads.

    The last mux word of every substream is padding, so the last beat of a
    column usually holds no bit that a group reads. Column 0 is gray, so
    its chroma units stay short and request no late words, and its last
    groups are luma noise, whose long Y units read a Y word close to the
    end of the column. Seeds are tried in order until dropping the last
    beat starves a group.
    """
    width = pps.slice_width
    height = pps.pic_height
    bits = pps.bits_per_component
    top = (1 << bits) - 1
    for seed in range(first_seed, first_seed + 200):
        rnd = random.Random(seed)
        base = rnd.randint(top // 8, top - top // 8)
        slope = rnd.uniform(-0.2, 0.2)
        left = [[None] * width for _ in range(height)]
        for y in range(height):
            for x in range(width):
                level = clip(int(base + slope * x + 3 * y + rnd.gauss(0, 1)), top)
                left[y][x] = (level, level, level)
        burst = rnd.randint(2, 6)
        for x in range(3 * (pps.groups_per_line - burst), width):
            level = rnd.randint(0, top)
            left[-1][x] = (level, level, level)
        picture = join_columns(left, mixed(rnd, width, height, bits))
        code = encode_frame(pps, picture)[0]
        if decode_beats(pps.pack(), code.beats[:-1]).detail.starved_group >= 0:
            return picture
    raise SystemExit("no seed gives a short frame that starves")


# ----------------------------------------------------------------------
# Three requests after one group
# ----------------------------------------------------------------------
BURST_GROUPS = 4
BURST_PERIOD = 20


def three_request_groups(pps, code):
    """Groups of a column after which all three words are needed at once.

    The request rule is followed on the unit lengths of each slice. Group g
    is listed when every substream requests a word after it, two more
    groups follow on the same line, and every substream holds less than
    one mux word after group g + 1 without the word that it requested. A
    decoder that keeps a whole word ahead of its bit position, as a unit
    can take 45 bits, then needs all three words for group g + 2. Groups
    are counted from 0 in the column.
    """
    per_line = pps.groups_per_line
    per_slice = per_line * pps.slice_height
    requested = {}
    for _, group in code.words:
        if group >= 0:
            requested[group] = requested.get(group, 0) + 1

    listed = []
    for base in range(0, len(code.records), per_slice):
        lengths = [record.bits for record in code.records[base:base + per_slice]]
        fullness = [START_WORDS * WORD_BITS] * SUBSTREAMS
        for group, units in enumerate(lengths[:-1]):
            fullness = [held - used for held, used in zip(fullness, units)]
            requests = [held < REQUEST_LEVEL for held in fullness]
            if sum(requests) != requested.get(base + group, 0):
                raise SystemExit(f"group {base + group}: requests differ from the word order")
            if all(requests) and 1 <= group % per_line <= per_line - 3:
                left = [held - used for held, used in zip(fullness, lengths[group + 1])]
                if max(left) < WORD_BITS:
                    listed.append(base + group)
            fullness = [held + WORD_BITS * asked for held, asked in zip(fullness, requests)]
    return listed


def three_request_picture(pps, first_seed):
    """Gray picture with short bursts of noise in every line.

    The PPS holds QP low, so the first groups of a burst take long units in
    every component and drain all three substreams together. Seeds are
    tried in order until each column holds a group listed by
    three_request_groups and fits in the rate buffer, so that an engine can
    hold its whole column before its pixel port starts.
    """
    width = pps.slice_width
    top = (1 << pps.bits_per_component) - 1
    gray_pixel = (1 << (pps.bits_per_component - 1),) * 3
    for seed in range(first_seed, first_seed + 200):
        rnd = random.Random(seed)
        picture = [[gray_pixel] * (COLUMNS * width) for _ in range(pps.pic_height)]
        for row in picture:
            for column in range(COLUMNS):
                for start in range(rnd.randrange(BURST_PERIOD), pps.groups_per_line - BURST_GROUPS,
                                   BURST_PERIOD):
                    for x in range(3 * start, 3 * (start + BURST_GROUPS)):
                        row[column * width + x] = tuple(rnd.randint(0, top) for _ in range(3))
        columns = encode_frame(pps, picture)
        if all(three_request_groups(pps, column.code) and len(column.beats) <= RATE_BUFFER_BEATS
               for column in columns):
            return picture
    raise SystemExit("no seed gives three needed requests after a group in both columns")


# ----------------------------------------------------------------------
# Long prefixes
# ----------------------------------------------------------------------
class LongPrefixEncoder(ColumnEncoder):
    """Encoder that sends some prefixes longer than the syntax allows.

    Every unit at the largest size and every ICH escape is a candidate, and
    every period-th candidate gets extra one bits in its prefix. The
    interface specification decodes such a unit with the largest allowed
    prefix value and its actual length, so only the unit length and the
    rate control's bit count change. The prefix and its closing zero stay
    within the 14 bits that a VLD counts.
    """

    PREFIX_LIMIT = 13

    def __init__(self, pps, rows, period, extra):
        super().__init__(pps, rows)
        self.period = period
        self.extra = extra
        self.candidates = 0
        self.lengthened = [0, 0, 0]

    def encode_group(self, line, position):
        rate = self.state.rate
        saved = (rate.fullness, rate.qp, len(rate.after))
        first_part = [len(stream.parts) for stream in self.streams]
        super().encode_group(line, position)
        record = self.records[-1]

        # Prefix part of each unit that may grow
        places = []
        if record.ich:
            places.append((0, first_part[0] + record.flag_present + record.flag))
        else:
            for component in (1, 2):
                if record.mpp[component]:
                    places.append((component, first_part[component]))
        grown = 0
        for component, index in places:
            self.candidates += 1
            if self.candidates % self.period:
                continue
            stream = self.streams[component]
            ones = len(stream.parts[index]) - 1
            extra = min(self.extra, self.PREFIX_LIMIT - ones)
            if extra <= 0:
                continue
            stream.parts[index] = "1" * (ones + extra) + "0"
            stream.length += extra
            record.bits[component] += extra
            self.lengthened[component] += 1
            grown += extra
        if not grown:
            return

        # The update of this group counts the longer units
        self.lengths[-1] = tuple(record.bits)
        self.stats.unit_bits += grown
        rate.fullness, rate.qp = saved[0], saved[1]
        del rate.after[saved[2]:]
        rate.update(sum(record.bits), self.state.first_line)


def encode_columns(frame):
    if frame.long_prefix is None:
        return encode_frame(frame.pps, frame.picture)
    period, extra = frame.long_prefix
    columns = []
    for column in range(COLUMNS):
        encoder = LongPrefixEncoder(frame.pps, column_rows(frame.pps, frame.picture, column),
                                    period, extra)
        code = encoder.run()
        code.lengthened = encoder.lengthened
        columns.append(ColumnStream(bits_to_beats(code.bits), code))
    return columns


def fullness_limits(pps, records):
    """Updates of a column at which the buffer fullness saturates low and high."""
    budget = 3 * pps.bits_per_pixel
    low = 0
    high = 0
    fullness = 0
    slice_groups = pps.groups_per_line * pps.slice_height
    for index, record in enumerate(records):
        if index % slice_groups == 0:
            fullness = 0
        fullness += 16 * sum(record.bits) - budget
        if fullness < -FULLNESS_LIMIT:
            low += 1
            fullness = -FULLNESS_LIMIT
        elif fullness > FULLNESS_LIMIT - 1:
            high += 1
            fullness = FULLNESS_LIMIT - 1
    return low, high


# ----------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------
@dataclass
class Frame:
    pps: Pps
    picture: list
    short: bool = False
    long_prefix: tuple = None
    three_requests: bool = False
    input_bound: bool = False


@dataclass
class Case:
    name: str
    frames: list = field(default_factory=list)


# The rate control keeps the range candidates of the saturated model bases
# in registers, one set for each of the four 64-bit steps above the base.
# An update takes step (B + bits) >> 6, where B is the low six bits of the
# model base. At the lower limit B is the low six bits of
# initial_offset - T - f, with T = 3 bits_per_pixel / 16 rounded down and
# f = 1 when that has a fraction, and at the upper limit those of
# initial_offset - T - 1. Each initial_offset below puts the bit counts of
# the saturated updates across two steps.
def floor_frame(rnd):
    """10 bpc frame whose buffer fullness reaches its lower limit.

    At 36.9 bpp a gray start drains the buffer to its floor after 775 and
    1049 groups. Range 0 allows QP 0 to 3 with offset -23, and the busy
    content of column 0 then moves the QP with updates in steps 1 and 2
    (B = 42). The first line holds size drops, all at QP 0 because the
    first-line increment limit is 0, and every twelfth unit at the largest
    size or ICH escape has a longer prefix.
    """
    pps = rc_defaults(10, 590, 1200, 4, 4)
    pps.initial_offset = 6169
    pps.range_max_qp[0] = 3
    pps.range_bpg_offset[0] = -23
    pps.rc_quant_incr_limit1 = 0
    pps.rc_quant_incr_limit0 = 6
    pps.flatness_min_qp = 2
    pps.flatness_max_qp = 3
    busy = mixed(rnd, 2400, 4, 10)
    picture = splice(gray(2400, 4, 10), busy, 560)
    sizes = [10, 9, 10, 8, 10, 7, 6, 10, 5, 4, 3, 10, 2, 1, 11]
    for column in range(COLUMNS):
        start = column * 1200 + 3 * 64
        picture[0][start:start + 480] = size_drops(rnd, 160, 10, sizes)
    return Frame(pps, picture, long_prefix=(12, 1))


def loop_floor_frame(rnd):
    """8 bpc frame whose rate control moves while the fullness is at its floor.

    At 16.7 bpp a gray start drains the buffer to its floor after 1408
    groups. The noisy gradient after it costs about 37 bits a group at QP 4
    to 8, near the range 0 target of 40 bits, so the updates fall in steps
    0 and 1 (B = 23). The thresholds are unsorted and one repeats.
    """
    pps = rc_defaults(8, 267, 1500, 6, 6)
    pps.initial_offset = 6154
    pps.range_min_qp[0] = 4
    pps.range_max_qp[0] = 8
    pps.range_bpg_offset[0] = -10
    pps.rc_buf_thresh = [98, 14, 56, 28, 42, 42, 84, 70, 126, 112, 105, 119, 125, 121]
    pps.rc_quant_incr_limit1 = 1
    pps.rc_quant_incr_limit0 = 3
    pps.flatness_min_qp = 2
    pps.flatness_max_qp = 4
    busy = smooth(rnd, 3000, 6, 8, noise=20.0, edges=4)
    return Frame(pps, splice(gray(3000, 6, 8), busy, 1450))


def ceiling_frame(rnd):
    """8 bpc frame whose buffer fullness reaches its upper limit.

    At 1 bpp, with ranges 0 to 13 held at QP 0, noise fills the buffer in
    about 910 groups. Range 14 allows QP 0 and 1 with offset 27, and the
    smooth content after the noise costs about 37 bits a group, near the
    30-bit target, with updates in steps 0 and 1 (B = 34). Threshold 0 is
    zero, so range 0 is never used.
    """
    pps = rc_defaults(8, 16, 1200, 6, 6)
    pps.initial_offset = 6182
    for index in range(14):
        pps.range_min_qp[index] = 0
        pps.range_max_qp[index] = 0
    pps.range_min_qp[14] = 0
    pps.range_max_qp[14] = 1
    pps.range_bpg_offset[14] = 27
    pps.rc_buf_thresh[0] = 0
    busy = smooth(rnd, 2400, 6, 8, noise=1.0, edges=4)
    return Frame(pps, splice(noise(rnd, 2400, 6, 8), busy, 900))


def input_bound_frame(rnd):
    """8 bpc frame whose column 0 needs more bits than its engine takes in.

    At 24 bpp the noise of column 0 costs more than 64 bits a group, while
    an engine takes in one beat every two cycles. Engine 0 therefore waits
    on every mux word, and each of its one-line slices ends while the
    window holds fewer whole words than the old slice owes and the next
    one starts with. The last line is flat, as in the other paced frames.
    """
    pps = rc_defaults(8, 384, 159, 1, 16)
    busy = join_columns(noise(rnd, 159, 15, 8), mixed(rnd, 159, 15, 8))
    return Frame(pps, stack(busy, flat(rnd, 318, 1, 8)), input_bound=True)


def build_cases():
    cases = []

    rnd = random.Random(1001)
    # Four slices of four lines in each column, so that the measured rate
    # covers slice starts
    pps = rc_defaults(8, 128, 3840, 4, 16)
    cases.append(Case("workload", [Frame(pps, smooth(rnd, 7680, 16, 8, noise=2.0, edges=12))]))

    # Slices start at QP 0 with three extreme pixels followed by a flat
    # supergroup, so the first group of every slice has the longest units
    # of the syntax (43-bit Y with a two-bit flag, 45-bit Co and Cg).
    rnd = random.Random(1002)
    pps = rc_defaults(10, 192, 960, 8, 24)
    pps.range_max_qp[0] = 0
    picture = stack(mixed(rnd, 1920, 8, 10), smooth(rnd, 1920, 8, 10, noise=3.0, edges=4),
                    mixed(rnd, 1920, 8, 10))
    for y in range(0, 24, 8):
        for x in (0, 960):
            picture[y][x:x + 3] = [(1023, 0, 0), (0, 1023, 0), (0, 0, 1023)]
            picture[y][x + 12:x + 24] = [(512, 512, 512)] * 12
    cases.append(Case("ten_bit", [Frame(pps, picture)]))

    # Then columns of several slices, whose every line must take one cycle
    # a group, the first line of each later slice included
    rnd = random.Random(1003)
    pps = rc_defaults(8, 128, 1280, 6, 6)
    two_slices = rc_defaults(8, 128, 3840, 2, 4)
    line_slices = rc_defaults(8, 128, 213, 1, 6)
    cases.append(Case("odd_groups", [Frame(pps, mixed(rnd, 2560, 6, 8)),
                                     Frame(two_slices, smooth(random.Random(1019), 7680, 4, 8,
                                                              noise=2.0, edges=12)),
                                     Frame(line_slices, mixed(random.Random(1020), 426, 6, 8))]))

    # Slices of five groups, then of one and two groups, whose lines are
    # shorter than the read-ahead of the line memory
    rnd = random.Random(1004)
    pps = rc_defaults(8, 192, 13, 4, 8)
    one = rc_defaults(8, 192, 3, 4, 8)
    two = rc_defaults(10, 160, 6, 3, 6)
    cases.append(Case("narrow", [Frame(pps, join_columns(smooth(rnd, 13, 8, 8, noise=2.0, edges=1),
                                                         text(rnd, 13, 8, 8))),
                                 Frame(one, join_columns(smooth(random.Random(1014), 3, 8, 8, edges=1),
                                                         noise(random.Random(1015), 3, 8, 8))),
                                 Frame(two, join_columns(noise(random.Random(1016), 6, 6, 10),
                                                         smooth(random.Random(1017), 6, 6, 10,
                                                                noise=4.0, edges=1)))]))

    rnd = random.Random(1005)
    pps = rc_defaults(8, 128, 192, 8, 8)
    cases.append(Case("ich_text", [Frame(pps, text(rnd, 384, 8, 8))]))

    rnd = random.Random(1006)
    first = rc_defaults(8, 128, 1280, 4, 4)
    second = rc_defaults(10, 160, 600, 4, 4)
    cases.append(Case("pps_change", [Frame(first, mixed(rnd, 2560, 4, 8)),
                                     Frame(second, mixed(rnd, 1200, 4, 10)),
                                     floor_frame(random.Random(1011)),
                                     ceiling_frame(random.Random(1012))]))

    pps = rc_defaults(8, 128, 300, 6, 6)
    cases.append(Case("short_frame", [Frame(pps, starving_picture(pps, 1100), short=True),
                                      Frame(pps, mixed(random.Random(1007), 600, 6, 8))]))

    rnd = random.Random(1008)
    pps = rc_defaults(8, 128, 240, 4, 4)
    rejected = rc_defaults(8, 128, 240, 4, 4)
    rejected.block_pred_enable = 1
    cases.append(Case("unsupported", [Frame(rejected, mixed(rnd, 480, 4, 8)),
                                      Frame(pps, mixed(rnd, 480, 4, 8)),
                                      loop_floor_frame(random.Random(1013))]))

    # Then a frame with three word requests after one group, inside a line,
    # all needed two groups later. Every range allows QP 0 to 4.
    rnd = random.Random(1009)
    pps = rc_defaults(8, 128, 1536, 8, 8)
    requests = rc_defaults(10, 145, 321, 2, 2)
    requests.range_min_qp = [0] * len(requests.range_min_qp)
    requests.range_max_qp = [4] * len(requests.range_max_qp)
    cases.append(Case("diverse", [Frame(pps, join_columns(flat(rnd, 1536, 8, 8),
                                                          noise(rnd, 1536, 8, 8))),
                                  Frame(requests, three_request_picture(requests, 1021),
                                        three_requests=True)]))

    # Frames for a link paced at the stream rate, with odd group counts and
    # chunks of 1,280, 750, 501 and 477 bytes. Each frame ends in a flat
    # line, whose groups an engine decodes from the bits it already holds,
    # long after its last beat has left the rate buffer. The last frame has
    # one-line slices that engine 0 reaches starved.
    rnd = random.Random(1018)
    cases.append(Case("paced", [Frame(rc_defaults(8, 128, 1280, 4, 4),
                                      stack(mixed(rnd, 2560, 3, 8), flat(rnd, 2560, 1, 8))),
                                Frame(rc_defaults(10, 160, 600, 3, 6),
                                      stack(mixed(rnd, 1200, 5, 10), flat(rnd, 1200, 1, 10))),
                                Frame(rc_defaults(8, 192, 334, 4, 8),
                                      stack(smooth(rnd, 668, 7, 8, noise=3.0, edges=6),
                                            flat(rnd, 668, 1, 8))),
                                input_bound_frame(rnd)]))

    rnd = random.Random(1010)
    pps = rc_defaults(8, 192, 480, 4, 8)
    cases.append(Case("reset_traffic", [Frame(pps, mixed(rnd, 960, 8, 8)),
                                        Frame(pps, smooth(rnd, 960, 8, 8, noise=2.0, edges=3))]))
    return cases


# ----------------------------------------------------------------------
# Encoding, checks and files
# ----------------------------------------------------------------------
def beat_line(value):
    return f"{value:032x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def code_frame(frame):
    """Encode a frame and decode it again; return columns and expected groups."""
    pps = frame.pps
    columns = encode_columns(frame)
    pps_bytes = pps.pack()
    expected = []
    for index, column in enumerate(columns):
        groups = output_groups(pps, column.code.recon)
        if pps.supported():
            decoded = decode_beats(pps_bytes, column.beats)
            if decoded.groups != groups:
                raise SystemExit(f"column {index}: decoder output differs from the encoder")
            if [r.trace_fields() for r in decoded.detail.records] != \
                    [r.trace_fields() for r in column.code.records]:
                raise SystemExit(f"column {index}: decoder trace differs from the encoder")
            if decoded.detail.words != column.code.words:
                raise SystemExit(f"column {index}: decoder word order differs from the encoder")
            expected.append(groups)
        else:
            expected.append([])
    return columns, expected


def check_packing(pps, column):
    """Check a column's beats against the slice packing on the link.

    The words of each slice follow the previous slice's words without a
    gap, and only the bits after the column's last word are padding, so the
    beat count and the zero tail follow from the word counts alone. Returns
    the number of slices that start inside a beat.
    """
    slice_words = []
    previous = 0
    for _, group in column.code.words:
        if group < 0 and previous >= 0:
            slice_words.append(0)
        slice_words[-1] += 1
        previous = group
    if len(slice_words) != pps.slices_per_column:
        raise SystemExit(f"{len(slice_words)} slices of words, {pps.slices_per_column} expected")

    bits = WORD_BITS * sum(slice_words)
    beats = -(-bits // BEAT_BITS)
    if len(column.beats) != beats:
        raise SystemExit(f"{len(column.beats)} beats for {bits} bits of words, {beats} expected")
    tail = beats * BEAT_BITS - bits
    if column.beats[-1] & ((1 << tail) - 1):
        raise SystemExit(f"the last {tail} bits of the column are not zero")

    joins = 0
    start = 0
    for words in slice_words[:-1]:
        start += WORD_BITS * words
        joins += start % BEAT_BITS != 0
    return joins


def write_frame(folder, frame, columns, expected):
    pps = frame.pps
    os.makedirs(folder, exist_ok=True)
    beats = [list(column.beats) for column in columns]
    starved = -1
    if frame.short:
        beats[0] = beats[0][:-1]
        starved = decode_beats(pps.pack(), beats[0]).detail.starved_group
        if starved < 0:
            raise SystemExit(f"{folder}: the dropped beat holds no bit that a group reads")

    pps_bytes = pps.pack()
    write_lines(os.path.join(folder, "pps.hex"),
                [pps_bytes[start:start + 16].hex() for start in range(0, 128, 16)])
    for index in range(2):
        write_lines(os.path.join(folder, f"col{index}.hex"), [beat_line(b) for b in beats[index]])
        write_lines(os.path.join(folder, f"expect{index}.hex"),
                    [f"{group_word(g):024x}" for g in expected[index]])
    meta = [len(beats[0]), len(beats[1]), len(expected[0]), len(expected[1]),
            pps.bits_per_component, pps.slice_width, pps.pic_height, pps.slice_height,
            pps.bits_per_pixel, int(pps.supported()), int(frame.short)]
    write_lines(os.path.join(folder, "meta.hex"), [f"{value:x}" for value in meta])
    return beats, starved


def write_trace(folder, columns):
    os.makedirs(folder, exist_ok=True)
    for index, column in enumerate(columns):
        write_lines(os.path.join(folder, f"trace{index}.txt"),
                    [record.trace_line() for record in column.code.records])
        write_lines(os.path.join(folder, f"words{index}.txt"),
                    [f"{stream} {group}" for stream, group in column.code.words])


def check_three_requests(folder, frame, columns):
    """Groups of each column listed by three_request_groups.

    Fails when a column lists none or does not fit in the rate buffer.
    """
    found = []
    for index, column in enumerate(columns):
        groups = three_request_groups(frame.pps, column.code)
        if not groups:
            raise SystemExit(f"{folder}: column {index} has no group with three word requests")
        if len(column.beats) > RATE_BUFFER_BEATS:
            raise SystemExit(f"{folder}: column {index} takes {len(column.beats)} beats, "
                             f"more than the rate buffer holds")
        found.append(groups)
    return found


def check_input_bound(folder, frame, columns):
    """Least mean group size in bits over the slices of column 0 but the last.

    Fails when one of them does not need more bits a group than an engine
    takes in a cycle.
    """
    records = columns[0].code.records
    per_slice = frame.pps.groups_per_line * frame.pps.slice_height
    means = []
    for base in range(0, len(records) - per_slice, per_slice):
        part = records[base:base + per_slice]
        means.append(sum(sum(record.bits) for record in part) / len(part))
    if not means or min(means) <= INPUT_BITS_PER_CYCLE:
        raise SystemExit(f"{folder}: a slice of column 0 needs no more than "
                         f"{INPUT_BITS_PER_CYCLE} bits a group")
    return min(means)


def summary_row(case, number, frame, columns, beats, starved, joins, requests, least):
    pps = frame.pps
    row = [f"{case.name}/f{number}", str(pps.bits_per_component), f"{pps.bits_per_pixel / 16:g}",
           str(pps.slice_width), f"{pps.pic_height}/{pps.slice_height}",
           f"{pps.slice_width * pps.bits_per_pixel / 128:g}", str(joins)]
    for index, column in enumerate(columns):
        stats = column.code.stats
        row += [str(len(beats[index])), f"{stats.unit_bits / stats.groups:.2f}",
                str(max(max(record.bits) for record in column.code.records)),
                str(stats.ich_groups), str(stats.ich_index0_after_new),
                str(stats.midpoint_units), str(stats.flags_somewhat + stats.flags_very)]
    notes = []
    if not pps.supported():
        notes.append("unsupported")
    elif frame.short:
        notes.append(f"short, group {starved} starves")
    else:
        limits = [fullness_limits(pps, column.code.records) for column in columns]
        low = sum(value[0] for value in limits)
        high = sum(value[1] for value in limits)
        if low:
            notes.append(f"{low} updates at the floor")
        if high:
            notes.append(f"{high} updates at the ceiling")
    if frame.long_prefix is not None:
        notes.append(f"{sum(sum(column.code.lengthened) for column in columns)} long prefixes")
    if requests:
        notes.append("three requests after groups " +
                     " / ".join(" ".join(str(group) for group in groups) for groups in requests))
    if least is not None:
        notes.append(f"column 0 slices at {least:.2f} bits a group or more")
    row.append(", ".join(notes))
    return row


README_HEAD = """\
Test streams of the frame-level testbench
=========================================

Every file in this folder is generated by tests/gen_cases.py from seeded
synthetic pictures and must not be edited by hand. Run
"python3 tests/gen_cases.py" from the repository root to write them again.

NAME/meta.hex holds the frame count. Each frame folder NAME/fK holds
meta.hex (data beats of column 0 and 1, expected groups of engine 0 and 1,
bits_per_component, slice_width, pic_height, slice_height, bits_per_pixel,
PPS supported, short frame), pps.hex (eight 128-bit beats), col0.hex and
col1.hex (data beats) and expect0.hex and expect1.hex (96-bit output
groups: bit 95 sof, bit 94 eol, bits 89..0 pixel data). A short frame
lists in col0.hex every beat but the last, and its expect0.hex still lists
every group of the full frame.

The generator checks every column against the packing of slice data on
the link: the words of each slice follow the previous slice's words
without a gap, and only the column's last beat is padded, with zeros.

The following table was written by the same run. Chunk is the nominal
size of a slice line in bytes (slice_width x bits_per_pixel / 8), and
joins counts the slices of both columns that start inside a beat, after
the previous slice's last word. Columns ending in 0 or 1 belong to column
0 or 1 of the frame. Beats counts the data beats in the file, bits is the
mean coded size of a group, unit the longest unit in bits, ich counts the
ICH groups, i0 the ICH groups that use index 0 right after a P-mode group
whose pixel 2 was a new history entry, mpp the units with midpoint
prediction and flat the flatness flags that are set. For a short frame,
the note gives the first group of column 0 (counted from 0 in the frame)
that reads a bit of the dropped beat. Otherwise it counts the rate-control
updates of both columns at which the buffer fullness is held at its lower
limit (floor) or its upper limit (ceiling), and the units sent with a
prefix longer than the syntax allows. A frame built for three word
requests after one group lists, per column, the groups g (counted from 0
in the column) after which all three substreams request a word, two more
groups follow on the same line, and every substream holds less than one
48-bit word after group g + 1 without its new word. The generator fails
when a column of such a frame has no such group or takes more than the 64
beats of the rate buffer. A frame built to outrun engine 0's input gives
the least mean group size over the slices of column 0 but the last, and
the generator fails when it is not above the 64 bits a cycle that an
engine takes in.

"""


def format_table(rows):
    head = ["frame", "bpc", "bpp", "width", "lines", "chunk", "joins", "beats0", "bits0", "unit0", "ich0", "i0_0",
            "mpp0", "flat0", "beats1", "bits1", "unit1", "ich1", "i0_1", "mpp1", "flat1", "note"]
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    lines = ["  ".join(head[i].ljust(widths[i]) for i in range(len(head))).rstrip()]
    lines.append("  ".join("-" * widths[i] for i in range(len(head))))
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(head))).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the test streams of tests/cases")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--trace", help="also write per-group traces into this folder")
    parser.add_argument("--only", nargs="*", help="case names to write")
    options = parser.parse_args()

    rows = []
    for case in build_cases():
        if options.only and case.name not in options.only:
            continue
        case_folder = os.path.join(options.out, case.name)
        os.makedirs(case_folder, exist_ok=True)
        write_lines(os.path.join(case_folder, "meta.hex"), [f"{len(case.frames):x}"])
        for number, frame in enumerate(case.frames):
            columns, expected = code_frame(frame)
            joins = sum(check_packing(frame.pps, column) for column in columns)
            folder = os.path.join(case_folder, f"f{number}")
            requests = check_three_requests(folder, frame, columns) if frame.three_requests else []
            least = check_input_bound(folder, frame, columns) if frame.input_bound else None
            beats, starved = write_frame(folder, frame, columns, expected)
            if options.trace:
                write_trace(os.path.join(options.trace, case.name, f"f{number}"), columns)
            rows.append(summary_row(case, number, frame, columns, beats, starved, joins, requests, least))
            print("  ".join(rows[-1]), flush=True)

    if not options.only:
        with open(os.path.join(options.out, "README.txt"), "w") as handle:
            handle.write(README_HEAD)
            for line in format_table(rows):
                handle.write(line + "\n")


if __name__ == "__main__":
    main()
