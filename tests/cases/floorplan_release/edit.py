#!/usr/bin/env python3
"""Write a copy of a database with one macro or one pin moved, or with the supply stubs of release 1.1
as its supply pins, as inputs for scripts/check_floorplan.py."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import floorplan_release  # noqa: E402


def draw(bterm, shapes, tech):
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    for layer, rect in shapes:
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, tech.findLayer(layer), *rect)
        pin.setPlacementStatus("FIRM")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb")
parser.add_argument("out")
parser.add_argument("--stubs", metavar="REFERENCE", help="release 1.1's floorplan, whose stubs replace the supply pins")
parser.add_argument("--macro", help="instance to move")
parser.add_argument("--pin", help="pin to move, after the stubs are drawn; of a supply, its first stub")
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
dx, dy = round(args.dx * dbu), round(args.dy * dbu)

if args.stubs:
    stubs = floorplan_release.read(args.stubs)["supplies"]
    for name in sorted({name for name, _, _ in stubs}):
        draw(block.findBTerm(name), [(layer, rect) for pin, layer, rect in stubs if pin == name], tech)
    print(f"edit: supply pins replaced by {len(stubs)} stubs")

if args.macro:
    inst = block.findInst(args.macro)
    if inst is None or not inst.getMaster().isBlock():
        sys.exit(f"edit: no macro {args.macro}")
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)
    print(f"edit: {args.macro} moved from ({x / dbu}, {y / dbu}) to {tuple(v / dbu for v in inst.getLocation())} um")

if args.pin:
    bterm = block.findBTerm(args.pin)
    if bterm is None:
        sys.exit(f"edit: no pin {args.pin}")
    shapes = sorted((shape.getTechLayer().getName(), floorplan_release.box(shape))
                    for pin in bterm.getBPins() for shape in pin.getBoxes())
    if not shapes:
        sys.exit(f"edit: pin {args.pin} has no shape")
    layer, rect = shapes[0]
    shapes[0] = (layer, (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy))
    draw(bterm, shapes, tech)
    print(f"edit: {args.pin} {layer} shape at ({rect[0] / dbu}, {rect[1] / dbu}) moved by ({args.dx}, {args.dy}) um")

odb.write_db(db, args.out)
