#!/usr/bin/env python3
"""Write a copy of an abstract with one pin, or one port of it, moved, as a bad input for scripts/compare_abstract.py."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
parser.add_argument("--port", type=int, help="only this port of the pin, counted from 0 in file order")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
inside = False
port = -1
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif words[:2] == ["END", args.pin]:
        inside = False
    elif inside and words[:1] == ["PORT"]:
        port += 1
    elif inside and words[:1] == ["RECT"] and args.port in (None, port):
        match = RECT.match(line)
        if not match:
            sys.exit(f"move_pin: RECT not read: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        moved_rect = (x0 + args.dx, y0 + args.dy, x1 + args.dx, y1 + args.dy)
        lines[index] = match.group(1) + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in moved_rect) \
            + match.group(6)
        moved += 1
if not moved:
    sys.exit(f"move_pin: no rectangle of pin {args.pin} in {args.lef}")
with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"move_pin: {moved} rectangles of {args.pin} moved by ({args.dx}, {args.dy}) um into {args.out}")
