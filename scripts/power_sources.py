#!/usr/bin/env python3
"""Feed points of VDD and VSS, as sources lines for the sign-off [power] table.

Each rail is fed at the die-edge end of each of its TopMetal2 block pins, the stubs, half a stub width
in from the edge.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")
SOUTH_TAPS = 3
NORTH_TAPS = 2


def rect_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def pin_points(block, layer, dbu, die):
    lines = []
    failed = False
    for name in NETS:
        bterm = block.findBTerm(name)
        if not bterm:
            print(f"FAIL  no block pin {name}")
            failed = True
            continue
        shapes = [rect_um(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if box_layer_mismatch(bterm, layer):
            print(f"FAIL  {name} has a pin shape off {LAYER}")
            failed = True
        points = []
        for shape in shapes:
            x0, y0, x1, y1 = shape
            half = (x1 - x0) / 2.0
            if abs(y0 - die[1]) < 1e-3:
                y = y0 + half
            elif abs(y1 - die[3]) < 1e-3:
                y = y1 - half
            else:
                print(f"FAIL  {name} pin {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} touches neither the south nor the north edge")
                failed = True
                continue
            points.append((round(x0 + half, 3), round(y, 3)))
            print(f"{name} at {x0 + half:.3f} {y:.3f} on pin {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")
        if len(points) != SOUTH_TAPS + NORTH_TAPS:
            print(f"FAIL  {name} has {len(points)} edge pins, not {SOUTH_TAPS + NORTH_TAPS}")
            failed = True
        text = ", ".join(f'["{LAYER}", {x!r}, {y!r}]' for x, y in sorted(points, key=lambda p: (p[1], p[0])))
        lines.append(f"sources.{name} = [{text}]")

    print()
    print("[power]")
    for line in lines:
        print(line)
    return 1 if failed else 0


def box_layer_mismatch(bterm, layer):
    return any(box.getTechLayer() != layer for pin in bterm.getBPins() for box in pin.getBoxes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database with its grid")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"power_sources: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    dbu = block.getDbUnitsPerMicron()
    die = rect_um(block.getDieArea(), dbu)

    sys.exit(pin_points(block, layer, dbu, die))


if __name__ == "__main__":
    main()
