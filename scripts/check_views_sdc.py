#!/usr/bin/env python3
"""The hand-off SDC of each mode and corner against sign-off: plain SDC only, and a fresh OpenSTA session on the
file, the hand-off netlist and the corner's extraction whose worst setup and hold slack lie within the tolerance of
sign-off's figures."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "bist", "jtag", "shift", "capture"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSION = Path(__file__).resolve().with_name("check_views_sdc.tcl")

# commands of a plain SDC, and the object queries its brackets may hold
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_gating_check",
    "set_min_pulse_width", "set_units", "set_operating_conditions", "set_sense", "set_clock_sense",
    "set_data_check", "set_max_time_borrow", "group_path", "current_design",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_registers", "all_inputs", "all_outputs", "all_clocks"}
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_disable_timing", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_max_time_borrow", "set_data_check", "set_sense", "set_clock_sense"}

# warnings that the constraints themselves give while they are read, which sign-off's reading gives too: the
# select nets' bound names macro pins that the mode's case analysis leaves without a timing check
ACCEPTED_WARNINGS = [re.compile(r"\b1551\b.* is not a valid endpoint\.$")]


def commands(text):
    """(first line, command text, comment lines above it) of each command, by Tcl's rules for braces, brackets,
    quotes and continued lines."""
    found = []
    current, start, comment = "", 0, []
    for number, line in enumerate(text.splitlines(), 1):
        if not current:
            stripped = line.strip()
            if not stripped:
                comment = []
                continue
            if stripped.startswith("#"):
                comment.append(stripped)
                continue
            start = number
        current += line + "\n"
        if line.endswith("\\") or not complete(current):
            continue
        found.append((start, current, comment))
        current, comment = "", []
    if current:
        found.append((start, None, comment))
    return found


def complete(text):
    braces = brackets = 0
    quoted = False
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{":
            braces = 1
        elif char == '"':
            quoted = not quoted
        elif char == "[":
            brackets += 1
        elif char == "]":
            brackets -= 1
    return braces == 0 and brackets == 0 and not quoted


def outside_braces(text):
    """The command text with every braced word emptied, which leaves what Tcl substitutes."""
    kept, depth, escaped = [], 0, False
    for char in text:
        if escaped:
            escaped = False
            kept.append(char if depth == 0 else "")
            continue
        if char == "\\":
            escaped = True
        if char == "{":
            depth += 1
            kept.append(char if depth == 1 else "")
        elif char == "}":
            depth -= 1
            kept.append(char if depth == 0 else "")
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def lint(path):
    """Problems that keep the file from being plain SDC: other commands, variables, nested commands other than
    object queries, and exceptions without a written reason above them."""
    problems = []
    for start, text, comment in commands(path.read_text()):
        if text is None:
            problems.append(f"line {start}: incomplete command at the end of the file")
            continue
        bare = outside_braces(text)
        words = bare.split()
        command = words[0] if words else ""
        if command not in COMMANDS:
            problems.append(f"line {start}: {command} is no plain SDC command")
            continue
        if "$" in bare:
            problems.append(f"line {start}: {command} reads a variable")
        for query in re.findall(r"\[\s*([\w:]+)", bare):
            if query not in QUERIES:
                problems.append(f"line {start}: {command} calls {query}, which is no object query")
        if command in EXCEPTIONS and not comment:
            problems.append(f"line {start}: {command} has no reason written above it")
    return problems


def session(arguments, mode, corner):
    """Worst setup and hold slack of one mode and corner in ns and the extraction's warnings, or the reason there
    are none."""
    extraction = CORNERS[corner]
    log = arguments.work / f"{mode}_{corner}.log"
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"), CHECK_VIEWS=str(arguments.views),
                       CHECK_FILE=f"{mode}_{corner}.sdc", CHECK_LIBERTY=" ".join(getattr(arguments, f"liberty_{corner}")),
                       CHECK_NETLIST=str(arguments.netlist), CHECK_TOP=arguments.top,
                       CHECK_SPEF=str(arguments.parasitics / f"{extraction}.spef"))
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"no result within {arguments.timeout} s ({log})"
    except OSError as error:
        return None, f"cannot run {arguments.sta}: {error}"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("views_check: FAIL "):
            return None, line[len("views_check: FAIL "):]
    if done.returncode != 0:
        return None, f"the session ended with status {done.returncode} ({log})"
    reading = None
    slacks = {"warnings": Counter()}
    for line in lines:
        marker = re.match(r"views_check: (reading|read) (SDC|extraction) ", line)
        if marker:
            reading = marker.group(2) if marker.group(1) == "reading" else None
        elif reading == "SDC" and re.search(r"warning|error", line, re.IGNORECASE):
            if not any(pattern.search(line) for pattern in ACCEPTED_WARNINGS):
                return None, f"reading the SDC: {line.strip()}"
        elif reading == "extraction" and re.search(r"warning|error", line, re.IGNORECASE):
            slacks["warnings"][warning_kind(line)] += 1
        match = re.fullmatch(r"views_check: (setup|hold) (-?\d+\.\d+)", line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if "views_check: end" not in lines or not {"setup", "hold"} <= set(slacks):
        return None, f"the session gave no setup and hold slack ({log})"
    return slacks, None


def warning_kind(line):
    """A warning of the extraction without its file, line and object names, to count alike ones together."""
    text = re.sub(r"\S+\.spef line \d+, ", "", line.strip())
    return re.sub(r"(net|instance|pin|port) \S+ not found", r"\1 not found", text)


def signed(value):
    return f"{value:+.6f}"


def text_check(paths):
    """Plain-SDC problems of each file; a missing file is one."""
    failed = 0
    for path in paths:
        if not path.is_file():
            print(f"{path.name}: FAIL {path} missing")
            failed += 1
            continue
        problems = lint(path)
        for problem in problems:
            print(f"{path.name}: FAIL {problem}")
        print(f"{path.name}: {'plain SDC' if not problems else f'{len(problems)} lines are no plain SDC'}")
        failed += bool(problems)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder with MODE_CORNER.sdc")
    parser.add_argument("--text-only", action="store_true",
                        help="only the plain-SDC text check, on --files or on every MODE_CORNER.sdc")
    parser.add_argument("--files", nargs="+", help="file names in --views for --text-only")
    parser.add_argument("--report", type=Path, help="sign-off's report.json")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--top", default="gnss_rre")
    parser.add_argument("--parasitics", type=Path, help="folder with the extraction of each corner")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", nargs="+", help=f"Liberty files of the {corner} corner")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    arguments.views = arguments.views.resolve()
    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]

    if arguments.text_only:
        names = arguments.files or [f"{mode}_{corner}.sdc" for mode, corner in pairs]
        failed = text_check([arguments.views / name for name in names])
        print(f"check_views_sdc: {'PASS' if not failed else 'FAIL'}, text only, "
              f"{len(names) - failed} of {len(names)} files plain SDC")
        return 0 if not failed else 1
    if arguments.files:
        parser.error("--files needs --text-only")
    needed = ["report", "netlist", "parasitics", "work"] + [f"liberty_{corner}" for corner in CORNERS]
    absent = [name for name in needed if getattr(arguments, name) is None]
    if absent:
        parser.error("without --text-only these are needed: " + ", ".join("--" + name.replace("_", "-") for name in absent))
    arguments.work.mkdir(parents=True, exist_ok=True)

    needed = [arguments.report, arguments.netlist] + [arguments.parasitics / f"{CORNERS[corner]}.spef"
                                                      for corner in arguments.corners]
    needed += [Path(path) for corner in arguments.corners for path in getattr(arguments, f"liberty_{corner}")]
    missing = [path for path in needed if not path.is_file()]
    for path in missing:
        print(f"check_views_sdc: FAIL {path} missing")
    if missing:
        print("check_views_sdc: FAIL, inputs missing")
        return 1
    try:
        figures = json.loads(arguments.report.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        print(f"check_views_sdc: FAIL {arguments.report} has no figures: {error!r}")
        return 1

    failed = text_check([arguments.views / f"{mode}_{corner}.sdc" for mode, corner in pairs])

    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        results = list(pool.map(lambda pair: session(arguments, *pair), pairs))

    print(f"{'mode':<8} {'corner':<16} {'setup sign-off':>14} {'views':>10} {'difference':>10}  "
          f"{'hold sign-off':>13} {'views':>10} {'difference':>10}  {'spef warnings':>13}  verdict")
    within = 0
    warnings = Counter()
    for (mode, corner), (slacks, reason) in zip(pairs, results):
        extraction = CORNERS[corner]
        label = f"{mode:<8} {extraction:<16}"
        if slacks is None:
            print(f"{label} FAIL  {reason}")
            continue
        fields, bad = [], []
        for word in ("setup", "hold"):
            key = f"{word}_slack_{mode}_{extraction}_ns"
            width = 14 if word == "setup" else 13
            if not isinstance(figures.get(key), (int, float)):
                fields.append(f"{'missing':>{width}} {signed(slacks[word]):>10} {'':>10}")
                bad.append(f"{key} missing")
                continue
            difference = slacks[word] - figures[key]
            fields.append(f"{signed(figures[key]):>{width}} {signed(slacks[word]):>10} {signed(difference):>10}")
            if abs(difference) > arguments.tolerance + 5e-7:
                bad.append(f"{word} {abs(difference) * 1000:.3f} ps apart")
        verdict = "pass" if not bad else "FAIL  " + ", ".join(bad)
        within += not bad
        # entries of the extraction that name no object of the netlist change the timing without stopping it
        count = sum(slacks["warnings"].values())
        warnings.update(slacks["warnings"])
        print(f"{label} {'  '.join(fields)}  {count:>13}  {verdict}")
    for kind, count in warnings.most_common():
        print(f"spef warning, {count} in all sessions: {kind}")

    failed += len(pairs) - within
    present = sum((arguments.views / f"{mode}_{corner}.sdc").is_file() for mode, corner in pairs)
    summary = (f"{within} of {len(pairs)} mode and corner pairs within {arguments.tolerance:.3f} ns of sign-off, "
               f"{present} of {len(pairs)} SDC files present")
    print(f"check_views_sdc: {'PASS' if not failed else 'FAIL'}, {summary}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
