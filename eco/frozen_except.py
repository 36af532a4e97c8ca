#!/usr/bin/env python3
"""Cells of release 2.0's final layout that the ECO removed, as the frozen table's except list."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return {inst.getName() for inst in block.getInsts() if not inst.getMaster().getName().startswith("sg13g2_fill")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    args = parser.parse_args()
    for path in (args.start, args.eco):
        if not os.path.isfile(path):
            sys.exit(f"frozen_except: no database {path}")
    removed = sorted(cells(args.start) - cells(args.eco))
    if not removed:
        sys.exit("frozen_except: the ECO removed no cell, which the cone copy always does")
    print("except = [")
    for start in range(0, len(removed), 8):
        print("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",")
    print("]")
    print(f"# {len(removed)} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
