#!/usr/bin/env python3
"""Write a copy of a database whose western VSS stub on the south edge and its pin lie 1 um further east, as a bad input for scripts/compare_supply.py."""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

if len(sys.argv) != 3:
    sys.exit("usage: moved_stub.py IN.odb OUT.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
layer = db.getTech().findLayer("TopMetal2")
dbu = block.getDbUnitsPerMicron()
shift = round(1.0 * dbu)

pins = [(bpin, box) for bpin in block.findBTerm("VSS").getBPins() for box in bpin.getBoxes() if box.yMin() == 0]
if not pins:
    sys.exit("moved_stub: no VSS pin on the south edge")
bpin, pin = min(pins, key=lambda entry: entry[1].xMin())
stub = (pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax())
wires = [(swire, sbox) for swire in block.findNet("VSS").getSWires() for sbox in swire.getWires()
         if not sbox.isVia() and sbox.getTechLayer() == layer
         and (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()) == stub]
if len(wires) != 1:
    sys.exit(f"moved_stub: {len(wires)} VSS TopMetal2 shapes equal the pin")
swire, wire = wires[0]

odb.dbSBox_destroy(wire)
odb.dbSBox_create(swire, layer, stub[0] + shift, stub[1], stub[2] + shift, stub[3], "STRIPE")
odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(block.findBTerm("VSS"))
odb.dbBox_create(bpin, layer, stub[0] + shift, stub[1], stub[2] + shift, stub[3])
bpin.setPlacementStatus("FIRM")
print(f"VSS stub {' '.join(f'{value / dbu:.2f}' for value in stub)} moved 1 um east")
odb.write_db(db, sys.argv[2])
