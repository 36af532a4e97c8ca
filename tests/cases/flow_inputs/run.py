#!/usr/bin/env python3
"""Stage key cases of scripts/flow_inputs.py, on a copy of the flow's inputs in a work folder."""

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))


def main():
    work = os.path.abspath(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    tree = os.path.join(work, "tree")
    for folder in ["rtl", "constraints", "flow", "scripts"]:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
    shutil.copy(os.path.join(ROOT, "design.json"), tree)
    flow = os.path.join(work, "flow")
    manifest = os.path.join(flow, "inputs.json")
    failed = 0

    def build():
        os.makedirs(os.path.join(flow, "results", "stage"), exist_ok=True)
        with open(os.path.join(flow, "eco_base.key"), "w") as handle:
            handle.write("key\n")

    def run(label, kept):
        nonlocal failed
        out = subprocess.run([sys.executable, os.path.join(tree, "scripts", "flow_inputs.py"), manifest],
                             capture_output=True, text=True, check=True).stdout
        present = os.path.isdir(os.path.join(flow, "results")) and os.path.isfile(os.path.join(flow, "eco_base.key"))
        ok = present == kept
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {label}: stages {'kept' if present else 'removed'}; {out.strip()}")

    def edit(path):
        with open(os.path.join(tree, path), "a") as handle:
            handle.write("\n")

    build()
    run("built stages without a recorded key", False)
    build()
    run("same inputs", True)
    edit("flow/gnss_rre/stitch.tcl")
    run("a hook script changed", False)
    build()
    edit("flow/gnss_rre/eco.tcl")
    run("the ECO script changed", True)
    edit("constraints/func.sdc")
    run("a mode's constraints changed", True)
    edit("constraints/ports.tcl")
    run("the shared constraint definitions changed", False)
    print(f"{6 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
