#!/usr/bin/env python3
"""Route gate check: the global route that detailed routing starts from.

Reads the figure lines of the global route's report (reports/9_global_route.rpt
of the layout build) and holds them to the gate of detailed routing: no
overflow, and setup WNS at SS on the routed estimate no worse than the least
WNS given. Each item prints its figure and PASS, FAIL or MISS (listed). Each figure must appear exactly once with a numeric value; a
missing report or figure, a repeated figure or a value that does not parse
fails the check.

Items whose miss is known are given with --listed, separated by semicolons
(overflow; setup WNS). A listed item that misses still prints its figure
and does not fail the check; a listed item that passes, or a name that is
no item of the check, fails it, so the listing goes once the miss is mended.

Usage: check_route_gate.py REPORT --min-wns PS [--listed ITEMS]
"""

import argparse
import math
import re
import sys

FIGURE = re.compile(r"^figure (\S+) (\S+)$")
NEEDED = ("overflow", "setup_wns_ps")
ITEMS = ("overflow", "setup WNS")


def fail(message):
    print(f"check_route_gate: FAIL: {message}")
    print("check_route_gate: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--min-wns", type=float, required=True,
                        help="least setup WNS in ps that the gate accepts")
    parser.add_argument("--listed", default="",
                        help="items whose miss is known, separated by semicolons")
    args = parser.parse_args()
    listed = [name.strip() for name in args.listed.split(";") if name.strip()]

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
    failures = 0
    misses = 0
    for name in listed:
        if name not in ITEMS:
            print(f"check_route_gate: FAIL listed item {name} is not an item of this check")
            failures += 1
    results = (
        ("overflow", overflow == 0, f"{overflow:g} against 0"),
        ("setup WNS", wns >= args.min_wns, f"{wns:.1f} ps against {args.min_wns:g} ps"),
    )
    for item, passed, detail in results:
        known = item in listed
        if passed and not known:
            print(f"check_route_gate: PASS {item}: {detail}")
        elif passed:
            print(f"check_route_gate: FAIL {item}: listed as a miss but passes: {detail}")
            failures += 1
        elif known:
            print(f"check_route_gate: MISS (listed) {item}: {detail}")
            misses += 1
        else:
            print(f"check_route_gate: FAIL {item}: {detail}")
            failures += 1
    if failures:
        print(f"check_route_gate: FAIL ({failures} items, {misses} listed misses)")
        return 1
    if misses:
        print(f"check_route_gate: PASS with {misses} listed misses")
    else:
        print("check_route_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
