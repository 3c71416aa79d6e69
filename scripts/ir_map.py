#!/usr/bin/env python3
# ============================================================================
# ir_map.py: IR drop map of one rail
# ============================================================================

"""Draw the static drop of one rail as a PNG and check its worst drop.

Reads a voltage file of the power-grid analysis (columns Instance, Terminal,
Layer, X location, Y location, Voltage; one row per cell supply pin), bins
the drop into squares of --bin um, and colours each square by its worst drop,
from dark blue (none) to red (the limit or more). Exits 1 when the file is
missing, empty or unreadable, or when the worst drop exceeds --limit.
"""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--voltage", required=True, help="voltage CSV of one rail")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.70, help="supply in volts")
parser.add_argument("--limit", type=float, required=True, help="worst drop allowed, percent of supply")
parser.add_argument("--bin", type=float, default=2.0, help="square size in um")
parser.add_argument("--png", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Drop at every pin
# ---------------------------------------------------------------------------

points = []
try:
    with open(args.voltage, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.net == "VDD" else volts
            points.append((x, y, drop))
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"ir_map: FAIL cannot read {args.voltage}: {error}")
if not points:
    sys.exit(f"ir_map: FAIL no pins in {args.voltage}")

worst = max(points, key=lambda point: point[2])
worst_pct = 100.0 * worst[2] / args.supply

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

width_um = max(point[0] for point in points)
height_um = max(point[1] for point in points)
columns = int(width_um / args.bin) + 1
rows = int(height_um / args.bin) + 1
grid = [[None] * columns for _ in range(rows)]
for x, y, drop in points:
    column = int(x / args.bin)
    row = rows - 1 - int(y / args.bin)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop

full_scale = args.limit / 100.0 * args.supply


def colour(drop):
    # no pin: black; otherwise blue through green and yellow to red
    if drop is None:
        return (0, 0, 0)
    share = max(0.0, min(1.0, drop / full_scale))
    stops = [(0.0, (20, 30, 140)), (0.33, (20, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


scale = 4
raw = bytearray()
for row in grid:
    line = bytearray()
    for drop in row:
        line.extend(bytes(colour(drop)) * scale)
    for _ in range(scale):
        raw.append(0)
        raw.extend(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                 + chunk(b"IEND", b""))

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

print(f"ir_map: {args.net} {len(points)} pins, worst drop {worst[2] * 1e3:.2f} mV = {worst_pct:.3f}% "
      f"at ({worst[0]:.1f}, {worst[1]:.1f}) um, limit {args.limit:.2f}%; map {args.png} "
      f"({columns} x {rows} squares of {args.bin} um, red at the limit)")
if worst_pct > args.limit:
    print(f"ir_map: FAIL {args.net} drop {worst_pct:.3f}% over {args.limit:.2f}%")
    sys.exit(1)
print(f"ir_map: PASS {args.net}")
