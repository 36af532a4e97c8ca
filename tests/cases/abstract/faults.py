#!/usr/bin/env python3
"""Write the abstract check's fault cases, each the cut-down abstract of tests/cases/abstract_taps with one fault."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCE = os.path.join(HERE, "..", "abstract_taps", "stubs.lef")

# case: (what the fault is, line to find, its replacement lines)
FAULTS = {
    "shape_in_notch": ("one Metal3 obstruction inside the keep-out",
                       "    LAYER Metal3 ;", ["    LAYER Metal3 ;", "     RECT  2600.0 1700.0 2610.0 1710.0 ;"]),
    "pin_in_notch": ("rpl_axis_tdata[0] moved up the east edge into the keep-out",
                     "        RECT  3055.44 909.2 3056.16 909.4 ;", ["        RECT  3055.44 1709.2 3056.16 1709.4 ;"]),
    "missing_overlap": ("the north-west rectangle of the outline left out",
                        "     RECT  0 1527.12 2444.64 2037.42 ;", []),
    "wrong_edge": ("apb_paddr[0] on the east edge below the keep-out",
                   "        RECT  2138.3 2036.7 2138.5 2037.42 ;", ["        RECT  3055.44 1271.28 3056.16 1271.48 ;"]),
    "missing_stub": ("the eastern VSS stub on the north edge left out",
                     "        RECT  1827.68 2008.94 1832.48 2037.42 ;", None),
}


def main():
    with open(SOURCE) as lef:
        lines = lef.read().split("\n")
    body = [line for line in lines if not line.startswith("#")]
    for case, (fault, find, replace) in FAULTS.items():
        if body.count(find) != 1:
            sys.exit(f"faults: {find.strip()} is in {SOURCE} {body.count(find)} times, not once")
        index = body.index(find)
        if replace is None:
            # a whole port: PORT, LAYER, RECT and END
            if body[index - 2].strip() != "PORT" or body[index + 1].strip() != "END":
                sys.exit(f"faults: {find.strip()} is not a port of its own")
            out = body[:index - 2] + body[index + 2:]
        else:
            out = body[:index] + replace + body[index + 1:]
        note = f"# stubs.lef of tests/cases/abstract_taps with {fault}, written by tests/cases/abstract/faults.py"
        with open(os.path.join(HERE, f"{case}.lef"), "w") as lef:
            lef.write("\n".join([note] + out))
        print(f"faults: {case}.lef, {fault}")


if __name__ == "__main__":
    main()
