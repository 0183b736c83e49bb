# Picture of a global route's usage by gcell
#
# Run: python3 flow/scripts/usage_map.py USAGE PNG
# USAGE is the file of route_usage.tcl. Colours: dark blue for an empty
# gcell, through green and yellow at 80%, to red at 100% and above.

import struct
import sys
import zlib


def colour(usage):
    if usage <= 0.0:
        return (20, 20, 60)
    if usage < 0.5:
        share = usage / 0.5
        return (0, int(80 + 120 * share), int(160 * (1 - share)))
    if usage < 0.8:
        share = (usage - 0.5) / 0.3
        return (int(230 * share), 200, 0)
    if usage < 1.0:
        share = (usage - 0.8) / 0.2
        return (230, int(200 * (1 - share)), 0)
    return (255, 0, 0)


def write_png(path, rows, scale):
    lines = []
    for row in reversed(rows):
        pixels = bytearray()
        for usage in row:
            pixels += bytes(colour(usage)) * scale
        for _ in range(scale):
            lines.append(b"\x00" + bytes(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(rows[0]) * scale, len(rows) * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(b"".join(lines))) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: usage_map.py USAGE PNG")
    cells = {}
    with open(sys.argv[1]) as usage_file:
        for line in usage_file:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit("usage_map: cannot read the line: " + line.strip())
            x, y, demand, tracks = float(fields[0]), float(fields[1]), int(fields[2]), float(fields[3])
            if tracks <= 0:
                sys.exit(f"usage_map: no tracks in the gcell at ({x}, {y})")
            cells[(y, x)] = demand / tracks
    if not cells:
        sys.exit("usage_map: no gcell read from " + sys.argv[1])
    ys = sorted({y for y, _ in cells})
    xs = sorted({x for _, x in cells})
    rows = [[cells[(y, x)] for x in xs] for y in ys]
    values = sorted(cells.values())
    print(f"usage_map: {len(xs)} x {len(ys)} gcells, mean usage {sum(values) / len(values):.1%}, "
          f"median {values[len(values) // 2]:.1%}, highest {values[-1]:.1%}")
    for limit in (0.8, 0.9, 1.0):
        over = sum(1 for value in values if value >= limit)
        print(f"usage_map: {over} gcells ({over / len(values):.1%}) at {limit:.0%} or more")
    write_png(sys.argv[2], rows, max(1, 600 // len(ys)))
    print("usage_map: wrote " + sys.argv[2])


main()
