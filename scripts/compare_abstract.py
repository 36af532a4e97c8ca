#!/usr/bin/env python3
"""Compare the block's abstract with release 1.1's, pin by pin, for a drop-in replacement.

Compared: the macro's CLASS, FOREIGN, SYMMETRY and SITE, its SIZE, the OVERLAP rectangles that draw the
outline with its notch, and every pin's direction, use and ports with their layers and rectangles, the
VDD and VSS stubs included. No shape of the abstract may lie in release 1.1's notch. Not compared: the
obstructions on the other layers, which follow the cell placement and routing under the abstract, and
the pins' antenna figures, which follow the gates and wiring behind each pin.
"""

import argparse
import os
import re
import sys

# check_abstract's reader comes with its database import, so this script runs in openroad's python too
try:
    import odb  # noqa: F401
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import LefError, Report, read_lef  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REFERENCE = os.path.join(ROOT, "views", "release_1_1", "gnss_rre.lef")
BLOCK = "gnss_rre"
OUTLINE_LAYER = "OVERLAP"
SUPPLIES = ("VDD", "VSS")
MACRO_STATEMENTS = re.compile(r"^\s*(CLASS|FOREIGN|SYMMETRY|SITE)\b\s*(.*?)\s*;")
PIN_STATEMENTS = re.compile(r"^\s*(ANTENNA\w*|SHAPE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|TAPERRULE"
                            r"|PROPERTY)\b")


def macro_statements(path):
    with open(path) as lef:
        return sorted(" ".join(match.groups()).strip() for match in map(MACRO_STATEMENTS.match, lef) if match)


def skipped_statements(path):
    with open(path) as lef:
        return sum(1 for line in lef if PIN_STATEMENTS.match(line))


def microns(value, dbu):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


def shown(rect, dbu):
    return "(" + ", ".join(microns(value, dbu) for value in rect) + ")"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(outer, rects):
    """Grid cells of outer that no rectangle covers, the notch of an outline."""
    xs = sorted({outer[0], outer[2]} | {x for r in rects for x in (r[0], r[2]) if outer[0] < x < outer[2]})
    ys = sorted({outer[1], outer[3]} | {y for r in rects for y in (r[1], r[3]) if outer[1] < y < outer[3]})
    return [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
            if not any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects)]


def ports(pin):
    return sorted(tuple(sorted(port)) for port in pin.ports)


def port_text(selected, dbu):
    return "; ".join(" ".join(f"{layer} {shown(rect, dbu)}" for layer, rect in port) for port in selected) or "none"


def pin_faults(mine, theirs, names, dbu):
    faults = []
    for name in names:
        new, old = mine.get(name), theirs.get(name)
        if old is None:
            faults.append(f"{name} not in release 1.1")
        elif new is None:
            faults.append(f"{name} missing")
        elif new.direction != old.direction or new.use != old.use:
            faults.append(f"{name} {new.direction} {new.use}, release 1.1 {old.direction} {old.use}")
        elif ports(new) != ports(old):
            # only the ports that differ, since a supply pin has one port for each stub
            changed = [port for port in ports(new) if port not in ports(old)]
            lost = [port for port in ports(old) if port not in ports(new)]
            faults.append(f"{name} {port_text(changed, dbu)}, release 1.1 {port_text(lost, dbu)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to compare")
    parser.add_argument("--reference", default=REFERENCE, help="release 1.1's abstract")
    args = parser.parse_args()

    for path in (args.lef, args.reference):
        if not os.path.isfile(path):
            sys.exit(f"compare_abstract: no file {path}")
    try:
        dbu, macros = read_lef(args.lef)
        reference_dbu, reference_macros = read_lef(args.reference)
    except LefError as error:
        sys.exit(f"compare_abstract: {error}")
    if dbu != reference_dbu:
        sys.exit(f"compare_abstract: {args.lef} has {dbu} units per micron, release 1.1 {reference_dbu}")
    for path, found in ((args.lef, macros), (args.reference, reference_macros)):
        if list(found) != [BLOCK]:
            sys.exit(f"compare_abstract: {path} holds macros {' '.join(found) or 'none'}, not {BLOCK} alone")
    macro, reference = macros[BLOCK], reference_macros[BLOCK]
    report = Report()

    # outline
    statements, reference_statements = macro_statements(args.lef), macro_statements(args.reference)
    report.check(statements == reference_statements, "CLASS, FOREIGN, SYMMETRY and SITE as in release 1.1",
                 ", ".join(statements) + ("" if statements == reference_statements
                                          else f"; release 1.1 {', '.join(reference_statements)}"))
    size = " BY ".join(microns(value, dbu) for value in macro.size or ())
    reference_size = " BY ".join(microns(value, dbu) for value in reference.size or ())
    report.check(reference.size and macro.size == reference.size, "SIZE as in release 1.1",
                 size + ("" if macro.size == reference.size else f", release 1.1 {reference_size}"))
    outline = sorted(rect for layer, rect in macro.obstructions if layer == OUTLINE_LAYER)
    reference_outline = sorted(rect for layer, rect in reference.obstructions if layer == OUTLINE_LAYER)
    report.check(reference_outline and outline == reference_outline, f"{OUTLINE_LAYER} outline as in release 1.1",
                 " ".join(shown(rect, dbu) for rect in outline)
                 + ("" if outline == reference_outline
                    else "; release 1.1 " + " ".join(shown(rect, dbu) for rect in reference_outline)))

    # notch of release 1.1's outline
    notch = uncovered((0, 0) + reference.size, reference_outline) if reference.size else []
    shapes = [("OBS", layer, rect) for layer, rect in macro.obstructions if layer != OUTLINE_LAYER]
    shapes += [(f"PIN {pin.name}", layer, rect) for pin in macro.pins.values() for port in pin.ports
               for layer, rect in port]
    intruders = [f"{owner} {layer} {shown(rect, dbu)}" for owner, layer, rect in shapes
                 if any(overlaps(rect, cell) for cell in notch)]
    report.check(notch and not intruders, f"release 1.1's notch empty ({len(shapes)} shapes)",
                 f"{len(intruders)} inside: " + "; ".join(intruders[:5]) if intruders
                 else "" if notch else "release 1.1's outline has no notch")

    # pins
    signals = sorted(name for name in set(macro.pins) | set(reference.pins) if name not in SUPPLIES)
    faults = pin_faults(macro.pins, reference.pins, signals, dbu)
    count = sum(1 for name in reference.pins if name not in SUPPLIES)
    report.check(count and not faults, f"{count} signal pins as in release 1.1",
                 f"{len(faults)} differ: " + "; ".join(faults[:3]) if faults else "")
    faults = pin_faults(macro.pins, reference.pins, SUPPLIES, dbu)
    stubs = sum(len(reference.pins[name].ports) for name in SUPPLIES if name in reference.pins)
    report.check(stubs and not faults, f"VDD and VSS as in release 1.1, {stubs} ports", "; ".join(faults))

    obstructions = [layer for layer, _ in macro.obstructions if layer != OUTLINE_LAYER]
    print(f"not compared: {len(obstructions)} obstructions on {len(set(obstructions))} layers, "
          f"{skipped_statements(args.lef)} antenna and other pin statements (release 1.1 "
          f"{skipped_statements(args.reference)})")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
