# Map of the detailed router's markers from one of its DRC reports
#
# Run: python3 flow/scripts/marker_map.py REPORT WIDTH HEIGHT [PNG [X0 Y0 X1 Y1]]
# WIDTH and HEIGHT are the die's size in um. The markers are counted in
# 5 um bins, printed as text with the north edge on top and, when PNG is
# given, drawn (dark: none, green to red: rising, on a square-root scale so
# that single markers show). X0 Y0 X1 Y1, in um, outline one square in
# white and count the markers inside it. The report must hold at least one
# marker: an empty or unreadable report stops the script.

import math
import re
import struct
import sys
import zlib

BIN = 5.0
SHADES = " .:-=+*#%@"


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            if found:
                x0, y0, x1, y1 = (float(found.group(index)) for index in range(1, 5))
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2, found.group(5)))
    if not markers:
        sys.exit("marker_map: no markers read from " + path)
    return markers


def write_png(path, bins, peak, square, scale=8):
    rows = len(bins)
    columns = len(bins[0])
    lines = []
    for row_index in reversed(range(rows)):
        pixels = bytearray()
        for column_index in range(columns):
            value = bins[row_index][column_index]
            share = math.sqrt(value / peak) if peak else 0.0
            if value == 0:
                colour = (40, 40, 40)
            else:
                colour = (int(255 * min(1.0, 2 * share)), int(255 * min(1.0, 2 * (1 - share))), 0)
            pixels += bytes(colour) * scale
        for _ in range(scale):
            lines.append(bytearray(pixels))
    if square:
        x0, y0, x1, y1 = (value / BIN * scale for value in square)
        height = rows * scale
        for y in range(int(y0), int(y1) + 1):
            for x in (int(x0), int(x1)):
                row = height - 1 - y
                if 0 <= row < height and 0 <= x < columns * scale:
                    lines[row][3 * x:3 * x + 3] = b"\xff\xff\xff"
        for x in range(int(x0), int(x1) + 1):
            for y in (int(y0), int(y1)):
                row = height - 1 - y
                if 0 <= row < height and 0 <= x < columns * scale:
                    lines[row][3 * x:3 * x + 3] = b"\xff\xff\xff"

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(line) for line in lines)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5, 9):
        sys.exit("usage: marker_map.py REPORT WIDTH HEIGHT [PNG [X0 Y0 X1 Y1]]")
    width = float(sys.argv[2])
    height = float(sys.argv[3])
    markers = read_markers(sys.argv[1])
    columns = int(width // BIN) + 1
    rows = int(height // BIN) + 1
    bins = [[0] * columns for _ in range(rows)]
    for x, y, _ in markers:
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit(f"marker_map: a marker at ({x}, {y}) lies outside the die")
        bins[int(y // BIN)][int(x // BIN)] += 1
    peak = max(max(row) for row in bins)
    square = [float(value) for value in sys.argv[5:9]] if len(sys.argv) == 9 else None
    print(f"marker_map: {len(markers)} markers, at most {peak} in a {BIN:.0f} um bin")
    if square:
        inside = sum(1 for x, y, _ in markers if square[0] <= x <= square[2] and square[1] <= y <= square[3])
        print(f"marker_map: {inside} inside ({square[0]:g}, {square[1]:g}) to ({square[2]:g}, {square[3]:g}) um")
    for row in reversed(bins):
        print("|" + "".join(SHADES[min(9, int(9 * math.sqrt(value / peak) + 0.999))] if value else " "
                            for value in row) + "|")
    if len(sys.argv) >= 5:
        write_png(sys.argv[4], bins, peak, square)
        print("marker_map: wrote " + sys.argv[4])


main()
