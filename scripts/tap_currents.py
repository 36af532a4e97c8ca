#!/usr/bin/env python3
"""Current of each supply tap, from the segment currents of sign-off's static IR run.

The IR run writes NET.current.csv with the current of every grid segment, without its direction. A
tap's current is the sum over the segments that leave its source node, the TopMetal2 node in the
square of the stub's end that holds the feed point. TopMetal1 nodes in that square are left out,
because current can pass through them in both directions. The sum over a rail's taps is held to
the rail's current at the run's power.
"""

import argparse
import csv
import json
import os
import sys
import tomllib

LAYER = "TopMetal2"


def feed_squares(config, half):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    squares = {}
    for net, points in sources.items():
        squares[net] = []
        for layer, x, y in points:
            if layer != LAYER:
                raise ValueError(f"{net} feed point on {layer}, not {LAYER}")
            squares[net].append((x, y, (x - half, y - half, x + half, y + half)))
    return squares


def inside(square, layer, x, y):
    return layer == LAYER and square[0] - 1e-6 <= x <= square[2] + 1e-6 and square[1] - 1e-6 <= y <= square[3] + 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder with report.json and ir/")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--stub-width", type=float, default=4.8, help="stub width in um")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed share between sum and rail current")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    for path in (report_path, args.config):
        if not os.path.isfile(path):
            sys.exit(f"tap_currents: no file {path}")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"tap_currents: {report_path} has no power_mw figure")
    rail_ma = figures["power_mw"] / args.supply
    try:
        squares = feed_squares(args.config, args.stub_width / 2)
    except ValueError as error:
        sys.exit(f"tap_currents: {error}")
    if not squares:
        sys.exit(f"tap_currents: {args.config} has no feed points")

    failed = False
    print(f"power {figures['power_mw']:.2f} mW, {rail_ma:.2f} mA per rail at {args.supply} V")
    for net, taps in sorted(squares.items()):
        path = os.path.join(args.signoff, "ir", f"{net}.current.csv")
        if not os.path.isfile(path):
            sys.exit(f"tap_currents: no file {path}")
        currents = [0.0] * len(taps)
        nodes = [set() for _ in taps]
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1] != "Current":
                sys.exit(f"tap_currents: {path} has an unknown header {header}")
            for number, row in enumerate(rows, 2):
                try:
                    x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
                except (ValueError, IndexError):
                    sys.exit(f"tap_currents: {path} line {number} unreadable: {row}")
                for index, (_, _, square) in enumerate(taps):
                    first = inside(square, row[0], x0, y0)
                    second = inside(square, row[3], x1, y1)
                    if first:
                        nodes[index].add((x0, y0))
                    if second:
                        nodes[index].add((x1, y1))
                    if first != second:
                        currents[index] += abs(current)
        total = sum(currents) * 1e3
        for (x, y, _), current, found in zip(taps, currents, nodes):
            print(f"{net} tap at ({x:.2f}, {y:.2f}) um: {current * 1e3:.2f} mA from {len(found)} node")
            if len(found) != 1:
                print(f"FAIL  {net} tap at ({x:.2f}, {y:.2f}) um has {len(found)} {LAYER} nodes in its square, not one")
                failed = True
        share = abs(total - rail_ma) / rail_ma
        verdict = "PASS" if share <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {net} taps carry {total:.2f} mA in all, {share * 100:.1f}% from the rail's {rail_ma:.2f} mA")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
