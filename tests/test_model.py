#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Checks of the reference model and the test streams
# ----------------------------------------------------------------------
"""Run with "python3 tests/test_model.py" or with pytest."""

import os
import filecmp
import random
import subprocess
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from model import Pps, encode_frame, group_word, output_groups, rc_defaults  # noqa: E402
from model.bitstream import REQUEST_LEVEL, START_WORDS, WORD_BITS, schedule_words  # noqa: E402
from model.color import forward, inverse  # noqa: E402
from model.decoder import ColumnDecoder  # noqa: E402
from model.dscd_model import decode_beats  # noqa: E402
from model.history import ColorHistory  # noqa: E402
from model.prediction import above_filtered, qlevels, quantize, residual_bits  # noqa: E402

CASES = os.path.join(HERE, "cases")
CASE_NAMES = ["workload", "ten_bit", "odd_groups", "narrow", "ich_text", "pps_change",
              "short_frame", "unsupported", "diverse", "reset_traffic"]


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def load_frame(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    pps_bytes = b"".join(beat.to_bytes(16, "big") for beat in read_hex(os.path.join(folder, "pps.hex")))
    columns = [read_hex(os.path.join(folder, f"col{index}.hex")) for index in range(2)]
    expected = [read_hex(os.path.join(folder, f"expect{index}.hex")) for index in range(2)]
    return meta, pps_bytes, columns, expected


def frame_folders(name):
    count = read_hex(os.path.join(CASES, name, "meta.hex"))[0]
    return [os.path.join(CASES, name, f"f{number}") for number in range(count)]


def check_frame(folder):
    meta, pps_bytes, columns, expected = load_frame(folder)
    pps = Pps.parse(pps_bytes)
    assert len(meta) == 11, f"{folder}: meta holds {len(meta)} values"
    assert meta[0] == len(columns[0]) and meta[1] == len(columns[1]), f"{folder}: beat counts"
    assert meta[2] == len(expected[0]) and meta[3] == len(expected[1]), f"{folder}: group counts"
    assert meta[4:9] == [pps.bits_per_component, pps.slice_width, pps.pic_height,
                         pps.slice_height, pps.bits_per_pixel], f"{folder}: PPS fields"
    assert meta[9] == int(pps.supported()), f"{folder}: support flag"
    if not pps.supported():
        assert expected == [[], []], f"{folder}: unsupported frame lists groups"
        assert columns[0] and columns[1], f"{folder}: unsupported frame has no data beats"
        return

    groups = pps.groups_per_line * pps.pic_height
    for index in range(2):
        assert len(expected[index]) == groups, f"{folder}: engine {index} lists {len(expected[index])} groups"
        decoded = decode_beats(pps_bytes, columns[index])
        words = [group_word(group) for group in decoded.groups]
        if index == 0 and meta[10]:
            starved = decoded.detail.starved_group
            assert starved >= 0, f"{folder}: short frame does not starve"
            assert words[:starved] == expected[0][:starved], f"{folder}: groups before the starving one"
            continue
        assert decoded.detail.starved_group < 0, f"{folder}: column {index} starves"
        assert decoded.detail.overrun_group < 0, f"{folder}: column {index} overruns"
        assert 0 <= decoded.detail.unread_bits < 128, f"{folder}: {decoded.detail.unread_bits} bits unread"
        mismatches = [g for g, (a, b) in enumerate(zip(words, expected[index])) if a != b]
        assert not mismatches, f"{folder}: engine {index} differs first at group {mismatches[0]}"


def make_case_test(name):
    def test():
        for folder in frame_folders(name):
            check_frame(folder)
    test.__name__ = f"test_case_{name}"
    return test


for _name in CASE_NAMES:
    globals()[f"test_case_{_name}"] = make_case_test(_name)


def test_corrupted_stream_is_detected():
    folder = frame_folders("odd_groups")[0]
    meta, pps_bytes, columns, expected = load_frame(folder)
    # A flipped bit can land on an ICH index whose entry repeats another
    # entry's color, so a few flips may pass unseen; most must not.
    flips = range(5, 2005, 50)
    seen = 0
    for bit in flips:
        beats = list(columns[1])
        beats[bit // 128] ^= 1 << (127 - bit % 128)
        words = [group_word(group) for group in decode_beats(pps_bytes, beats).groups]
        seen += words != expected[1]
    assert seen >= 0.9 * len(flips), f"only {seen} of {len(flips)} flipped bits changed the output"


def test_small_cases_regenerate_identically():
    names = ["narrow", "ich_text", "odd_groups", "unsupported"]
    # sys.executable is empty when PATH is unset
    interpreter = sys.executable or os.readlink("/proc/self/exe")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([interpreter, os.path.join(HERE, "gen_cases.py"), "--out", folder,
                        "--only"] + names, check=True, stdout=subprocess.DEVNULL)
        for name in names:
            kept_root = os.path.join(CASES, name)
            for root, _, files in os.walk(kept_root):
                for file in files:
                    kept = os.path.join(root, file)
                    fresh = os.path.join(folder, name, os.path.relpath(kept, kept_root))
                    assert filecmp.cmp(fresh, kept, shallow=False), f"{kept} differs"


# ----------------------------------------------------------------------
# Round trip of fresh pictures
# ----------------------------------------------------------------------
def round_trip(pps, picture):
    for index, column in enumerate(encode_frame(pps, picture)):
        decoded = decode_beats(pps.pack(), column.beats)
        assert decoded.groups == output_groups(pps, column.code.recon), f"column {index} output"
        assert [r.trace_fields() for r in decoded.detail.records] == \
            [r.trace_fields() for r in column.code.records], f"column {index} trace"
        assert decoded.detail.words == column.code.words, f"column {index} word order"


def test_round_trip_random_pictures():
    rnd = random.Random(77)
    for bits, bpp, width, slice_height, height in ((8, 128, 7, 2, 4), (10, 192, 20, 3, 6),
                                                   (8, 96, 33, 5, 5), (10, 128, 3, 1, 3)):
        top = (1 << bits) - 1
        pps = rc_defaults(bits, bpp, width, slice_height, height)
        picture = [[tuple(rnd.choice((0, top, rnd.randint(0, top))) for _ in range(3))
                    for _ in range(2 * width)] for _ in range(height)]
        round_trip(pps, picture)


# ----------------------------------------------------------------------
# Pieces
# ----------------------------------------------------------------------
def test_color_transform_inverts():
    for bits, stride in ((8, 3), (10, 29)):
        top = (1 << bits) - 1
        for red in range(0, top + 1, stride):
            for green in range(0, top + 1, stride):
                for blue in range(0, top + 1, stride):
                    y, co, cg = forward(red, green, blue, bits)
                    assert 0 <= y <= top and 0 < co < 2 << bits and 0 < cg < 2 << bits
                    assert inverse(y, co, cg, bits) == (red, green, blue), (red, green, blue)


def test_color_transform_values():
    assert forward(255, 0, 0, 8) == (63, 511, 129)
    assert forward(0, 0, 255, 8) == (63, 1, 129)
    assert forward(10, 20, 30, 8) == (20, 236, 256)
    assert inverse(0, 511, 0, 8) == (255, 0, 1)


def test_pps_pack_parse():
    rnd = random.Random(5)
    for _ in range(200):
        pps = Pps()
        pps.version_minor = rnd.randint(0, 15)
        pps.bits_per_component = rnd.choice((8, 10, 12))
        pps.block_pred_enable = rnd.randint(0, 1)
        pps.convert_rgb = rnd.randint(0, 1)
        pps.simple_422 = rnd.randint(0, 1)
        pps.vbr_enable = rnd.randint(0, 1)
        pps.bits_per_pixel = rnd.randint(0, 1023)
        for name in ("pic_height", "pic_width", "slice_height", "slice_width",
                     "initial_offset", "rc_model_size", "chunk_size"):
            setattr(pps, name, rnd.randint(0, 65535))
        for name in ("first_line_bpg_offset", "flatness_min_qp", "flatness_max_qp",
                     "rc_quant_incr_limit0", "rc_quant_incr_limit1"):
            setattr(pps, name, rnd.randint(0, 31))
        pps.rc_tgt_offset_hi = rnd.randint(0, 15)
        pps.rc_tgt_offset_lo = rnd.randint(0, 15)
        pps.rc_buf_thresh = [rnd.randint(0, 255) for _ in range(14)]
        pps.range_min_qp = [rnd.randint(0, 31) for _ in range(15)]
        pps.range_max_qp = [rnd.randint(0, 31) for _ in range(15)]
        pps.range_bpg_offset = [rnd.randint(-32, 31) for _ in range(15)]
        pps.native_422 = rnd.randint(0, 1)
        pps.native_420 = rnd.randint(0, 1)
        assert Pps.parse(pps.pack()) == pps


def test_pps_byte_placement():
    pps = rc_defaults(10, 0x2A5, 0x123, 0x45, 0x456)
    data = pps.pack()
    assert data[0] == 0x12 and data[3] >> 4 == 10
    assert data[4] == 0x12 and data[5] == 0xA5
    assert data[6:14] == bytes((0x04, 0x56, 0x02, 0x46, 0x00, 0x45, 0x01, 0x23))
    assert data[58:60] == bytes((0x02, 0x02))
    assert data[86:88] == bytes((0x84, 0x74))


def test_pps_support_check():
    good = rc_defaults(8, 128, 240, 4, 8)
    assert good.supported()
    breaks = [("version_major", 2), ("version_minor", 3), ("bits_per_component", 12),
              ("block_pred_enable", 1), ("convert_rgb", 0), ("simple_422", 1),
              ("vbr_enable", 1), ("native_422", 1), ("native_420", 1), ("pic_width", 479),
              ("slice_width", 2), ("slice_height", 3), ("slice_height", 0)]
    for name, value in breaks:
        pps = Pps.parse(good.pack())
        setattr(pps, name, value)
        if name == "slice_width":
            pps.pic_width = 2 * value
        assert not Pps.parse(pps.pack()).supported(), name
    wide = rc_defaults(8, 128, 3840, 4, 8)
    assert wide.supported()
    wide.slice_width = 3841
    wide.pic_width = 7682
    assert not wide.supported()
    for bits, top in ((8, 15), (10, 19)):
        pps = rc_defaults(bits, 128, 240, 4, 8)
        pps.range_max_qp[14] = top
        assert pps.supported()
        pps.range_max_qp[14] = top + 1
        assert not pps.supported()
        pps = rc_defaults(bits, 128, 240, 4, 8)
        pps.range_min_qp[3] = pps.range_max_qp[3] + 1
        assert not pps.supported()


def request_fullness(lengths):
    """Fullness of each substream before each group, by the request rule."""
    fullness = [START_WORDS * WORD_BITS] * 3
    before = []
    for group, units in enumerate(lengths):
        before.append(list(fullness))
        if group == len(lengths) - 1:
            break
        for stream in range(3):
            fullness[stream] -= units[stream]
        for stream in range(3):
            if fullness[stream] < REQUEST_LEVEL:
                fullness[stream] += WORD_BITS
    return before


def test_request_rule_fullness():
    rnd = random.Random(9)
    for _ in range(300):
        lengths = [tuple(rnd.choice((0, 1, 45, rnd.randint(0, 45))) for _ in range(3))
                   for _ in range(rnd.randint(1, 200))]
        for group, fullness in enumerate(request_fullness(lengths)):
            assert min(fullness) >= REQUEST_LEVEL, (group, fullness)
        order = schedule_words(lengths)
        words = [sum(1 for stream, _ in order if stream == s) for s in range(3)]
        assert all(words[s] * WORD_BITS >= sum(units[s] for units in lengths) for s in range(3))


def test_request_rule_detects_long_units():
    before = request_fullness([(60, 0, 0)] * 4)
    assert min(fullness[0] for fullness in before) < REQUEST_LEVEL
    try:
        schedule_words([(60, 0, 0)] * 4)
    except AssertionError:
        return
    raise AssertionError("schedule_words accepted units of 60 bits")


def test_request_rule_in_cases():
    for name in ("narrow", "ich_text", "odd_groups"):
        meta, pps_bytes, columns, _ = load_frame(frame_folders(name)[0])
        for index in range(2):
            records = decode_beats(pps_bytes, columns[index]).detail.records
            assert max(max(record.bits) for record in records) <= 45
            fullness = request_fullness([record.bits for record in records])
            assert min(min(value) for value in fullness) >= REQUEST_LEVEL


def fullness_limits(pps, records):
    """Updates of a column at which the buffer fullness saturates low and high."""
    limit = 1 << 20
    slice_groups = pps.groups_per_line * pps.slice_height
    low = 0
    high = 0
    fullness = 0
    for index, record in enumerate(records):
        if index % slice_groups == 0:
            fullness = 0
        fullness += 16 * sum(record.bits) - 3 * pps.bits_per_pixel
        if fullness < -limit:
            low += 1
            fullness = -limit
        elif fullness >= limit:
            high += 1
            fullness = limit - 1
    return low, high


def test_fullness_limits_in_cases():
    # Frames that hold the rate control at the floor or the ceiling of the
    # buffer fullness for most of their groups
    for name, frame, side in (("pps_change", 2, 0), ("pps_change", 3, 1), ("unsupported", 2, 0)):
        meta, pps_bytes, columns, _ = load_frame(frame_folders(name)[frame])
        pps = Pps.parse(pps_bytes)
        for index in range(2):
            records = decode_beats(pps_bytes, columns[index]).detail.records
            count = fullness_limits(pps, records)[side]
            assert count >= len(records) // 4, f"{name}/f{frame} column {index}: {count} updates at the limit"


def long_prefixes(pps, records):
    """Units of each component whose prefix is longer than the syntax allows."""
    depth = [pps.bits_per_component, pps.bits_per_component + 1, pps.bits_per_component + 1]
    slice_groups = pps.groups_per_line * pps.slice_height
    found = [0, 0, 0]
    for index, record in enumerate(records):
        if index % slice_groups == 0:
            last_size = [0, 0, 0]
            last_level = [0, 0, 0]
        levels = (record.qlevel_y, record.qlevel_c, record.qlevel_c)
        largest = [depth[c] - levels[c] for c in range(3)]
        predicted = [min(max(last_size[c] + last_level[c] - levels[c], 0), largest[c]) for c in range(3)]
        flag = record.flag_present + record.flag
        if record.ich:
            found[0] += record.bits[0] > flag + largest[0] - predicted[0] + 2 + 5
            continue
        for c in (1, 2):
            if record.mpp[c]:
                found[c] += record.bits[c] > largest[c] - predicted[c] + 1 + 3 * largest[c]
        last_size = [max(residual_bits(value) for value in record.residuals[c]) for c in range(3)]
        last_level = list(levels)
    return found


def test_long_prefixes_in_cases():
    meta, pps_bytes, columns, _ = load_frame(frame_folders("pps_change")[2])
    pps = Pps.parse(pps_bytes)
    found = [0, 0, 0]
    for index in range(2):
        records = decode_beats(pps_bytes, columns[index]).detail.records
        found = [a + b for a, b in zip(found, long_prefixes(pps, records))]
    assert min(found) >= 10, f"long prefixes of Y, Co and Cg: {found}"
    for name in ("narrow", "ich_text", "odd_groups"):
        meta, pps_bytes, columns, _ = load_frame(frame_folders(name)[0])
        records = decode_beats(pps_bytes, columns[0]).detail.records
        assert long_prefixes(Pps.parse(pps_bytes), records) == [0, 0, 0], name


def one_group_decode(streams):
    """Decode a one-group slice from three substream bit strings."""
    pps = rc_defaults(8, 128, 3, 1, 1)
    words = [stream.ljust(2 * WORD_BITS, "0") for stream in streams]
    bits = "".join(words[s][w * WORD_BITS:(w + 1) * WORD_BITS] for w in range(2) for s in range(3))
    return ColumnDecoder(pps, bits).run().records[0]


def test_long_prefix_is_clamped():
    # First group: QP 4, qlevel 2 and 3, both largest sizes 6, predicted sizes 0
    record = one_group_decode(["1" * 7 + "0" + "00011", "10101", "11111"])
    assert record.ich == 1 and record.indices == [3, 21, 31] and record.bits == [13, 5, 5]
    record = one_group_decode(["1" * 9 + "0" + "00001", "00010", "00100"])
    assert record.ich == 1 and record.indices == [1, 2, 4] and record.bits == [15, 5, 5]
    record = one_group_decode(["0", "1" * 6 + "0" + "000001" * 3, "10" + "1" * 3])
    assert record.ich == 0 and record.mpp == [0, 1, 0] and record.bits == [1, 25, 5]
    assert record.residuals[1] == [1, 1, 1] and record.residuals[2] == [-1, -1, -1]
    record = one_group_decode(["0", "1" * 9 + "0" + "111111" * 3, "0"])
    assert record.mpp == [0, 1, 0] and record.bits == [1, 28, 1]
    assert record.residuals[1] == [-1, -1, -1]


def test_qlevels_and_sizes():
    assert [qlevels(qp) for qp in (0, 1, 2, 7, 15, 19)] == \
        [(0, 0), (0, 1), (1, 2), (3, 4), (7, 8), (9, 10)]
    assert [residual_bits(value) for value in (0, -1, 1, -2, 2, -3, 3, -4, 4, 1023, -1024)] == \
        [0, 1, 2, 2, 3, 3, 3, 3, 4, 11, 11]
    assert [quantize(value, 2) for value in (-6, -5, -2, -1, 0, 1, 2, 3, 6)] == \
        [-1, -1, 0, 0, 0, 0, 0, 1, 1]
    assert [quantize(value, 0) for value in (-3, 0, 7)] == [-3, 0, 7]


def test_above_filter():
    above = [100, 100, 140, 60, 60, 60]
    assert above_filtered(above, 0, 6, 0) == [100, 100, 100, 140]
    assert above_filtered(above, 3, 6, 3) == [140 - 4, 60 + 4, 60, 60]
    assert above_filtered(above, 3, 5, 8) == [110, 80, 60, 60]


def test_history_update_and_lookup():
    history = ColorHistory()
    assert history.update((1, 2, 3)) is True
    assert history.update((4, 5, 6)) is True
    assert history.update((1, 2, 3)) is False
    assert history.entries == [(1, 2, 3), (4, 5, 6)]
    for value in range(40):
        history.update((value, 0, 0))
    assert len(history.entries) == 32 and history.entries[0] == (39, 0, 0)
    assert history.entries[31] == (8, 0, 0)
    history.update((20, 0, 0))
    assert history.entries[:2] == [(20, 0, 0), (39, 0, 0)] and len(history.entries) == 32
    # Lookup view: the last group's pixels, then the history before it
    before = list(history.entries)
    group = [(50, 1, 1), (51, 1, 1), (39, 0, 0)]
    assert history.enter_group(group) is False
    assert history.entries[:3] == [(39, 0, 0), (51, 1, 1), (50, 1, 1)]
    above = [(value, value, value) for value in range(10)]
    assert [history.lookup(index, True, above, 0, 10) for index in range(3)] == group[::-1]
    assert history.lookup(3, True, above, 0, 10) == before[0]
    assert history.lookup(24, False, above, 0, 10) == before[21]
    assert history.lookup(31, True, above, 0, 10) == before[28]
    assert history.lookup(25, False, above, 0, 10) == (0, 0, 0)
    assert history.lookup(31, False, above, 6, 10) == (9, 9, 9)
    assert history.lookup(27, False, above, 6, 10) == (6, 6, 6)
    history.reset()
    assert history.lookup(0, True, above, 0, 10) == (0, 0, 0)
    assert history.lookup(3, True, above, 0, 10) == (0, 0, 0)


# ----------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
