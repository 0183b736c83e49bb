#!/usr/bin/env python3
"""Broken netlist copies for the simulation checks"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"netlist edit: {message}")
    sys.exit(1)


def instances(text):
    """Every kit cell as (cell, name, {pin: (net, start, end)}), offsets into text."""
    found = []
    for match in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            offset = match.start(3)
            pins[pin.group(1)] = (pin.group(2), offset + pin.start(2), offset + pin.end(2))
        found.append((match.group(1), match.group(2), pins))
    return found


def replace(text, span, value):
    return text[:span[1]] + value + text[span[2]:]


# Take one flop out of a chain: the next flop's SI moves to the skipped
# flop's own SI, so the chain is one flop shorter and its parity flips
def skip_scan_flop(text):
    flops = [cell for cell in instances(text) if cell[0].startswith("SDFH")]
    if not flops:
        fail("no SDFH scan flop in the netlist")
    by_output = {pins["QN"][0]: (name, pins) for _, name, pins in flops if "QN" in pins}
    for _, name, pins in flops:
        if "SI" in pins and pins["SI"][0] in by_output:
            skipped, skipped_pins = by_output[pins["SI"][0]]
            if skipped == name or "SI" not in skipped_pins:
                continue
            print(f"netlist edit: {name} takes SI from {skipped_pins['SI'][0]}, skipping {skipped}")
            return replace(text, pins["SI"], skipped_pins["SI"][0])
    fail("no scan flop takes its SI straight from another scan flop's QN")


# Tie the D of the flop behind an output port, through buffers and
# inverters, to an unknown value
def unknown_flop(text, port):
    cells = instances(text)
    driver = {}
    for cell, name, pins in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin][0]] = (cell, name, pins)
    net = port
    for _ in range(8):
        if net not in driver:
            fail(f"no cell drives {net}")
        cell, name, pins = driver[net]
        if cell.startswith(("DFF", "SDF")):
            print(f"netlist edit: {name} ({cell}) drives {port}, its D {pins['D'][0]} is now 1'bx")
            return replace(text, pins["D"], "1'bx")
        if not cell.startswith(("BUF", "INV", "HB")):
            fail(f"{port} is driven through {name} ({cell}), neither a buffer nor an inverter")
        net = pins["A"][0]
    fail(f"no flop found within eight cells of {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--skip-scan-flop", action="store_true", help="take one flop out of a scan chain")
    edit.add_argument("--unknown-flop", metavar="PORT", help="tie the D of the flop behind PORT to 1'bx")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    text = args.netlist.read_text()
    if args.skip_scan_flop:
        text = skip_scan_flop(text)
    else:
        text = unknown_flop(text, args.unknown_flop)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"netlist edit: wrote {args.output}")


if __name__ == "__main__":
    main()
