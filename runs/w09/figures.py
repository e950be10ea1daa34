#!/usr/bin/env python3
"""Analysis script of run w09, not part of the flow.

Prints the sign-off figures that the README's table quotes, for each
level of a build folder's sign-off runs, beside those of a second
folder (run w08's, copied aside before run w09).

    python3 runs/w09/figures.py BUILD_SIGNOFF_DIR [OLD_SIGNOFF_DIR]
"""
import json
import os
import sys

LEVELS = ["dscd_slice", "dscd_top", "dscd_slice_b", "dscd_top_b"]
FIGURES = [
    ("verdict", None, "{}"),
    ("setup_slack_func_SS_ns", 1000, "{:+.1f} ps"),
    ("hold_slack_func_FF_ns", 1000, "{:+.1f} ps"),
    ("hold_slack_func_SS_ns", 1000, "{:+.1f} ps"),
    ("setup_slack_shift_SS_ns", 1, "{:+.2f} ns"),
    ("port_skew_ns", 1000, "{:.1f} ps"),
    ("port_skew_SS_core_clk", 1000, "{:.1f} ps"),
    ("port_skew_SS_link_clk", 1000, "{:.1f} ps"),
    ("clock_slew_ps", 1, "{:.1f} ps"),
    ("ir_drop_pct", 1, "{:.3f}%"),
    ("drc_violations", 1, "{:.0f}"),
    ("router_violations", 1, "{:.0f}"),
    ("die_area_um2", 1, "{:.1f}"),
    ("power_mw", 1, "{:.1f} mW"),
    ("bench_pixel_rate_gps", 1, "{:.3f}"),
    ("logic_cells", 1, "{:.0f}"),
    ("mutants_percent", 1, "{:.1f}"),
    ("control_mutants_percent", 1, "{:.1f}"),
]


def read(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        report = json.load(stream)
    values = dict(report["figures"])
    values["verdict"] = report["verdict"]
    # Port skew at SS of each clock, from the clocks check's items
    for item in report["checks"].get("clocks", {}).get("items", []):
        parts = item["name"].split("/")
        if parts[0] == "port_skew" and parts[1] == "func" and parts[2] == "SS":
            values["port_skew_SS_" + parts[3]] = float(item["text"].split()[0])
    return values


def show(values, key, scale, form):
    if values is None or key not in values:
        return "-"
    value = values[key]
    if scale is None:
        return form.format(value)
    return form.format(value * scale)


def main():
    new = sys.argv[1]
    old = sys.argv[2] if len(sys.argv) > 2 else None
    for level in LEVELS:
        now = read(new, level)
        before = read(old, level) if old else None
        print(level)
        for key, scale, form in FIGURES:
            line = "  {:28s} {:>14s}".format(key, show(now, key, scale, form))
            if old:
                line += "  {:>14s}".format(show(before, key, scale, form))
            print(line)


if __name__ == "__main__":
    main()
