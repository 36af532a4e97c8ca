#!/usr/bin/env python3
"""Feed points of VDD and VSS, as sources lines for the sign-off [power] table.

Release 1.0 feeds each rail at five points on its own outermost TopMetal2 straps. With --pins the
points are the die-edge ends of the rails' TopMetal2 block pins, the stubs of release 1.1, each
half a stub width in from the edge.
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


def spread(start, end, count):
    return [start + (end - start) * (2 * index + 1) / (2 * count) for index in range(count)]


def edge_points(straps, targets, north):
    points = []
    for x in targets:
        covering = [s for s in straps if s[0] <= x <= s[2]]
        if not covering:
            return None
        strap = max(covering, key=lambda s: s[3]) if north else min(covering, key=lambda s: s[1])
        points.append((round(x, 2), round((strap[1] + strap[3]) / 2.0, 3), strap))
    return points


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
    parser.add_argument("--pins", action="store_true", help="feed each rail at the edge end of its block pins")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"power_sources: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    dbu = block.getDbUnitsPerMicron()
    die = rect_um(block.getDieArea(), dbu)

    corner = [rect_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    corner = [b for b in corner if abs(b[2] - die[2]) < 1e-3 and abs(b[3] - die[3]) < 1e-3]
    if not corner:
        sys.exit("power_sources: no hard placement blockage at the north-east corner")
    keepout_x = min(b[0] for b in corner)

    if args.pins:
        sys.exit(pin_points(block, layer, dbu, die))

    lines = []
    failed = False
    for name in NETS:
        net = block.findNet(name)
        straps = [rect_um(s, dbu) for swire in (net.getSWires() if net else [])
                  for s in swire.getWires() if not s.isVia() and s.getTechLayer() == layer and s.getDX() > s.getDY()]
        if not straps:
            print(f"FAIL  {name} has no {LAYER} strap")
            failed = True
            continue

        # three along the whole south edge, two along the north edge west of the keep-out
        south = edge_points(straps, spread(die[0], die[2], SOUTH_TAPS), north=False)
        north = edge_points(straps, spread(die[0], keepout_x, NORTH_TAPS), north=True)
        if south is None or north is None:
            print(f"FAIL  {name}: a feed point finds no {LAYER} strap")
            failed = True
            continue

        for x, y, strap in south + north:
            distance = min(y - die[1], die[3] - y)
            print(f"{name} at {x!r} {y!r} on strap {strap[0]:.2f} {strap[1]:.2f} {strap[2]:.2f} {strap[3]:.2f}, "
                  f"{distance:.2f} um from the edge")
        points = ", ".join(f'["{LAYER}", {x!r}, {y!r}]' for x, y, _ in south + north)
        lines.append(f"sources.{name} = [{points}]")

    print()
    print("[power]")
    for line in lines:
        print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
