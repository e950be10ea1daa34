# ----------------------------------------------------------------------
# xprop.py
# Four-state reset run of the top level in Icarus
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

LINE_RE = re.compile(r"XPROP (RELEASE|UNKNOWN|KNOWN|QUALIFIED|IDLE WRONG|CHECKED|PASS|FAIL|ERROR)\b.*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("--mode", default="func", choices=("func", "test"))
    parser.add_argument("--fault", default="none", choices=("none", "no_reset", "x_pulse"))
    parser.add_argument("--check-scan", action="store_true")
    parser.add_argument("--reset-cycles", type=int, default=8, help="link_clk cycles with the pins low")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    name = f"{os.path.basename(os.path.normpath(args.out))}_{args.mode}_{args.fault}_{args.reset_cycles}"
    errors = []

    missing = [path for path in [args.bench] + args.source if not os.path.isfile(path)]
    if missing:
        print(f"error: missing input {missing}")
        print(f"XPROP RUN FAIL ({name})")
        return 1

    # Build once for every run of the same sources
    image = os.path.join(args.out, "xprop.vvp")
    started = time.time()
    sources = [args.bench] + args.source
    stamp = os.path.join(args.out, "sources.txt")
    identity = "\n".join(f"{path} {os.path.getsize(path)} {os.path.getmtime(path)}" for path in sources)
    previous = open(stamp).read() if os.path.exists(stamp) else None
    if previous != identity or not os.path.exists(image):
        if os.path.exists(image):
            os.remove(image)
        with open(os.path.join(args.out, "compile.log"), "w") as log:
            status = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "dscd_xprop_tb"] + sources,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(open(os.path.join(args.out, "compile.log")).read()[-3000:])
            print(f"error: iverilog failed with status {status}")
            print(f"XPROP RUN FAIL ({name})")
            return 1
        with open(stamp, "w") as stream:
            stream.write(identity)
    built = time.time()

    plusargs = [f"+mode={args.mode}", f"+fault={args.fault}", f"+reset_cycles={args.reset_cycles}"]
    plusargs += ["+check_scan"] if args.check_scan else []
    log_file = os.path.join(args.out, f"{name}.log")
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    finished = time.time()
    if status != 0:
        errors.append(f"vvp ended with status {status}")

    # Every bench line is read; anything else that the run printed is kept
    # in the log but not judged, except the simulator's own errors.
    lines = [line.rstrip() for line in open(log_file)]
    verdicts = []
    unknown = []
    for line in lines:
        if line.startswith("XPROP"):
            match = LINE_RE.fullmatch(line)
            if not match:
                errors.append(f"unreadable bench line: {line}")
                continue
            kind = match.group(1)
            if kind in ("PASS", "FAIL"):
                verdicts.append(kind)
            elif kind in ("UNKNOWN", "IDLE WRONG", "ERROR"):
                unknown.append(line)
            print(line)
        elif re.search(r"\b(ERROR|error|Error)\b", line):
            errors.append(f"simulator: {line}")
    if verdicts != ["PASS"] and verdicts != ["FAIL"]:
        errors.append(f"bench verdicts {verdicts}, not exactly one")
    if "FAIL" in verdicts or unknown:
        errors.append(f"{len(unknown)} unknown outputs or wrong idle values")

    print(f"built in {built - started:.0f} s, ran in {finished - built:.0f} s")
    for error in errors:
        print(f"error: {error}")
    print(f"XPROP RUN {'FAIL' if errors else 'PASS'} ({name})")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
