#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

GENERATOR = "scripts/model_check_table.py"
CORNERS = ["slow", "typ", "fast"]
HEADER = ["group", "check", "clock", "corner", "model (ns)", "block (ns)", "difference (ns)", "result"]


def rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    needed = {"corner", "group", "check", "clock", "model (ns)", "block (ns)", "largest difference (ns)", "result"}
    if not reader.fieldnames or not needed <= set(reader.fieldnames):
        raise SystemExit(f"model_check_table: FAIL {path} lacks the columns {sorted(needed)}")
    return list(reader)


def main():
    parser = argparse.ArgumentParser(description="model check tables of the three corners as one reStructuredText table")
    parser.add_argument("--work", type=Path, required=True, help="folder with liberty_check_CORNER.tsv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.unlink(missing_ok=True)

    table = {}
    for corner in CORNERS:
        path = arguments.work / f"liberty_check_{corner}.tsv"
        if not path.is_file():
            print(f"model_check_table: FAIL {path} missing")
            return 1
        for row in rows(path):
            if row["corner"] != corner:
                print(f"model_check_table: FAIL {path} holds a row of corner {row['corner']}")
                return 1
            key = (row["group"], row["check"], row["clock"])
            table.setdefault(key, {})[corner] = row

    body = []
    for key in table:
        for corner in CORNERS:
            row = table[key].get(corner)
            if row is None:
                print(f"model_check_table: FAIL {key} has no row at {corner}")
                return 1
            clock = f"``{row['clock']}``" if row["clock"] else ""
            body.append([row["group"], row["check"], clock, corner, row["model (ns)"], row["block (ns)"],
                         row["largest difference (ns)"], row["result"]])
    widths = [max(len(cell) for cell in column) for column in zip(HEADER, *body)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    text = [f".. written by {GENERATOR} from the model checks of run {arguments.run}", "", rule, line(HEADER), rule]
    text += [line(cells) for cells in body]
    text += [rule, ""]
    arguments.out.write_text("\n".join(text))
    failed = sum(1 for cells in body if cells[-1] != "pass")
    print(f"model_check_table: {len(body)} rows, {failed} not passing, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
