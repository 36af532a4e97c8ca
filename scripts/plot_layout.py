import argparse
import re
import struct
import zlib

import odb

CORE = (245, 245, 235)
BLOCKAGE = (255, 200, 200)
MACRO = (120, 140, 200)
MACRO_PIN = (200, 30, 30)
CELL = (60, 160, 60)
PORT = (0, 0, 0)
MARK = (20, 20, 20)
STRAPS = {"TopMetal1": (230, 150, 0), "TopMetal2": (150, 0, 200)}


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    parser.add_argument("--straps", action="store_true", help="draw the TopMetal1 and TopMetal2 supply straps")
    parser.add_argument("--mark", help="draw the cells whose names match this regular expression in black, grown by 4 um")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = dbu * args.um_per_pixel
    die = block.getDieArea()
    width = int(die.xMax() / scale) + 1
    height = int(die.yMax() / scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # paint a box in dbu, with y up
    def paint(box, color, alpha=1.0, grow=0):
        x0 = max(0, int((box.xMin() - grow) / scale))
        x1 = min(width - 1, int((box.xMax() + grow) / scale))
        y0 = max(0, int((box.yMin() - grow) / scale))
        y1 = min(height - 1, int((box.yMax() + grow) / scale))
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                if alpha >= 1.0:
                    row[x] = color
                else:
                    row[x] = tuple(int(old * (1 - alpha) + new * alpha) for old, new in zip(row[x], color))

    paint(block.getCoreArea(), CORE)
    for blockage in block.getBlockages():
        paint(blockage.getBBox(), BLOCKAGE)

    # macros with their signal pin edges, then standard cells
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            paint(inst.getBBox(), MACRO)
            for term in inst.getITerms():
                if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins():
                    paint(term.getBBox(), MACRO_PIN, grow=2 * dbu)
    # fill cells would cover the whole core, so they are left out
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() == "CORE_SPACER":
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        paint(inst.getBBox(), CELL, alpha=0.35)
    if args.mark:
        pattern = re.compile(args.mark)
        marked = [inst for inst in block.getInsts() if pattern.search(inst.getName())]
        if not marked:
            raise SystemExit(f"plot_layout: no cell matches {args.mark}")
        for inst in marked:
            paint(inst.getBBox(), MARK, grow=4 * dbu)
        print(f"plot_layout: {len(marked)} cells marked")

    # top supply straps
    for net in block.getNets():
        if not args.straps or not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in STRAPS:
                    paint(shape, STRAPS[layer.getName()], alpha=0.5)

    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            paint(pin.getBBox(), PORT, grow=3 * dbu)

    write_png(args.picture, image)
    print(f"{args.picture}: {width} x {height} pixels at {args.um_per_pixel} um a pixel")


if __name__ == "__main__":
    main()
