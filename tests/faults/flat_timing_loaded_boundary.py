#!/usr/bin/env python3
# ============================================================================
# flat_timing_loaded_boundary.py : spine nets into u_part3 overloaded
# ============================================================================
# deliberate test bug: a copy of the top's sign-off data in which every net
# that reaches an sp_* pin of u_part3 carries 100 times its extracted
# capacitance, at both corners, so the spine's paths into the north-east
# partition miss setup. Caught by
#   make check-flat_timing TOP_OUT=build/faults/flat_timing_loaded_boundary/ruyigi_ilv
#
# tests/faults/flat_timing_loaded_boundary.py, from the project's root, copies
# FAULT_IN (build/signoff/ruyigi_ilv) into FAULT_OUT.

import os
import re
import sys

FACTOR = 100.0
INSTANCE = "u_part3"
PINS = re.compile(r"^sp_")
CORNERS = ("SS", "FF")
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC", "*END")

source = os.environ.get("FAULT_IN", "build/signoff/ruyigi_ilv")
target = os.environ.get("FAULT_OUT", "build/faults/flat_timing_loaded_boundary/ruyigi_ilv")


def scaled(value):
    return f"{float(value) * FACTOR:.6g}"


# ============================================================================
# Parasitics
# ============================================================================
# A net that reaches the pins gets the total of its *D_NET line and the last
# field of every *CAP line scaled, ground and coupling alike. Instance names
# may come through the header's *NAME_MAP.

def rewrite(spef_in, spef_out):
    names = {}
    delimiter = ":"
    in_map = False
    block = []
    nets = 0

    def reaches(lines):
        part = None
        for line in lines:
            fields = line.split()
            if fields and fields[0] in SECTIONS:
                part = fields[0]
            elif part == "*CONN" and fields[:1] == ["*I"]:
                instance, _, pin = fields[1].rpartition(delimiter)
                if names.get(instance, instance).replace("\\", "") == INSTANCE and PINS.match(pin.replace("\\", "")):
                    return True
        return False

    def load(lines):
        part = None
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                lines[index] = f"*D_NET {fields[1]} {scaled(fields[2])}\n"
            elif fields and fields[0] in SECTIONS:
                part = fields[0]
            elif part == "*CAP" and len(fields) in (3, 4):
                lines[index] = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"

    with open(spef_in) as stream, open(spef_out, "w") as output:
        for line in stream:
            fields = line.split()
            head = fields[0] if fields else ""

            # Inside a net
            if block or head == "*D_NET":
                block.append(line)
                if head == "*END":
                    if reaches(block):
                        load(block)
                        nets += 1
                    output.writelines(block)
                    block.clear()
                continue

            # Header
            if head == "*DELIMITER" and len(fields) > 1:
                delimiter = fields[1]
            if head == "*NAME_MAP":
                in_map = True
            elif in_map and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                names[head] = fields[1]
            elif head:
                in_map = False
            output.write(line)
    if block:
        sys.exit(f"{spef_in} ends inside a net")
    return nets


# ============================================================================
# Copy
# ============================================================================
os.makedirs(os.path.join(target, "layout"), exist_ok=True)
os.makedirs(os.path.join(target, "parasitics"), exist_ok=True)

netlist = os.path.join(target, "layout", "final.v")
if os.path.lexists(netlist):
    os.remove(netlist)
os.symlink(os.path.abspath(os.path.join(source, "layout", "final.v")), netlist)

for corner in CORNERS:
    count = rewrite(os.path.join(source, "parasitics", f"{corner}.spef"),
                    os.path.join(target, "parasitics", f"{corner}.spef"))
    if not count:
        sys.exit(f"no net of {source}/parasitics/{corner}.spef reaches {INSTANCE}/sp_*")
    print(f"{corner}: {count} nets into {INSTANCE}/sp_* carry {FACTOR:g} times their capacitance")
