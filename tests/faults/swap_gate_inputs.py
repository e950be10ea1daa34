# ----------------------------------------------------------------------
# swap_gate_inputs.py
# Plant a pin swap in a netlist copy
# ----------------------------------------------------------------------
# Usage: python3 tests/faults/swap_gate_inputs.py NETLIST
# Swaps the nets on A1 and B of the first AO21 in the netlist, in
# place. A1 and B are not like pins (Y = A1 & A2 | B), so the logic
# changes while every cell and net stays.

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

gate = re.search(r"\n\s*(AO21x\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
if not gate:
    sys.exit(f"no AO21 in {path}")
pins = gate.group(3)
a1 = re.search(r"\.A1\(([^()]*)\)", pins)
b = re.search(r"\.B\(([^()]*)\)", pins)
if not a1 or not b or a1.group(1).strip() == b.group(1).strip():
    sys.exit(f"{gate.group(2)} has no distinct A1 and B nets")

first, second = sorted((a1, b), key=lambda pin: pin.start(1))
swapped = (pins[:first.start(1)] + second.group(1) + pins[first.end(1):second.start(1)]
           + first.group(1) + pins[second.end(1):])
text = text[:gate.start(3)] + swapped + text[gate.end(3):]
with open(path, "w") as stream:
    stream.write(text)
print(f"swapped A1 ({a1.group(1).strip()}) and B ({b.group(1).strip()}) of {gate.group(1)} {gate.group(2)}")
