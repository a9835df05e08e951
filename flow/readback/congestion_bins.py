#!/usr/bin/env python3
"""Count a global route's congestion markers by 10 um square.

Usage: congestion_bins.py REPORT [X0 Y0 X1 Y1]

REPORT is the marker file of global_route -congestion_report_file. Prints
the markers by kind and layer, the ten worst squares, and the count inside
the box given (um), which make compares between placements. Exits 1 on a
file that holds no marker it can read while not empty.
"""
import collections
import re
import sys

text = open(sys.argv[1]).read()
box = [float(v) for v in sys.argv[2:6]] if len(sys.argv) >= 6 else None
pattern = re.compile(r"violation type: (.*?)\n.*?bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                     r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", re.S)
squares = collections.Counter()
kinds = collections.Counter()
inside = 0
count = 0
for match in pattern.finditer(text):
    kind, x0, y0, x1, y1, layer = match.groups()
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    squares[(int(x // 10) * 10, int(y // 10) * 10)] += 1
    kinds[(kind, layer)] += 1
    count += 1
    if box and box[0] <= x < box[2] and box[1] <= y < box[3]:
        inside += 1
if count == 0 and "violation type" in text:
    sys.exit("congestion_bins: markers present but none parsed")
print(f"markers {count}")
for (kind, layer), n in sorted(kinds.items()):
    print(f"  {kind} {layer}: {n}")
for (x, y), n in squares.most_common(10):
    print(f"  square x {x}-{x + 10} y {y}-{y + 10} um: {n}")
if box:
    print(f"inside {box}: {inside}")
