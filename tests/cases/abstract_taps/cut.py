#!/usr/bin/env python3
"""Cut an abstract down for the stub check's cases, or write the TopMetal2 shapes of a database near its supply pins."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_abstract  # noqa: E402

SUPPLIES = ("VDD", "VSS")
LAYER = check_abstract.TAP_LAYER
NEAR = 50.0


def cut_abstract(source, out, plan_path, note):
    with open(source) as lef:
        lines = lef.read().split("\n")

    names = [line.split()[1] for line in lines if line.strip().startswith("PIN ")]
    keep = set(SUPPLIES)
    for pattern, _ in check_abstract.pin_plan(plan_path):
        matching = [name for name in names if check_abstract.glob(pattern).match(name)]
        if matching:
            keep.add(matching[0])

    # every pin kept whole, the overlap outline and topmetal2 kept, the first rectangle of every other layer
    cut = [f"# {note}, cut down by tests/cases/abstract_taps/cut.py to one pin of every pin plan group, the supply"
           f" pins, the {LAYER} obstructions and the first obstruction of every other layer"]
    pin = None
    obstructions = False
    layer = None
    taken = set()
    for line in lines:
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin is not None:
            if pin in keep:
                cut.append(line)
            if words == ["END", pin]:
                pin = None
            continue
        if words == ["OBS"]:
            obstructions = True
        elif obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif obstructions and words[:1] == ["RECT"]:
            if layer not in ("OVERLAP", LAYER) and layer in taken:
                continue
            taken.add(layer)
        elif words == ["END"]:
            obstructions = False
        cut.append(line)
    with open(out, "w") as lef:
        lef.write("\n".join(cut))


def write_grid(database, abstract, out, note):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    shapes, unread = check_abstract.database_metal(db, block, db.getTech().findLayer(LAYER))
    if unread:
        sys.exit(f"cut: {LAYER} not read: " + ", ".join(unread))

    lef_dbu, macros = check_abstract.read_lef(abstract)
    macro = macros[block.getName()]
    pins = [rect for name in SUPPLIES for port in macro.pins[name].ports for layer, rect in port if layer == LAYER]
    near = round(NEAR * dbu)
    kept = sorted({(net, rect) for net, rect in shapes
                   if any(check_abstract.closer(rect, pin, near) for pin in pins)})
    with open(out, "w") as grid:
        grid.write(f"# {LAYER} shapes of every net within {NEAR:g} um of the supply pins of"
                   f" {os.path.basename(abstract)}, written by tests/cases/abstract_taps/cut.py from {note}\n")
        for net, rect in kept:
            grid.write(f"{net} {LAYER} " + " ".join(f"{value / dbu:g}" for value in rect) + "\n")
    print(f"cut: {len(kept)} of {len(shapes)} {LAYER} shapes within {NEAR:g} um of {len(pins)} supply pin shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="cut an abstract down")
    abstract.add_argument("lef")
    abstract.add_argument("--out", required=True)
    abstract.add_argument("--pins", default="flow/gnss_rre/pins.tcl", help="pin script with the pin plan")
    abstract.add_argument("--note", required=True, help="what the abstract is, for the first line")
    grid = commands.add_parser("grid", help="TopMetal2 shapes of a database near the supply pins of an abstract")
    grid.add_argument("odb")
    grid.add_argument("--lef", required=True, help="abstract whose supply pins the shapes are taken around")
    grid.add_argument("--out", required=True)
    grid.add_argument("--note", required=True, help="what the database is, for the first line")
    arguments = parser.parse_args()

    if arguments.command == "abstract":
        cut_abstract(arguments.lef, arguments.out, arguments.pins, arguments.note)
    else:
        write_grid(arguments.odb, arguments.lef, arguments.out, arguments.note)


if __name__ == "__main__":
    main()
