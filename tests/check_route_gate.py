#!/usr/bin/env python3
"""Route gate check: the global route that detailed routing starts from.

Reads the figure lines of the global route's report (reports/9_global_route.rpt
of the layout build) and holds them to the gate of detailed routing: no
overflow, and setup WNS at SS on the routed estimate no worse than the least
WNS given. Each figure must appear exactly once with a numeric value; a
missing report or figure, a repeated figure or a value that does not parse
fails the check.

Usage: check_route_gate.py REPORT --min-wns PS
"""

import argparse
import math
import re
import sys

FIGURE = re.compile(r"^figure (\S+) (\S+)$")
NEEDED = ("overflow", "setup_wns_ps")


def fail(message):
    print(f"check_route_gate: FAIL: {message}")
    print("check_route_gate: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--min-wns", type=float, required=True,
                        help="least setup WNS in ps that the gate accepts")
    args = parser.parse_args()

    try:
        with open(args.report, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return fail(f"cannot run: cannot read {args.report}: {error.strerror}")

    figures = {}
    for number, line in enumerate(lines, 1):
        match = FIGURE.match(line)
        if not match or match.group(1) not in NEEDED:
            continue
        name, text = match.groups()
        if name in figures:
            return fail(f"cannot run: {args.report}:{number} gives {name} a second time")
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            return fail(f"cannot run: {args.report}:{number} gives {name} as '{text}', not a number")
        figures[name] = value
    for name in NEEDED:
        if name not in figures:
            return fail(f"cannot run: {args.report} gives no figure {name}")

    overflow = figures["overflow"]
    wns = figures["setup_wns_ps"]
    print(f"check_route_gate: {args.report}: global route overflow {overflow:g} "
          f"(limit 0), setup WNS {wns:.1f} ps at SS (limit {args.min_wns:g} ps)")
    status = 0
    if overflow != 0:
        print(f"check_route_gate: FAIL overflow {overflow:g} against 0")
        status = 1
    if wns < args.min_wns:
        print(f"check_route_gate: FAIL setup WNS {wns:.1f} ps against {args.min_wns:g} ps")
        status = 1
    print("check_route_gate: FAIL" if status else "check_route_gate: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
