#!/usr/bin/env python3
# ============================================================================
# pins_lef.py : pin order sheets against the block's abstract
# ============================================================================
#
# scripts/sheets/pins_lef.py LEF SHEET..., from the project's root. Every
# signal pin of the macro ruyigi_ilv must stand in exactly one sheet, with
# the direction, layers and centre that the abstract gives it. Exits 1 on
# any difference.

import csv
import re
import sys

MACRO = "ruyigi_ilv"
TOLERANCE_UM = 0.0005


def fail(text):
    print(f"pins_lef.py: {text}", file=sys.stderr)
    sys.exit(1)


lef, *sheets = sys.argv[1:]

# ============================================================================
# Abstract
# ============================================================================
with open(lef) as stream:
    text = stream.read()
body = re.search(rf"^MACRO\s+{MACRO}\s*$(.*?)^END\s+{MACRO}\s*$", text, re.S | re.M)
if not body:
    fail(f"{lef} has no macro {MACRO}")

pins = {}
for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.S | re.M):
    use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
    if use and use[1] in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
    layers = set()
    box = None
    for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
        layer = None
        for line in port.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                layers.add(layer)
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                box = (x0, y0, x1, y1) if box is None else \
                    (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if box is None:
        fail(f"{lef}: pin {name} has no shape")
    pins[name] = {"direction": direction[1].lower() if direction else "none", "layers": layers,
                  "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2}

# ============================================================================
# Sheets
# ============================================================================
found = {}
misses = []
for sheet in sheets:
    with open(sheet) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            name = row.get("pin") or row.get("port")
            where = f"{sheet}: {name}"
            if name in found:
                misses.append(f"{where} stands in {found[name]} too")
                continue
            found[name] = sheet
            if name not in pins:
                misses.append(f"{where} is no pin of the abstract")
                continue
            pin = pins[name]
            if row["direction"] != pin["direction"]:
                misses.append(f"{where} is {row['direction']}, the abstract says {pin['direction']}")
            if set(row["layer"].split("/")) != pin["layers"]:
                misses.append(f"{where} is on {row['layer']}, the abstract on {'/'.join(sorted(pin['layers']))}")
            if abs(float(row["x_um"]) - pin["x"]) > TOLERANCE_UM or abs(float(row["y_um"]) - pin["y"]) > TOLERANCE_UM:
                misses.append(f"{where} is at ({row['x_um']}, {row['y_um']}), the abstract at "
                              f"({pin['x']:.4f}, {pin['y']:.4f})")

for name in sorted(set(pins) - set(found)):
    misses.append(f"pin {name} of the abstract stands in no sheet")

for text in misses[:10]:
    print(f"pins_lef.py: {text}", file=sys.stderr)
if misses:
    fail(f"{len(misses)} differences between the sheets and {lef}")
print(f"pins_lef.py: {len(found)} pins of {len(sheets)} sheets agree with {lef}")
