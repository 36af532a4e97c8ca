#!/usr/bin/env python3
"""Write a copy of a database whose scan_en port drives nothing, as a bad input for scripts/scan_enable_timing.py."""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

if len(sys.argv) != 3:
    sys.exit("usage: cut_port.py IN.odb OUT.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# the port keeps a net of its own, so that the design still reads and the buffers lose their source
port = block.findBTerm("scan_en")
loads = len(port.getNet().getITerms())
port.disconnect()
port.connect(odb.dbNet_create(block, "scan_en_cut"))
print(f"scan_en cut from its net and {loads} loads")
odb.write_db(db, sys.argv[2])
