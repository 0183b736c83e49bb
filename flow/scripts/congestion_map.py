# Overflow map from a global-route congestion report
#
# Run: python3 flow/scripts/congestion_map.py REPORT WIDTH HEIGHT [PNG]
# WIDTH and HEIGHT are the die's size in um. The router writes at most
# 20,000 markers, so the map shows where overflow lies, not its full sum.
# The map sums the overflow of the markers in 10 um bins, prints it as text with the north edge
# on top, and writes it as a PNG (dark: no overflow, green to red: rising).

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
    overflow = None
    markers = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                x = float(found.group(1))
                y = float(found.group(2))
                bins[int(y // BIN)][int(x // BIN)] += overflow
                overflow = None
                markers += 1
    if markers == 0:
        sys.exit("congestion_map: no markers read from " + path)
    return bins, markers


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
    bins, markers = read_bins(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]))
    peak = max(max(row) for row in bins)
    total = sum(sum(row) for row in bins)
    print(f"congestion_map: {markers} markers, overflow {total} in all, at most {peak} in a {BIN:.0f} um bin")
    for row in reversed(bins):
        print("|" + "".join(SHADES[min(9, int(9 * value / peak + 0.999))] if value else " " for value in row) + "|")
    if len(sys.argv) > 4:
        write_png(sys.argv[4], bins, peak)
        print("congestion_map: wrote " + sys.argv[4])


main()
