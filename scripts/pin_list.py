# ----------------------------------------------------------------------
# pin_list.py
# Signal pin list of a database, for check_pins.py
# ----------------------------------------------------------------------
# Run as: openroad -python -no_init -exit scripts/pin_list.py DB.odb LIST.txt

import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    sys.exit(f"FAIL pins: no database {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"FAIL pins: {source} holds no block")
unit = db.getTech().getDbUnitsPerMicron()


def um(value):
    return f"{value / unit:.3f}"


die = block.getDieArea()
lines = [f"# written by scripts/pin_list.py from {source}",
         f"block {block.getName()}",
         f"die {um(die.xMin())} {um(die.yMin())} {um(die.xMax())} {um(die.yMax())}"]
for port in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    if not boxes:
        lines.append(f"pin {port.getName()} {port.getIoType()} none")
    for box in boxes:
        lines.append(f"pin {port.getName()} {port.getIoType()} {box.getTechLayer().getName()} "
                     f"{um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target + ".partial", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(target + ".partial", target)
print(f"wrote {target}: {len(lines) - 3} pin shapes of {block.getName()}")
