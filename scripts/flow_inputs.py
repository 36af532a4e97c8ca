#!/usr/bin/env python3
"""Make the flow's stages follow the content of their inputs rather than their dates.

The flow's make rules compare dates. After a checkout, or an edit that restores a file, an input
can be newer than the stage built from it with the same content. Ahead of every flow step, each
input whose hash equals the recorded one gets its recorded date back, and the hashes and dates are
then recorded again, so make redoes only the stages whose inputs really changed.

The flow's make rules name the netlist, the databases, the libraries and a few scripts, but not the
hook scripts that the stages source (the stitch, the tree stage, the routing hooks) or the flow's
configuration. So the content of every file that a stage reads is hashed into one stage key as
well, and when the key differs from the one recorded with the built stages, or none was recorded,
the built stages and the ECO rounds' keys are removed and the flow builds them again. The scripts that run only after the
final stage (the ECO rounds, which keep a key of their own, the views and the reports) stay out of
the key.
"""

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATTERNS = ["rtl/*.sv", "design.json", "constraints/*", "flow/*/*"]


def inputs():
    paths = []
    for pattern in PATTERNS:
        paths.extend(p for p in glob.glob(os.path.join(ROOT, pattern)) if os.path.isfile(p))
    return sorted(os.path.relpath(p, ROOT) for p in paths)


# read only after the final stage, or by steps that run every time
AFTER_STAGES = {
    "flow/gnss_rre/eco.tcl",
    "flow/lib/cell_count.tcl",
    "flow/lib/clock_figures.tcl",
    "flow/lib/place_timing.tcl",
}
STAGE_FOLDERS = ["results", "logs", "objects", "reports"]


def stage_input(path):
    if path in AFTER_STAGES or os.path.basename(path).startswith("views_"):
        return False
    # the mode constraints are sign-off's; the flow reads only the shared definitions
    return not path.startswith("constraints/") or path == "constraints/ports.tcl"


def stage_key(digests):
    text = "".join(f"{path} {sha}\n" for path, sha in sorted(digests.items()) if stage_input(path))
    return hashlib.sha256(text.encode()).hexdigest()


def built(work):
    found = [os.path.join(work, folder) for folder in STAGE_FOLDERS if os.path.isdir(os.path.join(work, folder))]
    return found + sorted(glob.glob(os.path.join(work, "eco_*.key")))


def digest(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", help="json file of hashes and dates")
    args = parser.parse_args()

    manifest = {}
    if os.path.isfile(args.manifest):
        with open(args.manifest) as handle:
            manifest = json.load(handle)
    recorded_key = manifest.pop("stage_key", None)
    key = stage_key({path: digest(path) for path in inputs()})
    work = os.path.dirname(os.path.abspath(args.manifest))
    stale = built(work)
    if stale and recorded_key != key:
        reason = "no stage key recorded" if recorded_key is None else "the stages' inputs changed"
        for path in stale:
            if os.path.isdir(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
        print(f"flow_inputs: built stages removed, {reason}")
    restored = changed = 0
    for path in inputs():
        if path not in manifest:
            changed += 1
            continue
        sha, mtime = manifest[path]
        if digest(path) != sha:
            changed += 1
        elif os.stat(os.path.join(ROOT, path)).st_mtime_ns != mtime:
            os.utime(os.path.join(ROOT, path), ns=(mtime, mtime))
            restored += 1
    print(f"flow_inputs: {restored} dates restored, {changed} inputs changed or new")

    manifest = {path: [digest(path), os.stat(os.path.join(ROOT, path)).st_mtime_ns] for path in inputs()}
    manifest["stage_key"] = key
    os.makedirs(os.path.dirname(os.path.abspath(args.manifest)), exist_ok=True)
    with open(args.manifest, "w") as handle:
        json.dump(manifest, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
