#!/usr/bin/env python3
"""Copy a GDS or SPEF file with its build date replaced by a fixed one.

The GDS writer stamps the library and every structure with the time of writing, and the SPEF
writer puts it in the *DATE header line, so two builds of the same layout differ only there. The
hand-off copies carry the fixed date instead, which makes their checksums repeatable.
"""

import argparse
import datetime
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
INT2 = 0x02
ENDLIB = 0x04


def gds(source, target, date):
    stamp = struct.pack(">6H", date.year, date.month, date.day, date.hour, date.minute, date.second) * 2
    data = bytearray(source.read())
    position = 0
    stamped = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {position} runs past the file")
        if kind in (BGNLIB, BGNSTR):
            if datatype != INT2 or length != 28:
                raise ValueError(f"date record of type {datatype} and {length} bytes at byte {position}")
            data[position + 4:position + 28] = stamp
            stamped += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    target.write(data)
    return stamped


def spef(source, target, date):
    text = date.strftime("%H:%M:%S %A %B %d, %Y")
    stamped = 0
    for number, line in enumerate(source):
        if number < 20 and line.startswith(b"*DATE "):
            line = b'*DATE "' + text.encode() + b'"\n'
            stamped += 1
        target.write(line)
    return stamped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--date", required=True, help="ISO date and time, for example 2026-12-27T00:00:00")
    args = parser.parse_args()

    date = datetime.datetime.fromisoformat(args.date)
    kind = "gds" if args.source.endswith(".gds") else "spef" if args.source.endswith(".spef") else None
    if kind is None:
        sys.exit(f"fixed_date: {args.source} is neither GDS nor SPEF")
    try:
        with open(args.source, "rb") as source, open(args.target, "wb") as target:
            stamped = gds(source, target, date) if kind == "gds" else spef(source, target, date)
    except ValueError as error:
        sys.exit(f"fixed_date: {args.source}: {error}")
    if not stamped:
        sys.exit(f"fixed_date: {args.source} has no date to replace")
    print(f"fixed_date: {args.target}, {stamped} dates set to {date.isoformat()}")


if __name__ == "__main__":
    main()
