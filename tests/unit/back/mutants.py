#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutants.py
# Seeded faults that the back-end testbench must detect
# ----------------------------------------------------------------------
"""Apply one fault at a time to a copy of the back-end units and run the
testbench on it. A mutant is killed when the runner fails. The last two
entries corrupt the expected data instead of the design.

Usage: python3 tests/unit/back/mutants.py [NAME ...]
"""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.environ.get("BUILD_DIR", "/var/cache/dscd/h3/unit")
UNITS = ["dscd_recon.sv", "dscd_ich.sv", "dscd_line_mem.sv", "dscd_sram_lm.sv",
         "dscd_csc.sv", "dscd_out.sv"]
RUNS = ["narrow_random", "narrow_random2", "narrow_reset", "ich_text_full", "ich_text_backpress",
        "ich_text_drain",
        "ich_invalid_full", "odd_groups_full", "odd_groups_random", "ten_bit_full", "width7_random",
        "width13_full", "width14_random", "pad25_random", "pad26_random", "two_frames_down",
        "width3_gap_full", "width6_gap_full", "lines9_full", "pad25_full", "width7_full"]

# name, file, original text, faulty text
MUTANTS = [
    ("ich_distinct", "dscd_ich.sv",
     "(pixel_in[0] != pixel_in[1]) & (pixel_in[0] != pixel_in[2]);",
     "(pixel_in[0] != pixel_in[1]);"),
    ("ich_no_line_reset", "dscd_ich.sv",
     "assign history_clear = s1_line_first;",
     "assign history_clear = 1'b0;"),
    ("ich_updated_view", "dscd_ich.sv",
     "assign view[place] = entry_px[place-RECENT];",
     "assign view[place] = next_px[place-RECENT];"),
    ("ich_recent_order", "dscd_ich.sv",
     "assign view[0] = pixel_in[2];",
     "assign view[0] = pixel_in[0];"),
    ("ich_first_group", "dscd_ich.sv",
     "if (s1_index[pixel] == 5'(place) && !s1_line_first && !from_above)",
     "if (s1_index[pixel] == 5'(place) && !(s1_line_first && place >= 3) && !from_above)"),
    ("ich_above_range", "dscd_ich.sv",
     "(s1_index[pixel] >= 5'(SHARED))",
     "(s1_index[pixel] >= 5'(SHARED + 1))"),
    ("ich_prefix", "dscd_ich.sv",
     "found_before = {spread[HELD-2:0], 1'b0};",
     "found_before = {spread[HELD-3:0], 2'b0};"),
    ("ich_move_count", "dscd_ich.sv",
     "assign moves_by[1]     = distinct[1] & ~ahead[1][entry];",
     "assign moves_by[1]     = distinct[1];"),
    ("recon_p0_select", "dscd_recon.sv",
     "(gt_b & lt_c));",
     "(gt_b & gt_c));"),
    ("recon_p1_below", "dscd_recon.sv",
     "assign below_1    = s1_y1_neg & lt_k1b & lt_k1d;",
     "assign below_1    = s1_y1_neg & lt_k1b;"),
    ("recon_p2_above", "dscd_recon.sv",
     "assign above_2    = s1_y2_pos & gt_k2b & gt_k2d & gt_k2e;",
     "assign above_2    = s1_y2_pos & gt_k2b & gt_k2e;"),
    ("recon_midpoint", "dscd_recon.sv",
     "clip(base, cfg_bpc10, CHROMA, top) | left_low;",
     "clip(base, cfg_bpc10, CHROMA, top);"),
    ("recon_order_tree", "dscd_recon.sv",
     "equal   = {5'h1f, ~(value ^ limit)};",
     "equal   = {5'h00, ~(value ^ limit)};"),
    ("recon_blend_q0", "dscd_recon.sv",
     "delta[11] & (qlevel_zero | (|(~delta & limit_mask)));",
     "delta[11] & (|(~delta & limit_mask));"),
    ("recon_blend_limit", "dscd_recon.sv",
     "blend[place] = value + bound;",
     "blend[place] = value - bound;"),
    ("recon_k2d_sum", "dscd_recon.sv",
     "s1_k2d       <= above_d + above_c - above_e - dequant_01;",
     "s1_k2d       <= above_d + above_c - above_e - dequant[0];"),
    ("recon_line_start", "dscd_recon.sv",
     "left_next = grp_first_line ? half :",
     "left_next = 1'b1 ? half :"),
    ("recon_left_pixel", "dscd_recon.sv",
     "left_next = 11'(rec_next[64 + LSB +: BITS]);",
     "left_next = 11'(rec_next[32 + LSB +: BITS]);"),
    ("recon_left_bubble", "dscd_recon.sv",
     "left_next = 11'(rec_px[64 + LSB +: BITS]);",
     "left_next = 11'(rec_next[64 + LSB +: BITS]);"),
    ("line_no_padding", "dscd_line_mem.sv",
     "2'd0:    pad_last = {3{group[31:0]}};",
     "2'd0:    pad_last = group;"),
    ("line_beyond", "dscd_line_mem.sv",
     "right_next = {3{win_right[95:64]}};",
     "right_next = {3{win_right[31:0]}};"),
    ("line_left_edge", "dscd_line_mem.sv",
     "left_next   = {2{head_word[31:0]}};",
     "left_next   = head_word[63:0];"),
    ("line_no_wait", "dscd_line_mem.sv",
     "assign lm_go = win_ok_next |",
     "assign lm_go = 1'b1 |"),
    ("line_read_early", "dscd_line_mem.sv",
     "? (read_word < write_word) :",
     "? 1'b1 :"),
    ("line_write_deferred", "dscd_line_mem.sv",
     "assign write_req  = write_want & (adv | ~read_hold);",
     "assign write_req  = write_want & ~read_hold;"),
    ("line_read_room", "dscd_line_mem.sv",
     "assign read_adv   = read_allow & ((held - 3'(pop_adv)) <= 3'd1);",
     "assign read_adv   = read_allow & ((held - 3'(pop_adv)) <= 3'd2);"),
    ("line_one_group", "dscd_line_mem.sv",
     "right_next = {3{line_start[95:64]}};",
     "right_next = line_start;"),
    ("line_single_group_start", "dscd_line_mem.sv",
     "pend_reload <= grp_line_last;",
     "pend_reload <= 1'b0;"),
    ("line_edge_source", "dscd_line_mem.sv",
     "right_next = pad_last(edge_group, edge_pixel);",
     "right_next = pad_last(taken, edge_pixel);"),
    ("line_edge_small", "dscd_line_mem.sv",
     "edge_held  <= cfg_groups[0] & (cfg_groups >= 11'd5);",
     "edge_held  <= cfg_groups[0];"),
    ("line_edge_write", "dscd_line_mem.sv",
     "(rec_pos[0] | (rec_line_last & ~edge_held))",
     "(rec_pos[0] | rec_line_last)"),
    ("line_edge_words", "dscd_line_mem.sv",
     "? 11'd3 : 11'd1)) >> 1);",
     "? 11'd1 : 11'd1)) >> 1);"),
    ("line_edge_pop", "dscd_line_mem.sv",
     "(grp_pos[0] | (at_edge & ~edge_held))",
     "(grp_pos[0] | at_edge)"),
    ("line_resync", "dscd_line_mem.sv",
     "read_line <= record_line;",
     "read_line <= record_line + 2'd1;"),
    ("csc_past_end", "dscd_csc.sv",
     "{edge_pixel != 2'd2, edge_pixel == 2'd0, 1'b0}",
     "{edge_pixel == 2'd2, edge_pixel == 2'd0, 1'b0}"),
    ("csc_red", "dscd_csc.sv",
     "- cg_half - co_half + co;",
     "- cg_half - co_half - co;"),
    ("out_capacity", "dscd_out.sv",
     "localparam int CAPACITY = STORE + 2;",
     "localparam int CAPACITY = STORE + 3;"),
    ("out_frame_last", "dscd_out.sv",
     "frame_last_out <= pop & head_last;",
     "frame_last_out <= head_last;"),
]


def run(name, rtl_dir, build_dir, runs):
    env = dict(os.environ, RTL_DIR=rtl_dir, BUILD_DIR=build_dir, SKIP_LINT="1")
    result = subprocess.run([os.path.join(ROOT, "tests/unit/back/run.sh")] + runs, cwd=ROOT,
                            env=env, capture_output=True, text=True)
    return result.returncode != 0, result.stdout.strip().splitlines()[-1:]


def prepare(build_dir):
    os.makedirs(build_dir, exist_ok=True)
    for folder in ("cases", "trace"):
        link = os.path.join(build_dir, folder)
        if not os.path.exists(link):
            os.symlink(os.path.join(BUILD, folder), link)


def main():
    wanted = set(sys.argv[1:])
    killed = 0
    survived = 0
    for name, unit, original, faulty in MUTANTS:
        if wanted and name not in wanted:
            continue
        folder = os.path.join(BUILD, "mutants", name)
        rtl_dir = os.path.join(folder, "rtl")
        os.makedirs(rtl_dir, exist_ok=True)
        for source in UNITS:
            shutil.copy(os.path.join(ROOT, "rtl", source), rtl_dir)
        path = os.path.join(rtl_dir, unit)
        text = open(path).read()
        if text.count(original) != 1:
            raise SystemExit(f"{name}: the original text is not found once in {unit}")
        open(path, "w").write(text.replace(original, faulty))
        prepare(folder)
        detected, tail = run(name, rtl_dir, folder, RUNS)
        print(f"{name:22s} {'killed' if detected else 'SURVIVED'}  {' '.join(tail)}", flush=True)
        killed += detected
        survived += not detected

    # Corrupted expectations on the unchanged design
    for name, case, file_name in (("bad_expect_port", "ich_text", "expect0.hex"),
                                  ("bad_expect_recon", "odd_groups", "trace0.txt")):
        if wanted and name not in wanted:
            continue
        folder = os.path.join(BUILD, "mutants", name)
        os.makedirs(os.path.join(folder, "cases", case, "f0"), exist_ok=True)
        os.makedirs(os.path.join(folder, "trace", case, "f0"), exist_ok=True)
        for kind in ("cases", "trace"):
            for item in os.listdir(os.path.join(BUILD, kind, case, "f0")):
                shutil.copy(os.path.join(BUILD, kind, case, "f0", item),
                            os.path.join(folder, kind, case, "f0"))
        kind = "cases" if file_name.startswith("expect") else "trace"
        path = os.path.join(folder, kind, case, "f0", file_name)
        lines = open(path).read().splitlines()
        middle = len(lines) // 2
        if kind == "cases":
            lines[middle] = f"{int(lines[middle], 16) ^ 4:024x}"
        else:
            values = lines[middle].split()
            values[-1] = str(int(values[-1]) ^ 1)
            lines[middle] = " ".join(values)
        open(path, "w").write("\n".join(lines) + "\n")
        detected, tail = run(name, os.path.join(ROOT, "rtl"), folder, [f"{case}_full"])
        print(f"{name:22s} {'killed' if detected else 'SURVIVED'}  {' '.join(tail)}", flush=True)
        killed += detected
        survived += not detected

    print(f"{killed} passed, {survived} failed")
    return 0 if survived == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
