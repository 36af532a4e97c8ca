#!/usr/bin/env python3
"""Hold a database's floorplan to release 1.1's, or record release 1.1's with --write.

Release 2.0 must be a drop-in for release 1.1, so the die, the core, the keep-out's placement blockages
and routing obstructions, every macro's master, location and orientation, and every signal pin's layer
and rectangle must equal the recorded ones. Release 1.1's floorplan still had the grid's own supply pins,
and its ten TopMetal2 stubs were drawn on the routed layout, so the supply pins are compared only in a
database whose supply pins reach the south or north edge on TopMetal2.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REFERENCE = os.path.join(ROOT, "flow", "gnss_rre", "floorplan_1_1.txt")
STUB_LAYER = "TopMetal2"
STUBS = 10
SUPPLY_TYPES = ("POWER", "GROUND")
HEADER = ("# release 1.1's floorplan, written by scripts/floorplan_release.py --write from the placed database of a\n"
          "# release 1.1 build and, for the supply stubs, its tap ECO layout (make floorplan-reference RELEASE_1_1_BUILD=...)\n")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class FloorplanError(Exception):
    pass


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(value, dbu):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


def rect_text(rect, dbu):
    return " ".join(microns(value, dbu) for value in rect)


def shown(rect, dbu):
    return "(" + ", ".join(microns(value, dbu) for value in rect) + ")"


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def placed(macro, dbu):
    if macro is None:
        return "none"
    master, location, orient = macro
    return f"{master} at ({microns(location[0], dbu)}, {microns(location[1], dbu)}) {orient}"


def pin_text(shapes, dbu):
    return " ".join(f"{layer} {shown(rect, dbu)}" for layer, rect in shapes) or "none"


def corner_keepout(block):
    die = box(block.getDieArea())
    corner = [box(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    corner = [b for b in corner if b[2] == die[2] and b[3] == die[3]]
    if len(corner) != 1:
        raise FloorplanError(f"{len(corner)} hard placement blockages at the north-east corner")
    return corner[0]


def pin_shapes(block, supply):
    shapes = []
    for bterm in block.getBTerms():
        if (bterm.getSigType() in SUPPLY_TYPES) != supply:
            continue
        for pin in bterm.getBPins():
            shapes += [(bterm.getName(), shape.getTechLayer().getName(), box(shape)) for shape in pin.getBoxes()]
    return sorted(shapes)


def has_stubs(block):
    die = box(block.getDieArea())
    return any(layer == STUB_LAYER and (rect[1] == die[1] or rect[3] == die[3])
               for _, layer, rect in pin_shapes(block, supply=True))


def floorplan(block, keepout):
    """The recorded items of a database; the keep-out's blockages are those over the given keep-out."""
    blockages = sorted(("soft" if b.isSoft() else "hard", box(b.getBBox())) for b in block.getBlockages()
                       if overlaps(box(b.getBBox()), keepout))
    obstructions = sorted((o.getBBox().getTechLayer().getName(), box(o.getBBox())) for o in block.getObstructions()
                          if overlaps(box(o.getBBox()), keepout))
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()))
    return {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "blockages": blockages,
            "obstructions": obstructions, "macros": macros, "pins": pin_shapes(block, supply=False),
            "supplies": pin_shapes(block, supply=True)}


def write(path, block, stubs_block):
    dbu = block.getDbUnitsPerMicron()
    keepout = corner_keepout(block)
    items = floorplan(block, keepout)
    unplaced = [b.getName() for b in block.getBTerms() if b.getSigType() not in SUPPLY_TYPES
                and not any(pin.getBoxes() for pin in b.getBPins())]
    if unplaced:
        raise FloorplanError(f"{len(unplaced)} signal pins without a shape, {' '.join(unplaced[:5])}")
    if stubs_block.getDbUnitsPerMicron() != dbu or box(stubs_block.getDieArea()) != items["die"]:
        raise FloorplanError("the tap ECO layout has another die or unit")
    supplies = pin_shapes(stubs_block, supply=True)
    if not has_stubs(stubs_block) or len(supplies) != STUBS:
        raise FloorplanError(f"the tap ECO layout has {len(supplies)} supply pin shapes, not {STUBS} stubs")

    lines = [f"units {dbu}", f"die {rect_text(items['die'], dbu)}", f"core {rect_text(items['core'], dbu)}",
             f"keepout {rect_text(keepout, dbu)}"]
    lines += [f"blockage {kind} {rect_text(rect, dbu)}" for kind, rect in items["blockages"]]
    lines += [f"obstruction {layer} {rect_text(rect, dbu)}" for layer, rect in items["obstructions"]]
    lines += [f"macro {name} {master} {microns(location[0], dbu)} {microns(location[1], dbu)} {orient}"
              for name, (master, location, orient) in sorted(items["macros"].items())]
    lines += [f"pin {name} {layer} {rect_text(rect, dbu)}" for name, layer, rect in items["pins"]]
    lines += [f"supply {name} {layer} {rect_text(rect, dbu)}" for name, layer, rect in supplies]
    with open(path, "w") as out:
        out.write(HEADER + "\n".join(lines) + "\n")
    print(f"floorplan_release: {len(items['macros'])} macros, {len(items['pins'])} signal pin shapes and "
          f"{len(supplies)} supply stubs written to {path}")


def read(path):
    if not os.path.isfile(path):
        raise FloorplanError(f"no reference {path}")
    reference = {"blockages": [], "obstructions": [], "macros": {}, "pins": [], "supplies": []}
    dbu = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                key = words[0]
                if key == "units" and len(words) == 2:
                    dbu = int(words[1])
                    continue
                if dbu is None:
                    raise ValueError
                values = None if key == "macro" else [round(float(value) * dbu) for value in words[-4:]]
                if key in ("die", "core", "keepout") and len(words) == 5:
                    reference[key] = tuple(values)
                elif key == "blockage" and len(words) == 6 and words[1] in ("hard", "soft"):
                    reference["blockages"].append((words[1], tuple(values)))
                elif key == "obstruction" and len(words) == 6:
                    reference["obstructions"].append((words[1], tuple(values)))
                elif key == "macro" and len(words) == 6:
                    location = (round(float(words[3]) * dbu), round(float(words[4]) * dbu))
                    reference["macros"][words[1]] = (words[2], location, words[5])
                elif key in ("pin", "supply") and len(words) == 7:
                    reference["pins" if key == "pin" else "supplies"].append((words[1], words[2], tuple(values)))
                else:
                    raise ValueError
            except ValueError:
                raise FloorplanError(f"{path} line {number} not read: {line.strip()}")
    missing = [key for key in ("die", "core", "keepout", "blockages", "obstructions", "macros", "pins", "supplies")
               if not reference.get(key)]
    if missing:
        raise FloorplanError(f"{path} has no {', '.join(missing)}")
    reference["units"] = dbu
    for key in ("blockages", "obstructions", "pins", "supplies"):
        reference[key].sort()
    return reference


def differences(mine, theirs, describe):
    """Items of one list that the other lacks, each side named."""
    extra = [describe(item) for item in mine if item not in theirs]
    missing = [describe(item) for item in theirs if item not in mine]
    return [f"{text} not in release 1.1" for text in extra] + [f"release 1.1's {text} missing" for text in missing]


def compare(block, reference, report, signal_pins=True):
    """Check lines for each recorded item; signal_pins is False for a database before pin placement."""
    dbu = block.getDbUnitsPerMicron()
    if dbu != reference["units"]:
        raise FloorplanError(f"database has {dbu} units per micron, the reference {reference['units']}")
    items = floorplan(block, reference["keepout"])

    for key in ("die", "core"):
        ok = items[key] == reference[key]
        report.check(ok, f"{key} as in release 1.1", shown(items[key], dbu)
                     + ("" if ok else f", release 1.1 {shown(reference[key], dbu)}"))

    faults = differences(items["blockages"], reference["blockages"],
                         lambda item: f"{item[0]} placement blockage {shown(item[1], dbu)}")
    faults += differences(items["obstructions"], reference["obstructions"],
                          lambda item: f"{item[0]} obstruction {shown(item[1], dbu)}")
    counts = (f"{plural(len(reference['blockages']), 'placement blockage')}, "
              f"{plural(len(reference['obstructions']), 'routing obstruction')}")
    report.check(not faults, f"keep-out {shown(reference['keepout'], dbu)} blocked as in release 1.1",
                 "; ".join(faults[:5]) if faults else counts)

    faults = []
    for name in sorted(set(items["macros"]) | set(reference["macros"])):
        mine, theirs = items["macros"].get(name), reference["macros"].get(name)
        if mine != theirs:
            faults.append(f"{name} {placed(mine, dbu)}, release 1.1 {placed(theirs, dbu)}")
    report.check(not faults, f"{len(reference['macros'])} macros placed as in release 1.1",
                 f"{len(faults)} differ: " + "; ".join(faults[:3]) if faults else "")

    names = {name for name, _, _ in reference["pins"]}
    if signal_pins:
        faults = []
        for name in sorted(names | {name for name, _, _ in items["pins"]}):
            mine = [(layer, rect) for pin, layer, rect in items["pins"] if pin == name]
            theirs = [(layer, rect) for pin, layer, rect in reference["pins"] if pin == name]
            if mine != theirs:
                faults.append(f"{name} {pin_text(mine, dbu)}, release 1.1 {pin_text(theirs, dbu)}")
        report.check(not faults, f"{len(names)} signal pins as in release 1.1",
                     f"{len(faults)} differ: " + "; ".join(faults[:3]) if faults else "")
    else:
        print("signal pins not compared: the flow places them after the floorplan stage")

    supplies = len(reference["supplies"])
    if has_stubs(block):
        faults = differences(items["supplies"], reference["supplies"],
                             lambda item: f"{item[0]} {item[1]} {shown(item[2], dbu)}")
        report.check(not faults, f"supply pins are release 1.1's {supplies} {STUB_LAYER} stubs", "; ".join(faults[:4]))
    else:
        print(f"supply pins not compared: none of the database's {len(items['supplies'])} supply pin shapes is a "
              f"{STUB_LAYER} stub at the south or north edge, release 1.1 has {supplies}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database to check, or with --write release 1.1's placed database")
    parser.add_argument("--reference", default=REFERENCE, help="release 1.1's floorplan")
    parser.add_argument("--stage", choices=("placed", "floorplan"), default="placed",
                        help="floorplan for a database whose signal pins are not yet placed")
    parser.add_argument("--write", action="store_true", help="record the database as the reference")
    parser.add_argument("--stubs", help="with --write, release 1.1's tap ECO layout, which holds the supply stubs")
    args = parser.parse_args()

    for path in [args.odb] + ([args.stubs] if args.stubs else []):
        if not os.path.isfile(path):
            sys.exit(f"floorplan_release: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    try:
        if args.write:
            if not args.stubs:
                sys.exit("floorplan_release: --write needs --stubs")
            stubs_db = odb.dbDatabase.create()
            odb.read_db(stubs_db, args.stubs)
            write(args.reference, block, stubs_db.getChip().getBlock())
            return
        reference = read(args.reference)
        report = Report()
        compare(block, reference, report, signal_pins=args.stage == "placed")
    except FloorplanError as error:
        sys.exit(f"floorplan_release: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
