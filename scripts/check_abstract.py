#!/usr/bin/env python3
"""Hold the block's LEF abstract to its notch at the PLL keep-out, its pin edges and its supply stubs.

Each supply pin is a TopMetal2 stub from its own strap to the south or north die edge.
"""

import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

TAP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# tap x as a share of the die width
TAP_SHARES = {"south": (1 / 6, 1 / 2, 5 / 6), "north": (1 / 5, 3 / 5)}
SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
SKIPPED_PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}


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


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].split():
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, word = next(self.stream)
        except StopIteration:
            raise LefError(f"{self.path} ends early")
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        raise LefError(f"{self.path} line {self.line}: {text}")


def read_shapes(reader, dbu, end_words):
    """LAYER and RECT statements up to END; every other statement is refused, so no shape goes unseen."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement()
            layer = words[0]
        elif word == "RECT":
            words = reader.statement()
            if len(words) != 4 or layer is None:
                reader.fail(f"RECT {' '.join(words)} is not a plain rectangle on a layer")
            try:
                rect = tuple(round(float(value) * dbu) for value in words)
            except ValueError:
                reader.fail(f"RECT {' '.join(words)} is not numeric")
            shapes.append((layer, rect))
        else:
            reader.fail(f"{word} in {end_words} is not read by this check")


def read_lef(path):
    reader = Reader(path)
    dbu = None
    macros = {}
    while True:
        try:
            reader.line, word = next(reader.stream)
        except StopIteration:
            break
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != "UNITS":
                        reader.fail("UNITS not closed")
                    break
                words = reader.statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"]:
                    dbu = int(words[1])
        elif word == "MACRO":
            if dbu is None:
                reader.fail("MACRO before UNITS")
            macro = Macro(reader.next())
            macros[macro.name] = macro
            read_macro(reader, macro, dbu)
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END without LIBRARY")
            break
        else:
            reader.fail(f"{word} is not read by this check")
    return dbu, macros


def read_macro(reader, macro, dbu):
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != macro.name:
                reader.fail(f"END of macro {macro.name} expected")
            return
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"SIZE {' '.join(words)}")
            macro.size = (round(float(words[0]) * dbu), round(float(words[2]) * dbu))
        elif word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            words = reader.statement()
            if word == "ORIGIN" and words != ["0", "0"]:
                reader.fail(f"ORIGIN {' '.join(words)}")
        elif word == "PIN":
            pin = Pin(reader.next())
            macro.pins[pin.name] = pin
            read_pin(reader, pin, dbu)
        elif word == "OBS":
            macro.obstructions += read_shapes(reader, dbu, "OBS")
        else:
            reader.fail(f"{word} in MACRO is not read by this check")


def read_pin(reader, pin, dbu):
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != pin.name:
                reader.fail(f"END of pin {pin.name} expected")
            return
        if word == "PORT":
            pin.ports.append(read_shapes(reader, dbu, f"PORT of {pin.name}"))
        elif word in SKIPPED_PIN_STATEMENTS or word.startswith("ANTENNA"):
            words = reader.statement()
            if word == "DIRECTION":
                pin.direction = words[0]
            elif word == "USE":
                pin.use = words[0]
        else:
            reader.fail(f"{word} in PIN {pin.name} is not read by this check")


def pin_plan(path):
    """Edge of every signal pin, from its rectangle in release 1.1's floorplan reference, where the pin script places it."""
    die = None
    plan = []
    with open(path) as reference:
        for number, line in enumerate(reference, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "pin":
                if die is None or len(words) != 7:
                    raise LefError(f"{path}:{number}: pin line not read: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in words[3:7])
                sides = [side for side, on_edge in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                                     ("south", y0 == die[1]), ("north", y1 == die[3])) if on_edge]
                if len(sides) != 1:
                    raise LefError(f"{path}:{number}: pin {words[1]} on {len(sides)} edges")
                plan.append((words[1], sides[0]))
    if not plan:
        raise LefError(f"{path}: no pin found")
    return plan


def glob(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def closer(a, b, distance):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return dx * dx + dy * dy < distance * distance


def database_metal(db, block, layer):
    """Shapes of every net on one layer: special wiring with its vias, and block pins.

    Routed signal wiring and cell geometry on the layer are returned as a list of owners, since their
    shapes are not read here.
    """
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer() == layer:
                        shapes.append((net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes += [(net.getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                           for b in via.getBoxes() if b.getTechLayer() == layer]
    for bterm in block.getBTerms():
        net = bterm.getNet()
        shapes += [(net.getName() if net else bterm.getName(), (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
                   for pin in bterm.getBPins() for b in pin.getBoxes() if b.getTechLayer() == layer]

    unread = []
    decoder = odb.dbWireDecoder()
    layered = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.VIA, decoder.TECH_VIA)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == decoder.END_DECODE:
                break
            if operation in layered and decoder.getLayer() == layer:
                unread.append(f"routing of {net.getName()}")
                break
    for library in db.getLibs():
        for master in library.getMasters():
            geometry = list(master.getObstructions())
            geometry += [g for term in master.getMTerms() for pin in term.getMPins() for g in pin.getGeometry()]
            if any(g.getTechLayer() == layer for g in geometry):
                unread.append(f"master {master.getName()}")
    return list(dict.fromkeys(shapes)), unread


def grid_metal(path, layer_name, dbu):
    """Shapes of the nets from a file of lines: net, layer, x0, y0, x1, y1 in um."""
    shapes = []
    with open(path) as grid:
        for number, line in enumerate(grid, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if len(words) != 6:
                    raise ValueError
                rect = tuple(round(float(value) * dbu) for value in words[2:])
            except ValueError:
                raise LefError(f"{path} line {number}: not a net, a layer and a rectangle: {line.strip()}")
            if words[1] == layer_name:
                shapes.append((words[0], rect))
    if not shapes:
        raise LefError(f"{path}: no {layer_name} shape")
    return shapes


def microns(rect, dbu):
    return "(" + ", ".join(f"{value / dbu}" for value in rect) + ")"


def check_stubs(report, macro, metal, unread, sources, spacing, die, dbu):
    """Each rail's pin is five stubs from its own strap to the die edge, clear of every other shape."""
    height = die[3]
    abstract = [("OBS", rect) for layer, rect in macro.obstructions if layer == TAP_LAYER]
    abstract += [(f"PIN {pin.name}", rect) for pin in macro.pins.values() for port in pin.ports
                 for layer, rect in port if layer == TAP_LAYER]
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            report.check(False, f"{name} is a pin")
            continue
        rects = [(layer, rect) for port in pin.ports for layer, rect in port]
        stubs = [rect for layer, rect in rects if layer == TAP_LAYER]
        south = [stub for stub in stubs if stub[1] == die[1]]
        north = [stub for stub in stubs if stub[3] == height]

        # shapes and edges
        faults = []
        if pin.use != use:
            faults.append(f"USE {pin.use}")
        if len(rects) != len(stubs):
            faults.append(f"{len(rects) - len(stubs)} shapes off {TAP_LAYER}")
        if len(stubs) != sum(len(shares) for shares in TAP_SHARES.values()):
            faults.append(f"{len(stubs)} shapes")
        faults += [f"{microns(stub, dbu)} not on the die edge" for stub in stubs
                   if not inside(stub, die) or (stub not in south and stub not in north)]
        if len(south) != len(TAP_SHARES["south"]) or len(north) != len(TAP_SHARES["north"]):
            faults.append(f"{len(south)} on the south edge and {len(north)} on the north edge")
        report.check(not faults, f"{name} is five {TAP_LAYER} stubs, three on the south edge and two on the north edge",
                     "; ".join(faults))

        # own straps
        straps = [rect for net, rect in metal if net == name and rect[2] - rect[0] > rect[3] - rect[1]]
        faults = [f"{microns(stub, dbu)} touches no {name} strap" for stub in stubs
                  if not any(touches(stub, strap) for strap in straps)]
        report.check(stubs and not faults, f"{name} stubs reach their own {TAP_LAYER} straps",
                     "; ".join(faults[:5]))

        # spacing to the abstract's other shapes, where a stub's own strap may abut it
        faults = []
        for stub in stubs:
            others = list(abstract)
            others.remove((f"PIN {name}", stub))
            for owner, rect in others:
                if not closer(stub, rect, spacing):
                    continue
                if touches(stub, rect) and not overlaps(stub, rect) and any(inside(rect, strap) for strap in straps):
                    continue
                faults.append(f"{owner} {microns(rect, dbu)} by {microns(stub, dbu)}")
        report.check(stubs and not faults,
                     f"{name} stubs clear of the abstract's other {TAP_LAYER} shapes by {spacing / dbu} um",
                     f"{len(faults)} too close: " + "; ".join(faults[:5]) if faults else "")

        # spacing to other nets in the database
        faults = [f"{net} {microns(rect, dbu)} by {microns(stub, dbu)}" for stub in stubs for net, rect in metal
                  if net != name and closer(stub, rect, spacing)]
        faults = [f"{len(faults)} too close: " + "; ".join(faults[:5])] if faults else []
        if unread:
            faults.append(f"{TAP_LAYER} not read: " + ", ".join(unread[:5]))
        report.check(stubs and not faults,
                     f"{name} stubs clear of other nets' {TAP_LAYER} in the database by {spacing / dbu} um",
                     "; ".join(faults))

        # sign-off feed points
        points = sources.get(name, [])
        faults = []
        for layer, x, y in points:
            point = (round(x * dbu), round(y * dbu))
            holders = [stub for stub in stubs if stub[0] <= point[0] <= stub[2] and stub[1] <= point[1] <= stub[3]]
            if layer != TAP_LAYER or len(holders) != 1:
                faults.append(f"sign-off feed point {layer} ({x}, {y}) in {len(holders)} stubs")
        for stub in stubs:
            held = [(x, y) for layer, x, y in points if layer == TAP_LAYER
                    and stub[0] <= round(x * dbu) <= stub[2] and stub[1] <= round(y * dbu) <= stub[3]]
            if len(held) != 1:
                faults.append(f"{microns(stub, dbu)} holds {len(held)} sign-off feed points")
        report.check(stubs and not faults, f"{name} stubs hold one sign-off feed point each", "; ".join(faults[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--odb", required=True, help="database of the same floorplan: keep-out, straps, layers")
    parser.add_argument("--pins", default="flow/gnss_rre/floorplan_1_1.txt", help="floorplan reference with the rectangle of every signal pin")
    parser.add_argument("--sources", default="signoff/gnss_rre.toml", help="sign-off configuration with the IR feed points")
    parser.add_argument("--grid", help="the nets' TopMetal2 shapes from this file instead of the database, for a "
                        "database whose grid is not the abstract's")
    args = parser.parse_args()

    for path in (args.lef, args.odb, args.pins, args.sources) + ((args.grid,) if args.grid else ()):
        if not os.path.isfile(path):
            sys.exit(f"check_abstract: no file {path}")
    try:
        lef_dbu, macros = read_lef(args.lef)
        plan = pin_plan(args.pins)
    except LefError as error:
        sys.exit(f"check_abstract: {error}")
    with open(args.sources, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    if lef_dbu != dbu:
        sys.exit(f"check_abstract: {args.lef} has {lef_dbu} units per micron, the database {dbu}")
    if block.getName() not in macros:
        sys.exit(f"check_abstract: {args.lef} has no macro {block.getName()}")
    macro = macros[block.getName()]
    report = Report()

    box = block.getDieArea()
    die = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    width, height = die[2], die[3]
    size = " x ".join(f"{value / dbu}" for value in macro.size or ())
    report.check(die[:2] == (0, 0) and macro.size == (width, height), "macro size is the die",
                 f"SIZE {size} um, die {width / dbu} x {height / dbu} um")

    corner = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    corner = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in corner if b.xMax() == width and b.yMax() == height]
    if len(corner) != 1:
        sys.exit(f"check_abstract: {len(corner)} hard placement blockages at the north-east corner of {args.odb}")
    keepout = corner[0]
    print(f"keep-out {(keepout[2] - keepout[0]) / dbu} x {(keepout[3] - keepout[1]) / dbu} um "
          f"from ({keepout[0] / dbu}, {keepout[1] / dbu})")

    layer_types = {layer.getName(): layer.getType() for layer in tech.getLayers()}
    overlap_layers = [name for name, kind in layer_types.items() if kind == "OVERLAP"]
    routing = [name for name, kind in layer_types.items() if kind == "ROUTING"]
    if len(overlap_layers) != 1:
        sys.exit(f"check_abstract: {len(overlap_layers)} overlap layers in the technology")
    overlap_layer = overlap_layers[0]

    # outline
    outline = [rect for layer, rect in macro.obstructions if layer == overlap_layer]
    stray = [rect for rect in outline if not inside(rect, die) or overlaps(rect, keepout)]
    covered = union_area(outline)
    expected = area(die) - area(keepout)
    report.check(outline and not stray and covered == expected,
                 f"{overlap_layer} outline is the die less the keep-out",
                 f"{len(outline)} rectangles, {covered / dbu ** 2:.1f} of {expected / dbu ** 2:.1f} um2 covered, "
                 f"{len(stray)} outside the die or in the keep-out")

    # notch
    shapes = [("OBS", layer, rect) for layer, rect in macro.obstructions if layer != overlap_layer]
    shapes += [(f"PIN {pin.name}", layer, rect) for pin in macro.pins.values() for port in pin.ports
               for layer, rect in port]
    unknown = sorted({layer for _, layer, _ in shapes if layer not in layer_types})
    report.check(not unknown, "every shape on a layer of the technology", ", ".join(unknown))
    intruders = [shape for shape in shapes if overlaps(shape[2], keepout)]
    detail = "; ".join(f"{owner} {layer} {tuple(v / dbu for v in rect)}" for owner, layer, rect in intruders[:5])
    report.check(not intruders, f"keep-out empty on every layer ({len(shapes)} shapes)",
                 f"{len(intruders)} inside: {detail}" if intruders else "")
    obstructed = {layer for owner, layer, _ in shapes if owner == "OBS"}
    bare = [layer for layer in routing if layer not in obstructed]
    report.check(not bare, f"obstructions on every routing layer ({len(routing)})", ", ".join(bare))

    # signal pins on the edges where release 1.1 has them
    edges = {"west": lambda r: r[0] == 0, "east": lambda r: r[2] == width,
             "south": lambda r: r[1] == 0, "north": lambda r: r[3] == height}
    signals = [pin for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")]
    misplaced = []
    for pin in signals:
        sides = {side for pattern, side in plan if glob(pattern).match(pin.name)}
        rects = [rect for port in pin.ports for _, rect in port]
        if len(sides) != 1:
            misplaced.append(f"{pin.name} planned on {len(sides)} edges")
        elif not rects or not all(edges[next(iter(sides))](rect) for rect in rects):
            misplaced.append(f"{pin.name} not on the {next(iter(sides))} edge")
    report.check(signals and not misplaced, f"{len(signals)} signal pins on their planned edges",
                 "; ".join(misplaced[:8]) + (f" and {len(misplaced) - 8} more" if len(misplaced) > 8 else ""))
    # that every pin of release 1.1 is present is held by scripts/compare_abstract.py, pin by pin

    tap_layer = tech.findLayer(TAP_LAYER)
    if args.grid:
        try:
            metal, unread = grid_metal(args.grid, TAP_LAYER, dbu), []
        except LefError as error:
            sys.exit(f"check_abstract: {error}")
    else:
        metal, unread = database_metal(db, block, tap_layer)
    print(f"{TAP_LAYER} of the nets from {args.grid or args.odb}: {len(metal)} shapes")
    check_stubs(report, macro, metal, unread, sources, tap_layer.getSpacing(), die, dbu)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
