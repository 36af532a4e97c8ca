#!/usr/bin/env python3
"""Hold the delay from the scan_en port to every scan enable pin to the tester's settle time."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "scan_enable_timing.tcl"
EXTRACTION = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# the tester's wait after scan_en changes, doc/integration.rst (Test, Rules)
SETTLE_NS = 20.0
SESSION_SECONDS = 1800

LINE = re.compile(r"^(flop|gate) (\d+\.\d+) (\S+)$")
UNREACHED = re.compile(r"^unreached (flop|gate) (\S+)$")
COUNTS = re.compile(r"^scan enable timing: (\d+) flop enables, (\d+) gate enables, (\d+) without parasitics$", re.M)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def session(corner, args, work):
    """Delays of one corner as {kind: [(delay, pin)]} with the pins that scan_en does not reach, or a reason why
    there are none."""
    if args.parasitics == "placement":
        spef = "placement"
    else:
        spef = Path(args.parasitics) / f"{EXTRACTION[corner]}.spef"
        if not spef.is_file():
            return None, None, f"{spef} missing"
    liberty = getattr(args, f"liberty_{corner}")
    for path in liberty:
        if not Path(path).is_file():
            return None, None, f"{path} missing"

    table = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, ENABLE_ODB=str(Path(args.odb).resolve()), ENABLE_SPEF=str(spef),
                       ENABLE_LIBERTY=" ".join(str(Path(p).resolve()) for p in liberty),
                       ENABLE_REPORT=str(table.resolve()), GNSS_RRE_ROOT=str(ROOT))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SESSION)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except FileNotFoundError:
        return None, None, "openroad not found"
    except subprocess.TimeoutExpired:
        return None, None, f"openroad timed out after {SESSION_SECONDS} s, see {log}"
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        return None, None, f"openroad exit {result.returncode}, see {log}"
    counts = COUNTS.search(text)
    if counts is None or not table.is_file():
        return None, None, f"no pin count or table in {log}"
    if int(counts.group(3)):
        return None, None, f"{counts.group(3)} enable pins without parasitics in {spef}"

    delays = {"flop": [], "gate": []}
    unreached = {"flop": [], "gate": []}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        timed = LINE.match(line)
        cut = UNREACHED.match(line)
        if timed:
            delays[timed.group(1)].append((float(timed.group(2)), timed.group(3)))
        elif cut:
            unreached[cut.group(1)].append(cut.group(2))
        else:
            return None, None, f"{table} line {number} not understood: {line}"
    expected = {"flop": int(counts.group(1)), "gate": int(counts.group(2))}
    for kind in delays:
        lines = len(delays[kind]) + len(unreached[kind])
        if lines != expected[kind]:
            return None, None, f"{lines} {kind} lines in {table}, the session found {expected[kind]} pins"
    return delays, unreached, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="final database")
    parser.add_argument("--parasitics", required=True,
                        help="folder of the extraction's SPEF per corner, or placement for the flow's estimates")
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--settle", type=float, default=SETTLE_NS, help="settle time in ns")
    parser.add_argument("--work", default="build/scan-enable-timing")
    args = parser.parse_args()

    report = Report()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.odb).is_file():
        report.check(False, "scan enable timing", f"{args.odb} missing")
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(2)

    source = "placement estimates" if args.parasitics == "placement" else f"extraction in {args.parasitics}"
    print(f"scan_en to every scan enable pin of {args.odb}, {source}")
    unable = False
    for corner in EXTRACTION:
        delays, unreached, reason = session(corner, args, work)
        if delays is None:
            report.check(False, f"{corner} corner timed", reason)
            unable = True
            continue
        found = {kind: len(delays[kind]) + len(unreached[kind]) for kind in delays}
        if not found["flop"] or not found["gate"]:
            report.check(False, f"{corner} corner timed",
                         f"{found['flop']} flop enables and {found['gate']} gate enables found")
            unable = True
            continue
        cut = unreached["flop"] + unreached["gate"]
        report.check(not cut, f"{corner} corner: every scan enable pin driven from scan_en",
                     f"{len(cut)} of {found['flop'] + found['gate']} not reached, first {cut[0]}" if cut else "")
        if not delays["flop"] or not delays["gate"]:
            continue
        for kind, name in (("flop", "scan flip-flop SCE"), ("gate", "clock gate test enable")):
            delay, pin = max(delays[kind])
            print(f"{corner}: {len(delays[kind])} {name} pins, largest {delay:.3f} ns at {pin}")
        delay, pin = max(delays["flop"] + delays["gate"])
        report.check(delay <= args.settle, f"{corner} corner: scan enable tree settles within {args.settle:g} ns",
                     f"{delay:.3f} ns at {pin}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(2 if unable else 1 if report.failed else 0)


if __name__ == "__main__":
    main()
