#!/usr/bin/env python3
# ============================================================================
# package.py : hand-off package as chip integration reads it
# ============================================================================
#
# scripts/checks/package.py, from the project's root, with CHECK_VIEWS (the
# package, build/views by default) and CHECK_PART_OUT and CHECK_TOP_OUT (each
# level's sign-off folder). Needs KLayout's python module. Prints one line
# "CHECK package PASS|FAIL ..." and exits 1 on a fail.

import csv
import hashlib
import json
import os
import re
import sys
import tomllib

import klayout.db

NAME = "package"
PART = "ilv_part"
TOP = "ruyigi_ilv"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PLACEMENTS = 4

views = os.environ.get("CHECK_VIEWS", "build/views")
outs = {PART: os.environ.get("CHECK_PART_OUT", "build/signoff/ilv_part"),
        TOP: os.environ.get("CHECK_TOP_OUT", "build/signoff/ruyigi_ilv")}
misses = []
figures = []


def miss(text):
    misses.append(text)
    print(f"miss: {text}")


def verdict():
    text = " ".join(figures)
    if misses:
        shown = misses[:3] + ([f"{len(misses) - 3} more"] if len(misses) > 3 else [])
        print(f"CHECK {NAME} FAIL {text}: {'; '.join(shown)}")
        sys.exit(1)
    print(f"CHECK {NAME} PASS {text}")
    sys.exit(0)


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def view(name):
    return os.path.join(views, name)


# ============================================================================
# Files
# ============================================================================
expected = []
for level in (PART, TOP):
    expected += [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS]
    expected += [f"{level}_{corner}.spef" for corner in CORNERS]
    expected += [f"{level}.{mode}.sdc" for mode in MODES]

present = [name for name in expected if os.path.isfile(view(name)) and os.path.getsize(view(name)) > 0]
for name in sorted(set(expected) - set(present)):
    miss(f"{view(name)} is missing or empty")
figures.append(f"files={len(present)}/{len(expected)}")
if not present:
    verdict()

hashes = {name: sha256(view(name)) for name in present}

# The list must name every file with its content
listed = {}
if os.path.isfile(view("manifest.csv")):
    with open(view("manifest.csv")) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            listed[row["file"]] = row
else:
    miss(f"{view('manifest.csv')} is missing")
for name in sorted(set(listed) ^ set(expected)):
    miss(f"manifest.csv {'lists' if name in listed else 'does not list'} {name}")
for name in present:
    if name in listed and listed[name]["sha256"] != hashes[name]:
        miss(f"manifest.csv gives another content for {name}")


# ============================================================================
# Pins and ports
# ============================================================================
def netlist_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(?:\d+)\]\s+)?([^;]+);",
                                         match[2], re.M):
        for name in (name.strip() for name in names.split(",")):
            bits = [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
            ports.update({bit: kind for bit in bits})
    return ports


def lef_pins(path, macro):
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        return None, set(), None
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body[1], re.M)
    pins = {}
    supplies = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        pins[name] = direction[1].lower() if direction else "none"
    return pins, supplies, (tuple(float(value) for value in size.groups()) if size else None)


def liberty_pins(path, cell, supplies):
    with open(path) as stream:
        text = stream.read()
    if not re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M):
        return None
    pins = dict(re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    return {name: kind for name, kind in pins.items() if name not in supplies}


def compare(what, found, ports):
    if found is None:
        miss(what)
        return
    extra = sorted(set(found) - set(ports))
    lost = sorted(set(ports) - set(found))
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    for names, text in ((extra, "has no port"), (lost, "lacks the ports"), (turned, "turns the direction of")):
        if names:
            miss(f"{what} {text} {', '.join(names[:4])}{' and more' if len(names) > 4 else ''} "
                 f"({len(names)})")


sizes = {}
for level in (PART, TOP):
    if f"{level}.v" not in present or f"{level}.lef" not in present:
        continue
    ports = netlist_ports(view(f"{level}.v"), level)
    if not ports:
        miss(f"{level}.v has no module {level} with ports")
        continue
    pins, supplies, sizes[level] = lef_pins(view(f"{level}.lef"), level)
    compare(f"{level}.lef" if pins is not None else f"{level}.lef has no macro {level}", pins, ports)
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if name in present:
            found = liberty_pins(view(name), level, supplies)
            compare(name if found is not None else f"{name} has no cell {level}", found, ports)
    figures.append(f"{level}_ports={len(ports)}")


# ============================================================================
# Layout
# ============================================================================
def read_layout(name):
    layout = klayout.db.Layout()
    layout.read(view(name))
    return layout


if f"{TOP}.gds" in present and f"{PART}.gds" in present:
    block = read_layout(f"{TOP}.gds")
    alone = read_layout(f"{PART}.gds")
    tops = [cell.name for cell in block.top_cells()]
    if tops != [TOP]:
        miss(f"{TOP}.gds has the top cells {tops}, not {TOP} alone")
    if [cell.name for cell in alone.top_cells()] != [PART]:
        miss(f"{PART}.gds has the top cells {[cell.name for cell in alone.top_cells()]}, not {PART} alone")

    part = block.cell(PART)
    if part is None:
        miss(f"{TOP}.gds holds no cell {PART}")
    else:
        references = []
        for instance in part.each_parent_inst():
            parent = block.cell(instance.parent_cell_index())
            references += [(parent.name, str(instance.inst().trans).split()[0])] * instance.inst().size()
        mirrored = [parent for parent, orientation in references if orientation == "m90"]
        upright = [parent for parent, orientation in references if orientation == "r0"]
        figures.append(f"references={len(references)}")
        if len(references) != PLACEMENTS or any(parent != TOP for parent, _ in references):
            miss(f"{TOP}.gds places {PART} {len(references)} times in {sorted({parent for parent, _ in references})}, "
                 f"not {PLACEMENTS} times in {TOP}")
        if len(mirrored) != PLACEMENTS // 2 or len(upright) != PLACEMENTS // 2:
            miss(f"{TOP}.gds has {len(mirrored)} mirrored and {len(upright)} upright {PART} placements, "
                 f"not {PLACEMENTS // 2} of each")

        # The partition's own layout, not an abstract, at the LEF's size
        original = alone.cell(PART)
        box = part.bbox()
        if original is None or box != original.bbox() or part.child_cells() != original.child_cells():
            miss(f"the {PART} cell of {TOP}.gds differs from {PART}.gds in outline or child cells")
        if PART in sizes and sizes[PART]:
            width, height = (round(value / block.dbu) for value in sizes[PART])
            if (box.width(), box.height()) != (width, height):
                miss(f"the {PART} cell of {TOP}.gds is {box.width() * block.dbu} x {box.height() * block.dbu} um, "
                     f"its LEF {sizes[PART][0]} x {sizes[PART][1]} um")
        if part.child_cells() == 0:
            miss(f"the {PART} cell of {TOP}.gds is empty")


# ============================================================================
# Parasitics and constraints
# ============================================================================
for level in (PART, TOP):
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if name in present:
            with open(view(name)) as stream:
                head = "".join(stream.readline() for _ in range(10))
            if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
                miss(f"{name} is not the parasitics of {level}")

    netlist = ""
    if f"{level}.v" in present:
        with open(view(f"{level}.v")) as stream:
            netlist = stream.read()
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        if name not in present:
            continue
        with open(view(name)) as stream:
            text = stream.read()
        if not re.search(r"^create_clock\s", text, re.M):
            miss(f"{name} creates no clock")
        if re.search(r"^\s*source\s|at_mean_arrival", text, re.M):
            miss(f"{name} still needs the sign-off helper")
        for pin in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text):
            instance = pin.rsplit("/", 1)[0]
            if instance not in netlist:
                miss(f"{name} refers to {pin}, which {level}.v lacks")


# ============================================================================
# Files that sign-off read
# ============================================================================
# The GDS of each level and the partition's views must be the files that
# the last sign-off run read, and the constraints must come from the mode
# files that it read, whose digest make views writes into their heads.
reports = {}
for level in (PART, TOP):
    path = os.path.join(outs[level], "report.json")
    if not os.path.isfile(path):
        miss(f"no sign-off report {path}")
        continue
    with open(path) as stream:
        reports[level] = json.load(stream)
    figures.append(f"{level}_signoff={reports[level].get('verdict')}")

for level, report in reports.items():
    inputs = report.get("inputs", {})
    with open(f"signoff/{level}.toml", "rb") as stream:
        gds = tomllib.load(stream)["files"]["gds"]
    if f"{level}.gds" in present and inputs.get(gds) != hashes[f"{level}.gds"]:
        miss(f"{level}.gds is not the {gds} that the sign-off run of {level} read")
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        if name not in present:
            continue
        with open(view(name)) as stream:
            source = re.search(r"^# Generated by make views \S+ from (\S+)\n# \(SHA-256 ([0-9a-f]{64})\)",
                               stream.read(), re.M)
        if not source:
            miss(f"{name} names no source file")
        elif inputs.get(source[1]) != source[2]:
            miss(f"{name} comes from a {source[1]} that the sign-off run of {level} did not read")

if TOP in reports:
    inputs = reports[TOP].get("inputs", {})
    for name in [f"{PART}.lef"] + [f"{PART}_{corner}.lib" for corner in CORNERS]:
        if name in present and hashes[name] not in inputs.values():
            miss(f"{name} is not a partition view that the sign-off run of {TOP} read")

verdict()
