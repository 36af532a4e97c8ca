#!/usr/bin/env python3
"""Compare the supply shapes on the top layers and the supply pins of a database with a reference layout.

Every VDD and VSS shape of special wiring on the given layers (vias by their own shapes on those layers)
and every box of a supply pin, with its layer and rectangle, must be in both databases the same number
of times.
"""

import argparse
import os
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

SUPPLIES = ("VDD", "VSS")
SHOWN = 5


def supply(path, layers):
    if not os.path.isfile(path):
        sys.exit(f"compare_supply: no file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    shapes = {layer: Counter() for layer in layers}
    pins = Counter()
    for name in SUPPLIES:
        net = block.findNet(name)
        bterm = block.findBTerm(name)
        if net is None or bterm is None:
            sys.exit(f"compare_supply: {path} has no supply net and pin {name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layer = box.getTechLayer().getName()
                    if layer in shapes:
                        shapes[layer][(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for cut in via.getBoxes():
                    layer = cut.getTechLayer().getName()
                    if layer in shapes:
                        shapes[layer][(name, cut.xMin() + x, cut.yMin() + y, cut.xMax() + x, cut.yMax() + y)] += 1
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[(name, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return dbu, shapes, pins


def text(key, dbu):
    words = [value if isinstance(value, str) else f"{value / dbu:g}" for value in key]
    return " ".join(words)


def compare(label, built, reference, dbu, reference_name):
    count = {name: sum(n for key, n in built.items() if key[0] == name) for name in SUPPLIES}
    missing = list((reference - built).elements())
    extra = list((built - reference).elements())
    equal = not missing and not extra and built
    counts = ", ".join(f"{name} {count[name]}" for name in SUPPLIES)
    print(f"{'pass' if equal else 'FAIL'}  {label}: {counts}, {sum(reference.values())} in {reference_name}")
    for title, keys in (("only in the reference", missing), ("only in the database", extra)):
        if keys:
            print(f"      {len(keys)} {title}: " + "; ".join(text(key, dbu) for key in sorted(keys)[:SHOWN]))
    if not built:
        print("      no shape in the database")
    return bool(equal)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database to compare")
    parser.add_argument("reference", help="reference layout")
    parser.add_argument("--layers", nargs="+", default=["TopMetal2", "TopVia2"])
    args = parser.parse_args()

    dbu, shapes, pins = supply(args.odb, args.layers)
    reference_dbu, reference_shapes, reference_pins = supply(args.reference, args.layers)
    if dbu != reference_dbu:
        sys.exit(f"compare_supply: {dbu} units per micron in {args.odb}, {reference_dbu} in {args.reference}")

    name = os.path.basename(args.reference)
    results = [compare(f"{layer} shapes", shapes[layer], reference_shapes[layer], dbu, name) for layer in args.layers]
    results.append(compare("supply pin shapes", pins, reference_pins, dbu, name))
    equal = sum(results)
    print(f"compare_supply: {'PASS' if equal == len(results) else 'FAIL'}, {equal} of {len(results)} sets equal")
    sys.exit(0 if equal == len(results) else 1)


if __name__ == "__main__":
    main()
