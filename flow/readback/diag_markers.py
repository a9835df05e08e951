#!/usr/bin/env python3
"""Markers of one router report that another does not have.

Usage: diag_markers.py RELEASED_REPORT ECO_REPORT

Reads two reports of OpenROAD's detailed-route check (diag_trunk.tcl) and
counts, by violation type, the markers of ECO_REPORT whose type, nets and
box are not in RELEASED_REPORT, and the nets they name. A diagnosis of the
ECO's router, not a check of the design. A report that holds no marker, or
a marker without its nets or box, stops the script.
"""
import collections
import sys


def load(path):
    markers = []
    kind = nets = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            nets = None
        elif line.startswith("srcs:"):
            nets = tuple(sorted(line.split()[1:]))
        elif line.startswith("bbox"):
            if kind is None or nets is None:
                sys.exit(f"diag_markers.py: {path}: a box without its type or nets")
            markers.append((kind, nets, line))
            kind = nets = None
    if not markers:
        sys.exit(f"diag_markers.py: {path} holds no marker")
    return markers


released = load(sys.argv[1])
eco = load(sys.argv[2])
known = set(released)
new = [m for m in eco if m not in known]
print(f"markers: released {len(released)}, ECO {len(eco)}, ECO's not in the released report {len(new)}")
for kind, count in collections.Counter(m[0] for m in new).most_common():
    print(f"  {kind}: {count}")
nets = collections.Counter(n[4:] for m in new for n in m[1] if n.startswith("net:"))
print(f"nets named in those markers: {len(nets)}")
for name, count in nets.most_common(10):
    print(f"  {name}: {count}")
