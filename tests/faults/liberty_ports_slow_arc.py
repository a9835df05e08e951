#!/usr/bin/env python3
# ============================================================================
# liberty_ports_slow_arc.py : one decoder output 50 ps late at SS
# ============================================================================
# deliberate test bug: a copy of the hand-off package whose slow Liberty
# model has 50 ps added to every delay of one clock-to-output arc, that of
# the decoder output with the longest arc at the constraints' 5 fF load. The
# model's decoder setup slack at SS then drops 50 ps against flat timing.
# Caught by
#   make record-liberty_ports VIEWS=build/faults/liberty_ports_slow_arc
#
# tests/faults/liberty_ports_slow_arc.py, from the project's root, links
# every file of FAULT_IN (build/views) into FAULT_OUT and writes the changed
# model there. FAULT_LEVEL names the level (ruyigi_ilv, or ilv_part with
# FAULT_IN=views/ilv_part).

import os
import re
import sys

ADDED_PS = 50.0
LOAD_FF = 5.0
OUTPUTS = re.compile(r"^dec")

source = os.environ.get("FAULT_IN", "build/views")
target = os.environ.get("FAULT_OUT", "build/faults/liberty_ports_slow_arc")
level = os.environ.get("FAULT_LEVEL", "ruyigi_ilv")
model = f"{level}_slow.lib"

os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    path = os.path.join(source, name)
    link = os.path.join(target, name)
    if os.path.isfile(path) and name != model:
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(path), link)

with open(os.path.join(source, model)) as stream:
    text = stream.read()

# ============================================================================
# Arcs
# ============================================================================
# The clock-to-output group of each decoder pin, with its cell_rise and
# cell_fall tables. The model writes one such group for each output.
pin_pattern = re.compile(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;(.*?)\n    \}\n', re.S)
table_pattern = re.compile(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))', re.S)

def at_load(table):
    index = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', table.group(1)).group(1).split(",")]
    values = [float(value) for value in table.group(2).split(",")]
    column = min(range(len(index)), key=lambda position: abs(index[position] - LOAD_FF))
    return values[column]


arcs = []
for pin in pin_pattern.finditer(text):
    name, body = pin.group(1), pin.group(2)
    if not OUTPUTS.match(name) or "timing_type : rising_edge;" not in body:
        continue
    tables = list(table_pattern.finditer(body))
    if not tables:
        continue
    longest = max(at_load(table) for table in tables)
    arcs.append((longest, name, pin))
if not arcs:
    sys.exit(f"no clock-to-output arc of a decoder pin in {source}/{model}")

longest, name, pin = max(arcs)


def later(table):
    values = ",".join(f"{float(value) + ADDED_PS:.5f}" for value in table.group(2).split(","))
    return table.group(1) + values + table.group(3)


body = table_pattern.sub(later, pin.group(0))
text = text[:pin.start()] + body + text[pin.end():]

with open(os.path.join(target, model), "w") as stream:
    stream.write(text)
print(f"{model}: {ADDED_PS:g} ps added to the clock-to-output arc of {name} ({longest:.1f} ps at {LOAD_FF:g} fF)")
