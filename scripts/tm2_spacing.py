#!/usr/bin/env python3
"""TopMetal2 spacing between wide lines on a long parallel run (the kit's recommended rule TM2.bR)."""

import argparse
import os
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
BUCKET = 100.0
EPSILON = 1e-6


def rect_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def contains(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def joined(a, b):
    same_x = abs(a[0] - b[0]) < EPSILON and abs(a[2] - b[2]) < EPSILON
    same_y = abs(a[1] - b[1]) < EPSILON and abs(a[3] - b[3]) < EPSILON
    if same_x and a[1] <= b[3] + EPSILON and b[1] <= a[3] + EPSILON:
        return (a[0], min(a[1], b[1]), a[2], max(a[3], b[3]))
    if same_y and a[0] <= b[2] + EPSILON and b[0] <= a[2] + EPSILON:
        return (min(a[0], b[0]), a[1], max(a[2], b[2]), a[3])
    return None


def merge(rects):
    # pins over straps and straps split at vias are one line, and a line is only as wide as it is whole
    rects = sorted(set(rects), key=lambda r: -(r[2] - r[0]) * (r[3] - r[1]))
    changed = True
    while changed:
        changed = False
        kept = []
        for rect in rects:
            for index, other in enumerate(kept):
                union = other if contains(other, rect) else joined(other, rect)
                if union is not None:
                    kept[index] = union
                    changed = changed or union != other
                    break
            else:
                kept.append(rect)
        rects = kept
    return rects


def collect(block, layer):
    dbu = block.getDbUnitsPerMicron()
    shapes = defaultdict(list)

    # supply straps and rings
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer() == layer:
                    shapes[(net.getName(), "supply")].append(rect_um(sbox, dbu))

    # signal wires
    for net in block.getNets():
        if net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                if step.shape.isSegment() and step.shape.getTechLayer() == layer:
                    shapes[(net.getName(), "wire")].append(rect_um(step.shape.getBox(), dbu))

    # block pins
    for bterm in block.getBTerms():
        net = bterm.getNet().getName() if bterm.getNet() else bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes[(net, "pin")].append(rect_um(box, dbu))

    # macro and cell pins and obstructions, for masters that draw on the layer at all
    drawn = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in drawn:
            boxes = [(mterm.getName(), box) for mterm in master.getMTerms()
                     for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() == layer]
            boxes += [(None, box) for box in master.getObstructions() if box.getTechLayer() == layer]
            drawn[master.getName()] = boxes
        for pin, box in drawn[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            inst.getTransform().apply(rect)
            iterm = inst.findITerm(pin) if pin else None
            owner = iterm.getNet().getName() if iterm and iterm.getNet() else f"{inst.getName()}/{pin or 'obstruction'}"
            shapes[(owner, "cell")].append(rect_um(rect, dbu))

    lines = []
    for net in {net for net, _ in shapes}:
        rects = [r for (owner, _), group in shapes.items() if owner == net for r in group]
        kinds = sorted({kind for owner, kind in shapes if owner == net})
        lines += [(net, "/".join(kinds), rect) for rect in merge(rects)]
    return lines


def buckets(rect):
    for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield column, row


def violations(lines):
    grid = defaultdict(list)
    for index, (_, _, rect) in enumerate(lines):
        for cell in buckets(rect):
            grid[cell].append(index)

    found = {}
    for index, (net, kind, rect) in enumerate(lines):
        if width(rect) <= WIDE + EPSILON:
            continue
        reach = (rect[0] - SPACE, rect[1] - SPACE, rect[2] + SPACE, rect[3] + SPACE)
        near = {other for cell in buckets(reach) for other in grid[cell] if other != index}
        for other in near:
            other_net, other_kind, other_rect = lines[other]
            gap_x = max(other_rect[0] - rect[2], rect[0] - other_rect[2])
            gap_y = max(other_rect[1] - rect[3], rect[1] - other_rect[3])
            # overlapping lines of two nets are shorts, which the router's checks report
            if gap_x < 0 and gap_y < 0:
                continue
            # the run is the length that both lines share, so a stub's end facing a strap runs its own width
            if gap_x >= 0 and gap_y < 0:
                space, run = gap_x, min(rect[3], other_rect[3]) - max(rect[1], other_rect[1])
            elif gap_y >= 0 and gap_x < 0:
                space, run = gap_y, min(rect[2], other_rect[2]) - max(rect[0], other_rect[0])
            else:
                continue
            if other_net == net and space < EPSILON:
                continue
            if space < SPACE - EPSILON and run > RUN + EPSILON:
                key = tuple(sorted((index, other)))
                found[key] = (space, run)

    result = []
    for (first, second), (space, run) in sorted(found.items()):
        result.append((lines[first], lines[second], space, run))
    return result


def describe(line):
    net, kind, rect = line
    return f"{net} {kind} {rect[0]:.2f} {rect[1]:.2f} {rect[2]:.2f} {rect[3]:.2f} (width {width(rect):.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database with its grid, placed or routed")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"tm2_spacing: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    if layer is None:
        sys.exit(f"tm2_spacing: the technology has no {LAYER}")

    lines = collect(block, layer)
    if not lines:
        sys.exit(f"tm2_spacing: no {LAYER} shape in {args.odb}, so nothing was measured")
    wide = [line for line in lines if width(line[2]) > WIDE + EPSILON]
    widths = sorted({round(width(line[2]), 3) for line in lines})
    print(f"{len(lines)} {LAYER} lines on {len({line[0] for line in lines})} nets, {len(wide)} wider than "
          f"{WIDE:.1f} um; widths {', '.join(f'{w:.2f}' for w in widths[:8])}{' ...' if len(widths) > 8 else ''} um")

    found = violations(lines)
    for first, second, space, run in found:
        print(f"FAIL  space {space:.2f} um over a run of {run:.2f} um: {describe(first)} and {describe(second)}")
    print(f"{len(found)} {'violation' if len(found) == 1 else 'violations'} of {SPACE:.1f} um spacing where a line is wider than {WIDE:.1f} um "
          f"and the run exceeds {RUN:.1f} um")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
