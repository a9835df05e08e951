#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a static IR-drop run
# ============================================================================
#
# scripts/pictures/ir_map.py VOLTAGES.csv NOMINAL_V OUT.png [PIXEL_UM]
#
# Reads the per-terminal voltages of one supply net that the sign-off's drop
# run writes (Instance,Terminal,Layer,X location,Y location,Voltage), bins
# them into square pixels of PIXEL_UM (default 1 um), and draws the worst
# drop of each pixel from blue (no drop) through green and yellow to red
# (the worst drop of the run). Pixels without a terminal stay dark grey. A
# bar along the bottom shows the scale from blue to red. The worst drop,
# in mV and in percent of NOMINAL_V, is printed; it names the scale's top.
# For a ground net the rise above 0 V is drawn (NOMINAL_V is then the
# supply's voltage, for the percentage).
#
# Pure Python: the PNG is written with zlib, without a plotting package.

import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(2)


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (20, 40, 200)), (0.25, (0, 180, 220)), (0.5, (40, 200, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: ir_map.py VOLTAGES.csv NOMINAL_V OUT.png [PIXEL_UM]")
    path, nominal, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    pixel = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path} line {line} does not parse: {row}")
    if not points:
        fail(f"{path} has no terminals")
    # A supply net sits near the nominal voltage, a ground net near zero.
    supply = sum(v for _, _, v in points) / len(points) > nominal / 2
    drops = [((nominal - v) if supply else v) for _, _, v in points]
    worst = max(drops)
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    width = int((max(p[0] for p in points) - x0) / pixel) + 1
    height = int((max(p[1] for p in points) - y0) / pixel) + 1
    grid = [[None] * width for _ in range(height)]
    for (x, y, _), drop in zip(points, drops):
        col = int((x - x0) / pixel)
        row = height - 1 - int((y - y0) / pixel)
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    bar = max(4, height // 40)
    rows = []
    for row in grid:
        line = []
        for drop in row:
            line.extend((60, 60, 60) if drop is None else colour(drop / worst if worst > 0 else 0.0))
        rows.append(line)
    rows.append([255] * (3 * width))
    for _ in range(bar):
        line = []
        for col in range(width):
            line.extend(colour(col / max(width - 1, 1)))
        rows.append(line)
    write_png(out, width, len(rows), rows)
    print(f"{path}: {len(points)} terminals, {width} x {height} pixels of {pixel} um, "
          f"worst drop {worst * 1000:.2f} mV = {100 * worst / nominal:.3f}% of {nominal} V (scale top)")


if __name__ == "__main__":
    main()
