#!/usr/bin/env python3
"""Scan chains between the chain definition and the ECO script's one line per cell."""

import argparse
import json
import sys


def export(definition, out):
    for chain in definition["chains"]:
        for cell in chain["cells"]:
            name = cell["name"].replace("[", "\\[").replace("]", "\\]")
            out.write(f"{chain['index']} {{{name}}} {cell['kind']} {{{cell['branch']}}}\n")


def tcl_words(line):
    words = []
    rest = line.strip()
    while rest:
        if rest.startswith("{"):
            end = rest.index("}")
            words.append(rest[1:end])
            rest = rest[end + 1:].strip()
        else:
            word, _, rest = rest.partition(" ")
            words.append(word)
            rest = rest.strip()
    return words


def merge(definition, lines):
    old = {cell["name"]: cell for chain in definition["chains"] for cell in chain["cells"]}
    order = {}
    for line in lines:
        if not line.strip():
            continue
        index, name, kind, branch = tcl_words(line)
        name = name.replace("\\[", "[").replace("\\]", "]")
        order.setdefault(int(index), []).append((name, kind, branch))
    if sorted(order) != sorted(chain["index"] for chain in definition["chains"]):
        sys.exit("dac_chains: the stitched chains are not the chains of the definition")
    for chain in definition["chains"]:
        cells = []
        for name, kind, branch in order[chain["index"]]:
            if name in old:
                cells.append(old[name])
            elif kind == "flop":
                cells.append({"name": name, "kind": "flop", "clock": "clk_sample", "edge": "rise", "branch": branch})
            elif kind == "lockup" and cells:
                cells.append({"name": name, "kind": "lockup", "clock": cells[-1]["clock"], "edge": "low",
                              "branch": branch})
            else:
                sys.exit(f"dac_chains: cannot place {name} ({kind}) in chain {chain['index']}")
        chain["cells"] = cells
        chain["length"] = sum(1 for cell in cells if cell["kind"] == "flop")
    return definition


# the flow's layout of the definition: one line per cell
def dumps(definition):
    lines = ["{"]
    head = [f"  {json.dumps(key)}: {json.dumps(value)}," for key, value in definition.items() if key != "chains"]
    lines += head + ['  "chains": [']
    for number, chain in enumerate(definition["chains"]):
        lines.append("    {")
        for key in ["index", "scan_in", "scan_out", "length"]:
            lines.append(f"      {json.dumps(key)}: {json.dumps(chain[key])},")
        lines.append('      "cells": [')
        cells = [f"        {json.dumps(cell)}" for cell in chain["cells"]]
        lines.append(",\n".join(cells))
        lines.append("      ]")
        lines.append("    }" + ("," if number < len(definition["chains"]) - 1 else ""))
    lines += ["  ]", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["export", "merge"])
    parser.add_argument("definition")
    parser.add_argument("--stitched")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.definition) as handle:
        definition = json.load(handle)
    if args.command == "export":
        with open(args.out, "w") as out:
            export(definition, out)
    else:
        with open(args.stitched) as handle:
            merged = merge(definition, handle.readlines())
        with open(args.out, "w") as out:
            out.write(dumps(merged))


if __name__ == "__main__":
    main()
