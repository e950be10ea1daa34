# ----------------------------------------------------------------------
# scan_faults.py
# Broken copies of a netlist for the scan flush
# ----------------------------------------------------------------------

import argparse
import re
import sys

# One statement per scan flop: type, name and the pin list
FLOP_RE = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
PIN_RE = r"\.{pin}\(([^()]*)\)"


# Escaped names keep their closing space, which ends them
def pin_net(body, pin):
    match = re.search(PIN_RE.format(pin=pin), body)
    if not match:
        raise SystemExit(f"no pin {pin} in {body[:80]!r}")
    return match.group(1)


def set_pin(text, flop, pin, value):
    start, end = flop.span(3)
    body = re.sub(PIN_RE.format(pin=pin), lambda match: f".{pin}({value})", flop.group(3), count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("fault", choices=("si_open", "se_low", "skip_flop", "swap_out"))
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(FLOP_RE.finditer(text))
    if len(flops) < 3:
        raise SystemExit(f"{args.netlist} holds {len(flops)} scan flops")
    middle = flops[len(flops) // 2]

    if args.fault == "si_open":
        # The flop's scan input left unconnected
        text = set_pin(text, middle, "SI", "")
        where = middle.group(2).strip()

    elif args.fault == "se_low":
        # The flop captures its functional input during shift
        text = set_pin(text, middle, "SE", "1'b0")
        where = middle.group(2).strip()

    elif args.fault == "skip_flop":
        # A flop whose output feeds the next flop's SI directly is
        # bypassed, which leaves it off every chain
        by_scan_in = {pin_net(flop.group(3), "SI").strip(): flop for flop in flops}
        for flop in flops[len(flops) // 2:]:
            follower = by_scan_in.get(pin_net(flop.group(3), "QN").strip())
            if follower is not None:
                text = set_pin(text, follower, "SI", pin_net(flop.group(3), "SI"))
                where = flop.group(2).strip()
                break
        else:
            raise SystemExit("no flop drives another's SI directly")

    else:
        # The drivers of scan_out[0] and scan_out[1] exchanged
        first = re.findall(r"\(scan_out\[0\]\)", text)
        second = re.findall(r"\(scan_out\[1\]\)", text)
        if len(first) != 1 or len(second) != 1:
            raise SystemExit("scan_out[0] and scan_out[1] are not each on one pin")
        text = text.replace("(scan_out[0])", "(SWAP_PLACEHOLDER)")
        text = text.replace("(scan_out[1])", "(scan_out[0])")
        text = text.replace("(SWAP_PLACEHOLDER)", "(scan_out[1])")
        where = "scan_out[0] and scan_out[1]"

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.fault}: {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
