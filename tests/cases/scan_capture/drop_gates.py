#!/usr/bin/env python3
"""Copy of a chain definition that gives every gated flop its free clock, which the capture check must reject."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.definition) as handle:
        data = json.load(handle)
    dropped = 0
    for chain in data["chains"]:
        for cell in chain["cells"]:
            if cell["kind"] == "flop" and cell.get("branch", cell["clock"]) != cell["clock"]:
                cell["branch"] = cell["clock"]
                dropped += 1
    if dropped == 0:
        sys.exit(f"drop_gates: {args.definition} has no flop behind a clock gate")

    data["generated_by"] = f"tests/cases/scan_capture/drop_gates.py from {args.definition}"
    with open(args.output, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    print(f"drop_gates: {dropped} gated flops given their free clock")


if __name__ == "__main__":
    main()
