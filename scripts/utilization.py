#!/usr/bin/env python3
"""Utilization of a database by the plan's count and by sign-off's, and the die that the target implies."""

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ASPECT = 1.5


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


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def kind(master):
    name = master.getName()
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType() == "CORE_SPACER" or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler"
    return "macro" if master.isBlock() else "cell"


def plan_figures(width, height, counted, margin_x, margin_y, fraction_x, fraction_y, site, row):
    core = (margin_x, margin_y, width - margin_x, height - margin_y)
    keepout = (snap_down(width * (1.0 - fraction_x), margin_x, site),
               snap_down(height * (1.0 - fraction_y), margin_y, row), width, height)
    usable = area(core) - area(intersection(core, keepout))
    return 100.0 * counted / usable, keepout


def outline(counted, target, settings, site, row):
    margin_x = float(settings.get("CORE_MARGIN_X", "10.08"))
    margin_y = float(settings.get("CORE_MARGIN_Y", "11.34"))
    fraction_x = float(settings.get("KEEPOUT_FRACTION_X", "0.2"))
    fraction_y = float(settings.get("KEEPOUT_FRACTION_Y", "0.25"))

    # exact 3:2 die with the keep-out unsnapped, by bisection on the height
    low, high = 10.0, 20000.0
    for _ in range(100):
        height = (low + high) / 2.0
        width = ASPECT * height
        core_area = (width - 2 * margin_x) * (height - 2 * margin_y)
        keepout_area = (fraction_x * width - margin_x) * (fraction_y * height - margin_y)
        if 100.0 * counted / (core_area - keepout_area) > target:
            low = height
        else:
            high = height
    print(f"outline at {target:.1f}%: {ASPECT * high:.2f} x {high:.2f} um before rounding")

    # whole rows in the core, whole sites across it; the keep-out snaps outward as the floorplan does
    rows = math.ceil((high - 2 * margin_y) / row - 1e-9)
    while True:
        height = round(2 * margin_y + rows * row, 3)
        width = round(2 * margin_x + math.ceil((ASPECT * height - 2 * margin_x) / site - 1e-9) * site, 3)
        utilization, keepout = plan_figures(width, height, counted, margin_x, margin_y,
                                            fraction_x, fraction_y, site, row)
        if utilization <= target + 1e-9:
            break
        rows += 1
    print(f"outline on the placement grid: DIE_WIDTH {width:.2f} DIE_HEIGHT {height:.2f} um "
          f"({rows} rows of {row:.2f} um, aspect {width / height:.4f}), "
          f"keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}, "
          f"utilization by the plan {utilization:.2f}%")


def measure(block):
    """Areas by kind, and the utilization by the plan's count and by sign-off's."""
    dbu = block.getDbUnitsPerMicron()
    die = rect_um(block.getDieArea(), dbu)
    core = rect_um(block.getCoreArea(), dbu)

    # the keep-out is the hard blockage that holds the die's north-east corner
    corner = [rect_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    corner = [b for b in corner if abs(b[2] - die[2]) < 1e-3 and abs(b[3] - die[3]) < 1e-3]
    if not corner:
        sys.exit("utilization: no hard placement blockage at the north-east corner")
    keepout = max(corner, key=area)

    areas = {"cell": 0.0, "macro": 0.0, "tap": 0.0, "filler": 0.0}
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        group = kind(inst.getMaster())
        # the scan flops' own ties hold their scan pins only until the chains are stitched
        if inst.getName().startswith("scan_tie_"):
            group = "filler"
        areas[group] += area(rect_um(inst.getBBox(), dbu))
        counts[group] += 1

    counted = areas["cell"] + areas["macro"]
    core_area = area(core)
    usable = core_area - area(intersection(core, keepout))
    return {"die": die, "core": core, "keepout": keepout, "areas": areas, "counts": counts, "counted": counted,
            "core_area": core_area, "usable": usable, "plan": 100.0 * counted / usable,
            "signoff": 100.0 * (counted + areas["tap"]) / core_area}


def describe(figures):
    die, core, keepout = figures["die"], figures["core"], figures["keepout"]
    areas, counts = figures["areas"], figures["counts"]
    return [
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[0]:.2f} {core[1]:.2f} "
        f"{core[2]:.2f} {core[3]:.2f}, keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}",
        f"cells {areas['cell']:.0f} um2 ({counts['cell']}), macros {areas['macro']:.0f} um2 ({counts['macro']}), "
        f"taps {areas['tap']:.0f} um2 ({counts['tap']}), fill, decap and scan placeholder ties left out "
        f"{areas['filler']:.0f} um2 ({counts['filler']})",
        f"core {figures['core_area']:.0f} um2, core less keep-out {figures['usable']:.0f} um2",
        f"utilization by the plan {figures['plan']:.2f}% (cells and macros over the core less the keep-out)",
        f"utilization by sign-off {figures['signoff']:.2f}% (cells, taps and macros over the core)",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("--target", type=float, nargs="?", const=-1.0,
                        help="planned utilization in percent, the flow's PLAN_UTILIZATION if given bare")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    parser.add_argument("--outline", action="store_true", help="print the die that the target implies")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "gnss_rre", "config.mk"))
    args = parser.parse_args()

    settings = flow_settings(args.config)
    if args.target == -1.0:
        args.target = float(settings["PLAN_UTILIZATION"])
    if not os.path.isfile(args.odb):
        sys.exit(f"utilization: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    figures = measure(block)
    for line in describe(figures):
        print(line)
    plan = figures["plan"]

    if args.outline:
        site = block.getRows()[0].getSite() if block.getRows() else None
        dbu = block.getDbUnitsPerMicron()
        site_width = site.getWidth() / dbu if site else 0.48
        row_height = site.getHeight() / dbu if site else 3.78
        outline(figures["counted"], args.target or float(settings.get("PLAN_UTILIZATION", "52")), settings,
                site_width, row_height)

    if args.target is not None:
        ok = abs(plan - args.target) <= args.tolerance
        print(f"{'pass' if ok else 'FAIL'}  utilization by the plan {plan:.2f}%, "
              f"target {args.target:.1f} +- {args.tolerance:.1f} points")
        sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
