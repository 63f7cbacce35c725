#!/usr/bin/env python3
"""Static IR drop map: the worst drop in each 1 um square, drawn as a PNG.

usage: python3 scripts/ir_map.py NET.voltage.csv MAP.png RAIL_V SUPPLY_V [LAYER]
(RAIL_V is 0.7 for VDD and 0 for VSS at the typical corner)
It fails on a file without positions or voltages, for example:
    python3 scripts/ir_map.py /dev/null /tmp/x.png 0.7 0.7
"""
import csv
import struct
import sys
import zlib


def column(header, *names):
    for name in names:
        for index, title in enumerate(header):
            if title.strip().lower() == name:
                return index
    sys.exit(f"ir_map: FAIL, no column {' or '.join(names)} in {header}")


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue at no drop, through green and yellow, to red at the worst drop
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


source, picture = sys.argv[1], sys.argv[2]
rail, supply = float(sys.argv[3]), float(sys.argv[4])
layer = sys.argv[5] if len(sys.argv) > 5 else None
rows = list(csv.reader(open(source)))
if len(rows) < 2:
    sys.exit(f"ir_map: FAIL, {source} has no data")
header = rows[0]
x_col = column(header, "x location", "x")
y_col = column(header, "y location", "y")
v_col = column(header, "voltage")
layer_col = None
if layer:
    layer_col = column(header, "layer")

drop = {}
for row in rows[1:]:
    if layer_col is not None and row[layer_col] != layer:
        continue
    x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
    value = abs(volts - rail)
    key = (int(x), int(y))
    drop[key] = max(drop.get(key, 0.0), value)
if not drop:
    sys.exit(f"ir_map: FAIL, no node of layer {layer} in {source}")

width = max(x for x, _ in drop) + 1
height = max(y for _, y in drop) + 1
worst = max(drop.values()) or 1.0
image = [[255] * (3 * width) for _ in range(height)]
for (x, y), value in drop.items():
    image[height - 1 - y][3 * x:3 * x + 3] = colour(value / worst)
png(picture, width, height, image)
print(f"ir_map: {len(drop)} squares, worst drop {1000 * worst:.2f} mV "
      f"({100 * worst / supply:.2f}% of {supply} V) -> {picture}")
