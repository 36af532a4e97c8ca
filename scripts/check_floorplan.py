#!/usr/bin/env python3
"""Hold a placed database and the flow settings to the floorplan and scan targets and to release 1.1's floorplan."""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import floorplan_release  # noqa: E402
import scan_trace  # noqa: E402
import utilization  # noqa: E402

PIN_SIDES = [
    (["cap_*", "replay_start", "dac_*"], "west"),
    (["rec_axis_*", "rpl_axis_*"], "east"),
    (["apb_*", "jtag_*", "test_mode", "scan_en", "scan_in*", "scan_out*", "clk_sample", "rst_sample_n"], "north"),
]
SIGNAL_LAYERS = ("Metal1", "TopMetal1")
PAIRS = {"rpl": [(0, 1), (2, 3), (4, 5), (6, 7)], "rec": [(0, 1), (2, 3)], "coef": [(0, 1)]}
TOWERS = {"A": {"rpl": {0, 1, 2, 3, 4, 5}, "coef": {0, 1}}, "B": {"rec": {0, 1, 2, 3}, "rpl": {6, 7}, "aligner": {0}}}
MIN_SPINE_UM = 100.0
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
# n-well beyond the cells' row edges and beyond the macros' pin edge, as the kit's layouts draw it
CELL_WELL_X = 0.24
CELL_WELL_Y = 0.39
MACRO_WELL = 0.225
SCAN_CHAINS = 12
SCAN_OUT_CLOCK = "clk_sample"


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


def flow_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def rect_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b, tolerance=1e-3):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def covers(outer, inner, tolerance=1e-3):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def grown(rect, x, y):
    return (rect[0] - x, rect[1] - y, rect[2] + x, rect[3] + y)


def kit_rule(name):
    if "PDK_ROOT" not in os.environ:
        sys.exit("check_floorplan: PDK_ROOT is not set, so the kit's rules can't be read")
    with open(os.path.join(os.environ["PDK_ROOT"], KIT_RULES)) as rules:
        return float(json.load(rules)["drc_rules"][name])


def sram_role(name):
    for role in ("rec", "rpl", "coef", "aligner"):
        if f"{role}_collar" in name:
            match = (re.search(rf"u_{role}_collar\\?\[(\d+)\\?\]", name)
                     or re.search(rf"\[(\d+)\\?\][^\[]*u_{role}_collar", name))
            return role, int(match.group(1)) if match else 0
    return None, None


def plain_flop(master):
    """A clocked register with a Q output and no scan input (a clock gate drives GCLK instead)."""
    pins = {t.getName() for t in master.getMTerms()}
    return master.isSequential() and {"CLK", "Q"} <= pins and "SCD" not in pins


def input_loads(net, seen=None):
    """(instance, pin) of every input that a net reaches through buffers, and "port" for an output port."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [(bterm, "port") for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if scan_trace.BUFFER.match(scan_trace.master(iterm.getInst())):
            out = scan_trace.output(iterm.getInst())
            found.extend(input_loads(out.getNet() if out else None, seen))
        else:
            found.append((iterm.getInst(), iterm.getMTerm().getName()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "gnss_rre", "config.mk"))
    parser.add_argument("--reference", default=floorplan_release.REFERENCE, help="release 1.1's floorplan")
    args = parser.parse_args()

    settings = flow_settings(args.config)
    try:
        reference = floorplan_release.read(args.reference)
    except floorplan_release.FloorplanError as error:
        sys.exit(f"check_floorplan: {error}")
    if not os.path.isfile(args.odb):
        sys.exit(f"check_floorplan: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect_um(block.getDieArea(), dbu)
    core = rect_um(block.getCoreArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    report = Report()

    # die
    report.check(abs(width / height - 1.5) < 0.01, "die is 3:2", f"{width:.2f} x {height:.2f} um")

    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]

    # keep-out
    fraction_x = float(settings.get("KEEPOUT_FRACTION_X", "0.2"))
    fraction_y = float(settings.get("KEEPOUT_FRACTION_Y", "0.25"))
    keepout = (die[2] - fraction_x * width, die[3] - fraction_y * height, die[2], die[3])
    print(f"keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}")
    hard = [rect_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    report.check(any(covers(b, keepout) for b in hard), "keep-out has a hard placement blockage")
    obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                  if covers(rect_um(o.getBBox(), dbu), keepout)}
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    signal = routing[routing.index(SIGNAL_LAYERS[0]):routing.index(SIGNAL_LAYERS[1]) + 1]
    missing = [name for name in signal if name not in obstructed]
    report.check(not missing, "keep-out blocks routing on every signal layer", ", ".join(missing))

    intruders = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(rect_um(i.getBBox(), dbu), keepout)]
    report.check(not intruders, "keep-out holds no cell or macro", " ".join(intruders[:5]))
    rows = [r.getName() for r in block.getRows() if overlaps(rect_um(r.getBBox(), dbu), keepout)]
    report.check(not rows, "keep-out holds no row", " ".join(rows[:5]))

    # the n-well of every cell that a row can hold stays NW.b1 from the pll's and the macros'; the
    # floorplan grows the keep-out to whole sites and rows, so its blockage gives the edges
    spacing = kit_rule("NW_b1")
    notch = next((b for b in hard if covers(b, keepout)), keepout)
    site_rows = [(r.getName(), rect_um(r.getBBox(), dbu)) for r in block.getRows()]
    reaches = [(name, box, grown(box, CELL_WELL_X + spacing, CELL_WELL_Y + spacing)) for name, box in site_rows]
    close = [f"{name} to x {box[2]:.2f} y {box[3]:.2f}" for name, box, reach in reaches if overlaps(reach, notch)]
    report.check(not close, f"rows end {spacing:.2f} um (NW.b1) beyond their n-well short of the keep-out",
                 "; ".join(close[:5]))
    macro_wells = [(i.getName(), grown(rect_um(i.getBBox(), dbu), 0.0, MACRO_WELL)) for i in macros]
    close = [f"{name} by {macro}" for name, _, reach in reaches for macro, well in macro_wells if overlaps(reach, well)]
    report.check(not close, f"rows keep their n-well {spacing:.2f} um (NW.b1) from the macros'", "; ".join(close[:3]))

    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(rect_um(sbox, dbu), keepout):
                    layer = sbox.getTechLayer().getName() if sbox.getTechLayer() else "via"
                    shapes.append(f"{net.getName()} {layer}")
    report.check(not shapes, "keep-out holds no supply shape on any layer", ", ".join(sorted(set(shapes))[:5]))

    # release 1.1's floorplan, which release 2.0 keeps; the utilization that results is reported, not judged
    try:
        floorplan_release.compare(block, reference, report)
    except floorplan_release.FloorplanError as error:
        sys.exit(f"check_floorplan: {error}")
    for line in utilization.describe(utilization.measure(block)):
        print(line)

    # pin sides by interface
    misplaced, unplaced = [], []
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [p for p in bterm.getBPins() if p.getPlacementStatus() != "NONE"]
        if not placed:
            unplaced.append(name)
            continue
        box = rect_um(placed[0].getBBox(), dbu)
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(distances, key=distances.get)
        sides[name] = (side, box)
        if overlaps((box[0] - 0.01, box[1] - 0.01, box[2] + 0.01, box[3] + 0.01), keepout, 0.0):
            misplaced.append(f"{name} on the keep-out")
        expected = next((s for patterns, s in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if expected is None:
            misplaced.append(f"{name} has no interface")
        elif side != expected:
            misplaced.append(f"{name} {side} not {expected}")
    report.check(not unplaced, "every pin is placed", " ".join(unplaced[:5]))
    report.check(not misplaced, "pins sit on their interface's side", "; ".join(misplaced[:8]))
    clock = sides.get("clk_sample")
    clock_ok = clock is not None and clock[0] == "north" and keepout[0] - 150.0 <= clock[1][0] <= keepout[0]
    report.check(clock_ok, "clk_sample on the north edge just west of the keep-out",
                 f"x {clock[1][0]:.2f} um" if clock else "not placed")

    # macros: pins face a spine, pairs across one spine, towers west of the keep-out
    placed_macros = {}
    for inst in macros:
        role, index = sram_role(inst.getName())
        box = rect_um(inst.getBBox(), dbu)
        pins = [rect_um(t.getBBox(), dbu) for t in inst.getITerms()
                if t.getSigType() == "SIGNAL" and t.getMTerm().getMPins()]
        bottom = sum(1 for p in pins if p[1] - box[1] < 1.0)
        top = sum(1 for p in pins if box[3] - p[3] < 1.0)
        facing = "north" if top > bottom else "south"
        placed_macros[(role, index)] = (inst, box, facing)
    report.check(len(placed_macros) == 15 and None not in {r for r, _ in placed_macros},
                 "15 macros, each in a collar of the plan", f"{len(placed_macros)} found")
    orientations = sorted({str(i.getOrient()) for i, _, _ in placed_macros.values()})
    report.check(set(orientations) <= {"R0", "MX"}, "macros are upright or mirrored in y", ", ".join(orientations))

    def spine_beyond(box, facing):
        if facing == "north":
            spine = (box[0], box[3], box[2], min(box[3] + MIN_SPINE_UM, core[3]))
        else:
            spine = (box[0], max(box[1] - MIN_SPINE_UM, core[1]), box[2], box[1])
        blocked = [o for o, ob, _ in placed_macros.values() if overlaps(ob, spine)]
        return spine[3] - spine[1] >= MIN_SPINE_UM - 1e-3 and not blocked

    walled = [f"{r}{i}" for (r, i), (_, box, facing) in placed_macros.items() if not spine_beyond(box, facing)]
    report.check(not walled, f"every macro's pins face a spine of {MIN_SPINE_UM:.0f} um or more", " ".join(walled))

    unpaired = []
    for role, pairs in PAIRS.items():
        for low, high in pairs:
            if (role, low) not in placed_macros or (role, high) not in placed_macros:
                unpaired.append(f"{role}{low}/{high} missing")
                continue
            boxes = sorted([placed_macros[(role, low)], placed_macros[(role, high)]], key=lambda m: m[1][1])
            (_, lower, lower_facing), (_, upper, upper_facing) = boxes
            same_column = abs(lower[0] - upper[0]) < 100.0
            if not (same_column and lower_facing == "north" and upper_facing == "south"):
                unpaired.append(f"{role}{low}/{high}")
    report.check(not unpaired, "each pair faces across one spine", " ".join(unpaired))

    strays = []
    columns = {}
    for tower, members in TOWERS.items():
        boxes = [placed_macros[(r, i)][1] for r, indices in members.items() for i in indices if (r, i) in placed_macros]
        columns[tower] = (min(b[0] for b in boxes), max(b[2] for b in boxes)) if boxes else (0.0, 0.0)
        for box in boxes:
            if box[0] < columns[tower][0] - 1e-3 or box[2] - columns[tower][0] > 785.0 + 1e-3:
                strays.append(tower)
    report.check(not strays and columns["A"][1] <= columns["B"][0] and columns["B"][1] <= keepout[0],
                 "two towers, tower B west of the keep-out",
                 f"A {columns['A'][0]:.2f}-{columns['A'][1]:.2f}, B {columns['B'][0]:.2f}-{columns['B'][1]:.2f} um")

    # routing layers
    bottom_layer = settings.get("MIN_ROUTING_LAYER", "")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.check(bottom_layer in signal and top_layer == SIGNAL_LAYERS[1],
                 f"signals routed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}", f"flow sets {bottom_layer} to {top_layer}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            layers = [path.layer]
            while paths.getNextShape(shape):
                layers.append(shape.layer)
            if any(layer is not None and layer.getName() not in signal for layer in layers):
                high.add(net.getName())
    report.check(not high, "no signal wire outside the signal layers", " ".join(sorted(high)[:5]))

    # scan flops, by function, since repair may resize them
    scan_flops = [inst for inst in cells if scan_trace.is_scan_flop(inst.getMaster())]
    scan_masters = Counter(scan_trace.master(inst) for inst in scan_flops)
    plain = Counter(scan_trace.master(inst) for inst in cells if plain_flop(inst.getMaster()))
    report.check(bool(scan_flops), "flops are scan flops",
                 ", ".join(f"{m} {n}" for m, n in sorted(scan_masters.items())) or "none found")
    report.check(not plain, "no flop without a scan input", ", ".join(f"{m} {n}" for m, n in sorted(plain.items())))

    # scan chains, traced from each scan_in port through the scan inputs
    cache = {}
    chains, faults = [], []
    for index in range(SCAN_CHAINS):
        traced, fault = scan_trace.trace(block, index)
        chains.append(scan_trace.describe(traced, cache))
        if fault:
            faults.append(f"chain {index}: {fault}")
    report.check(not faults, f"{SCAN_CHAINS} scan chains run from scan_in through the scan inputs to scan_out",
                 "; ".join(faults[:4]))

    listed = Counter(cell[0] for chain in chains for cell in chain if cell[1] == "flop")
    flops = [scan_trace.unescape(i.getName()) for i in scan_flops]
    missing = [name for name in flops if name not in listed]
    repeated = [name for name, count in listed.items() if count > 1]
    report.check(not missing and not repeated, "every scan flop in exactly one chain",
                 f"{len(missing)} in none ({' '.join(missing[:3])}), {len(repeated)} in several"
                 if missing or repeated else f"{len(flops)} flops")

    lengths = [sum(1 for cell in chain if cell[1] == "flop") for chain in chains]
    lockup_counts = [sum(1 for cell in chain if cell[1] == "lockup") for chain in chains]
    print("scan chain lengths " + " ".join(map(str, lengths)) + ", lockups " + " ".join(map(str, lockup_counts)))
    report.check(max(lengths) - min(lengths) <= 1, "scan chain lengths within one flop",
                 f"{min(lengths)} to {max(lengths)}")

    ends = [f"chain {i} ({chain[-1][0]})" for i, chain in enumerate(chains)
            if chain and scan_trace.FIRST_STAGE in chain[-1][0]]
    report.check(not ends, "no chain ends on a synchronizer's first stage", "; ".join(ends))

    # scan_out is timed from clk_sample, whose tree is later than the other clocks' trees
    foreign = [f"chain {i} ({chain[-1][0]} on {chain[-1][2]})" for i, chain in enumerate(chains)
               if chain and (chain[-1][1] != "flop" or chain[-1][2] != SCAN_OUT_CLOCK)]
    report.check(not foreign, f"every chain ends on a {SCAN_OUT_CLOCK} flop",
                 f"{len(foreign)} do not, " + "; ".join(foreign[:4]) if foreign else "")

    crowded = []
    for inst in scan_flops:
        if scan_trace.FIRST_STAGE not in inst.getName():
            continue
        loads = input_loads(inst.findITerm("Q").getNet())
        seconds = [load for load in loads if load[1] == "D" and scan_trace.is_scan_flop(load[0].getMaster())]
        scan_inputs = [load for load in loads if load[1] == "SCD" and scan_trace.is_scan_flop(load[0].getMaster())]
        others = [load for load in loads if load not in seconds + scan_inputs]
        if len(seconds) != 1 or len(scan_inputs) > 1 or others:
            crowded.append(f"{scan_trace.unescape(inst.getName())} feeds "
                           + " ".join(f"{scan_trace.unescape(i.getName())}/{pin}" for i, pin in loads if (i, pin) not in seconds))
    report.check(not crowded, "a synchronizer's first stage feeds only its second stage and one scan input",
                 "; ".join(crowded[:4]))

    late = []
    for index, chain in enumerate(chains):
        edges = [cell[3] for cell in chain if cell[1] == "flop"]
        first_rise = edges.index("rise") if "rise" in edges else len(edges)
        late += [f"chain {index} flop {position}" for position, edge in enumerate(edges)
                 if edge != "rise" and position > first_rise]
    report.check(not late, "falling-edge flops only at a chain's head", "; ".join(late[:4]))

    unlocked = []
    for index, chain in enumerate(chains):
        for position, (before, after) in enumerate(zip(chain, chain[1:])):
            if before[1] == "flop" and after[1] == "flop" and (before[2], before[4]) != (after[2], after[4]):
                unlocked.append(f"chain {index} after {before[0]}")
            if after[1] == "lockup" and (before[1] != "flop" or (before[2], before[4]) != (after[2], after[4])
                                         or after[3] != "low"):
                unlocked.append(f"chain {index}: {after[0]} not clocked low by the flop before it")
    report.check(not unlocked, "a lockup latch at every clock or branch change, open while the clock before it is low",
                 "; ".join(unlocked[:4]))

    enables = [name for name, inst in ((scan_trace.unescape(i.getName()), i) for i in scan_flops)
               if scan_trace.port_source(inst.findITerm("SCE").getNet()) != "scan_en"]
    report.check(not enables, "every scan enable on scan_en",
                 f"{len(enables)} not ({' '.join(enables[:3])})" if enables else "")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
