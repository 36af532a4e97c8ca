#!/usr/bin/env python3
"""The release 2.1 bench on release 2.0's RTL: it must fail in the checks of the ECO's changes and nowhere else."""
import argparse
import json
import pathlib
import re
import sys

# runs that the two format fields or the later arming after a stop overturn, and the errors that each may give there
EXPECTED = {
    "test=apb": [r"RPL_CTRL unused bits: 020 reads 0000000f, expected 0000060f under mask ffffffff"],
    # the run goes on past its 40th error here, so that the band enable checks after a stop, which follow the
    # format checks in the same run, are reached
    "test=dac_format,max_errors=100000": [
        r"RPL_CTRL (with|after) [^:]+: 020 reads [0-9a-f]{8}, expected [0-9a-f]{8} under mask ffffffff",
        r"dac output \d+ \(round \d+\): expected band .* in (offset binary|two's complement, swapped|offset binary, swapped), seen .*",
        # past the 40th error the format window checks of the writes during a run, which read no format field here
        r"write from [^:]+: (no output in the new format before the write completed|first output in the new format "
        r"at edge \d+ of the setup phase, expected \d+ to \d+)",
        # release 2.0 arms right after the flush that ends a run, so with no band enabled the run's last samples
        # leave zeroed
        r"dac output \d+ \(round \d+\): expected band ([0-3]) i -?\d+ q -?\d+ \([0-9a-f]{4} [0-9a-f]{4}\) in two's complement, "
        r"seen band \1 i 0 q 0 \(0000 0000\)",
    ],
}


def fail(text):
    print(f"dac-bench-old: FAIL  {text}")
    return 1


def run_names(design):
    return [",".join(word.lstrip("+") for word in plusargs.split()) for plusargs in design["bench"]["plusargs"]]


def errors_of(log):
    return [re.sub(r"^ERROR \S+ cycle \d+ \([\d.]+ ns\): ", "", line) for line in log.splitlines() if line.startswith("ERROR ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of the run on release 2.0's RTL")
    parser.add_argument("--design", default="eco/design_2_0.json")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    try:
        report = json.loads((folder / "report.json").read_text())
        design = json.loads(pathlib.Path(args.design).read_text())
    except (OSError, ValueError) as error:
        return fail(f"cannot read the report or the design: {error}")
    checks = report.get("checks", {})
    if checks.get("design", {}).get("status") != "pass":
        return fail(f"the design check is {checks.get('design', {}).get('status', 'absent')}, so the bench did not judge the RTL")
    bench = checks.get("bench")
    if not isinstance(bench, dict):
        return fail("no bench check in the report")
    items = {item["name"]: item for item in bench.get("items", [])}

    problems = []
    names = run_names(design)
    for name in set(EXPECTED) - set(names):
        problems.append(f"run {name} is not among the bench's runs")
    for name in names:
        item = items.get(f"run/{name}")
        if item is None:
            problems.append(f"run {name} missing from the report")
        elif name not in EXPECTED and item["status"] != "pass":
            problems.append(f"run {name} fails on release 2.0's RTL: {item['text']}")
        elif name in EXPECTED and item["status"] == "pass":
            problems.append(f"run {name} passes on release 2.0's RTL, so it does not see the change")
    for name, item in items.items():
        if not name.startswith("run/") and item["status"] != "pass":
            problems.append(f"bench item {name} is {item['status']}: {item['text']}")

    for name, patterns in EXPECTED.items():
        path = folder / "bench" / f"run.{name}.log"
        try:
            log = path.read_text(errors="replace")
        except OSError as error:
            problems.append(f"cannot read the log of {name}: {error}")
            continue
        errors = errors_of(log)
        seen = [any(re.fullmatch(pattern, error) for error in errors) for pattern in patterns]
        others = [error for error in errors if not any(re.fullmatch(pattern, error) for pattern in patterns)]
        if not all(seen):
            problems.append(f"run {name} lacks an error of the form '{patterns[seen.index(False)]}'")
        if others:
            problems.append(f"run {name} fails outside the checks of the change: {others[0]}")
        print(f"{name}: {len(errors)} errors, {len(errors) - len(others)} of them expected")

    for problem in problems:
        fail(problem)
    if problems:
        return 1
    print(f"dac-bench-old: PASS  {len(names) - len(EXPECTED)} runs pass and {len(EXPECTED)} fail only where expected on release 2.0's RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
