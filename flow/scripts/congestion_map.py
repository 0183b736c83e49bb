# Overflow map from a global-route congestion report
#
# Run: python3 flow/scripts/congestion_map.py REPORT WIDTH HEIGHT [PNG]
# WIDTH and HEIGHT are the die's size in um. The router writes at most
# 20,000 markers, so the map shows where overflow lies, not its full sum.
# The map sums the overflow of the markers in 10 um bins, prints it as text with the north edge
# on top, and writes it as a PNG (dark: no overflow, green to red: rising). A table then gives,
# for each 10 um column, the horizontal and vertical overflow and the mean horizontal capacity of
# the markers in it, which shows a macro column that blocks west-east wires.

import re
import struct
import sys
import zlib

BIN = 10.0
SHADES = " .:-=+*#%@"


def read_bins(path, width, height):
    columns = int(width // BIN) + 1
    rows = int(height // BIN) + 1
    bins = [[0] * columns for _ in range(rows)]
    by_column = [{"Horizontal": 0, "Vertical": 0, "capacity": 0, "markers": 0} for _ in range(columns)]
    direction = None
    overflow = None
    capacity = None
    markers = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"violation type: (Horizontal|Vertical)", line)
            if found:
                direction = found.group(1)
                continue
            found = re.search(r"capacity:(\d+) usage:\d+ overflow:(\d+)", line)
            if found:
                capacity = int(found.group(1))
                overflow = int(found.group(2))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                x = float(found.group(1))
                y = float(found.group(2))
                bins[int(y // BIN)][int(x // BIN)] += overflow
                column = by_column[int(x // BIN)]
                if direction is None:
                    sys.exit("congestion_map: a marker without a direction in " + path)
                column[direction] += overflow
                if direction == "Horizontal":
                    column["capacity"] += capacity
                    column["markers"] += 1
                overflow = None
                direction = None
                markers += 1
    if markers == 0:
        sys.exit("congestion_map: no markers read from " + path)
    return bins, markers, by_column


def write_png(path, bins, peak, scale=8):
    lines = []
    for row in reversed(bins):
        pixels = bytearray()
        for value in row:
            share = value / peak if peak else 0.0
            if value == 0:
                colour = (40, 40, 40)
            else:
                colour = (int(255 * min(1.0, 2 * share)), int(255 * min(1.0, 2 * (1 - share))), 0)
            pixels += bytes(colour) * scale
        for _ in range(scale):
            lines.append(b"\x00" + bytes(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    width = len(bins[0]) * scale
    height = len(bins) * scale
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(b"".join(lines))) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py REPORT WIDTH HEIGHT [PNG]")
    bins, markers, by_column = read_bins(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]))
    peak = max(max(row) for row in bins)
    total = sum(sum(row) for row in bins)
    print(f"congestion_map: {markers} markers, overflow {total} in all, at most {peak} in a {BIN:.0f} um bin")
    for row in reversed(bins):
        print("|" + "".join(SHADES[min(9, int(9 * value / peak + 0.999))] if value else " " for value in row) + "|")
    print("congestion_map: x (um)  horizontal  vertical  mean horizontal capacity")
    for index, column in enumerate(by_column):
        mean = column["capacity"] / column["markers"] if column["markers"] else 0.0
        print(f"congestion_map: {index * BIN:6.0f} {column['Horizontal']:11d} {column['Vertical']:9d} {mean:8.1f}")
    if len(sys.argv) > 4:
        write_png(sys.argv[4], bins, peak)
        print("congestion_map: wrote " + sys.argv[4])


main()
