#!/usr/bin/env python3
"""IR drop map of one supply net from sign-off's voltage table, as a small PNG.

usage: ir_map.py VOLTAGE_CSV SUPPLY_V PNG WIDTH_PIXELS [ground] [FULL_SCALE_MV]

Each pixel shows the worst drop of the cell supply pins inside it, from black (none)
through red to yellow at the worst drop of the net, or at FULL_SCALE_MV when given, so
that maps of one net before and after a change share a scale. The scale goes on stdout.
"""

import csv
import struct
import sys
import zlib


# The layout pictures moved to KLayout and took their PNG writer with them, so the map
# writes its own: 8-bit RGB rows, each led by filter byte 0
def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, supply, png_path, width = sys.argv[1], float(sys.argv[2]), sys.argv[3], int(sys.argv[4])
    options = sys.argv[5:]
    ground = "ground" in options
    scales = [float(option) / 1000 for option in options if option != "ground"]
    points = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"no supply pin in {table}")

    x_max = max(x for x, _, _ in points)
    y_max = max(y for _, y, _ in points)
    scale = (width - 1) / x_max
    height = max(1, round(y_max * scale) + 1)
    worst = max(drop for _, _, drop in points)
    full_scale = scales[0] if scales else worst
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        px, py = round(x * scale), round(y * scale)
        if grid[py][px] is None or drop > grid[py][px]:
            grid[py][px] = drop

    # Black to red to yellow
    rows = []
    for py in range(height - 1, -1, -1):
        row = []
        for value in grid[py]:
            if value is None:
                row.extend((0, 0, 0))
                continue
            level = min(1.0, max(0.0, value) / full_scale) if full_scale > 0 else 0.0
            red = min(255, int(510 * level))
            green = max(0, min(255, int(510 * (level - 0.5))))
            row.extend((red, green, 0))
        rows.append(row)
    write_png(png_path, width, height, rows)
    print(f"{table}: {len(points)} pins, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.3f}% of {supply} V), full scale {full_scale * 1000:.2f} mV, map {png_path}")


if __name__ == "__main__":
    main()
