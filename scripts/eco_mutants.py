#!/usr/bin/env python3
"""Mutants in the lines that the release 2.1 RTL patches add, each of which the patched bench must catch."""
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL_PATCHES = [ROOT / "eco" / "dac_format_rtl.patch", ROOT / "eco" / "replay_mask_rtl.patch"]
DESIGN = ROOT / "eco" / "design.json"
CLOCK_GATES = ROOT / "tb" / "scan_cells.v"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# (file, part of an added line, text in it, its replacement, change); several on one line apply in turn
MUTANTS = [
    ("carrier_rotator.sv", "assign sample_present", "band_active[limit_band_q]", "1'b1", "band enable stuck at 1 in the zeroing"),
    ("carrier_rotator.sv", "assign zeroed_i", "14'd0", "14'h2000", "bit 13 of the zero of I inverted"),
    ("carrier_rotator.sv", "assign zeroed_q", "sample_present", "!sample_present", "zeroing condition of Q inverted"),
    ("carrier_rotator.sv", "assign swapped_i", "swap_iq", "1'b0", "swap of dac_i stuck at 0"),
    ("carrier_rotator.sv", "assign swapped_q", "swap_iq", "1'b1", "swap of dac_q stuck at 1"),
    ("carrier_rotator.sv", "dac_i <= {swapped_i[13]", "offset_binary", "1'b0", "offset of dac_i stuck at 0"),
    ("carrier_rotator.sv", "dac_i <= {swapped_i[13]", "swapped_i[12:0]", "swapped_i[12:0] ^ 13'h1000", "bit 12 of dac_i inverted"),
    ("carrier_rotator.sv", "dac_q <= {swapped_q[13]", "swapped_q[13] ^ offset_binary", "!(swapped_q[13] ^ offset_binary)",
     "bit 13 of dac_q inverted"),
    ("regfile.sv", "4'd8: misc_rdata", "21'd0", "21'd1", "bit 11 of RPL_CTRL reads 1"),
    ("regfile.sv", "4'd8: misc_rdata", "dac_offset_binary", "1'b0", "readback of dac_offset_binary stuck at 0"),
    ("regfile.sv", "4'd8: misc_rdata", "dac_swap_iq", "dac_offset_binary", "dac_swap_iq reads back dac_offset_binary"),
    ("regfile.sv", "dac_offset_binary <= 1'b0", "1'b0", "dac_offset_binary", "dac_offset_binary never reset"),
    ("regfile.sv", "dac_swap_iq <= 1'b0", "1'b0", "1'b1", "reset value of dac_swap_iq inverted"),
    ("regfile.sv", "dac_offset_binary <= reg_wdata[9]", "reg_wdata[9]", "1'b1", "write data of dac_offset_binary stuck at 1"),
    ("regfile.sv", "dac_swap_iq <= reg_wdata[10]", "reg_wdata[10]", "reg_wdata[9]", "dac_swap_iq takes bit 9"),
    # fir_valid_q or rotate_valid_q dropped alone is equivalent: a run's samples fill whole rounds of consecutive
    # cycles, so while one of them is in the fir or rotate stage another is in a tag or the sum stage
    ("resampler.sv", "ready = coef_valid", "!samples_ahead", "1'b1", "arming ignores the samples ahead"),
    ("resampler.sv", "assign samples_ahead", "|tag_valid_q", "1'b0", "tag stages left out of the samples ahead"),
    ("carrier_rotator.sv", "assign sample_ahead", "sum_valid_q", "1'b0", "sum stage left out of the sample ahead"),
]

SELECT = """
  int eco_mutant;
  initial begin
    eco_mutant = 0;
    void'($value$plusargs("eco_mutant=%d", eco_mutant));
  end
"""


def fail(text):
    print(f"eco-mutants: FAIL  {text}")
    sys.exit(1)


def added_lines(patches):
    added = {}
    for patch in patches:
        file = None
        for line in patch.read_text().splitlines():
            if line.startswith("+++ "):
                file = pathlib.Path(line.split()[1]).name
            elif line.startswith("+") and file:
                added.setdefault(file, []).append(line[1:].strip())
    return added


def mutate(source, target):
    added = added_lines(RTL_PATCHES)
    texts = {}
    for number, (file, anchor, old, new, _) in enumerate(MUTANTS, 1):
        if file not in texts:
            texts[file] = (source / file).read_text()
        if not any(anchor in line and old in line for line in added.get(file, [])):
            fail(f"mutant {number}: '{old}' is on no line of the RTL patches that adds '{anchor}' to {file}")
        lines = texts[file].split("\n")
        places = [index for index, line in enumerate(lines) if anchor in line]
        if len(places) != 1 or lines[places[0]].count(old) != 1:
            fail(f"mutant {number}: '{anchor}' with '{old}' is not found exactly once in {file}")
        lines[places[0]] = lines[places[0]].replace(old, f"(eco_mutant == {number} ? {new} : {old})")
        texts[file] = "\n".join(lines)
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        text = texts.get(path.name, path.read_text())
        if path.name in texts:
            text, count = re.subn(r"(\bmodule\s+\w+[^;]*?\);\n)", lambda match: match[1] + SELECT, text, count=1, flags=re.S)
            if count != 1:
                fail(f"no module header in {path.name}")
        (target / path.name).write_text(text)


def build(design, work, rtl, jobs):
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [CLOCK_GATES] + [sram / f"{macro}.v" for macro in design["macros"]] + [sram / core for core in SRAM_CORES]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail("no model " + ", ".join(missing))
    files = models + [rtl / pathlib.Path(path).name for path in design["files"]] + [ROOT / path for path in design["bench"]["files"]]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
               "--top-module", design["bench"]["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", str(work / "obj"),
               *map(str, files)]
    key = hashlib.sha256("\n".join([" ".join(command)] + [path.read_text(errors="replace") for path in files]).encode()).hexdigest()
    program = work / "obj" / "bench"
    if program.is_file() and (work / "key").is_file() and (work / "key").read_text() == key:
        return program
    (work / "key").unlink(missing_ok=True)
    log = work / "build.log"
    with open(log, "w") as stream:
        # the bench's long processes take many minutes to optimise, and the short runs here do not need it
        for step in (command, ["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O0", "OPT_GLOBAL=-O0"]):
            if subprocess.run(step, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode:
                fail(f"the build of the mutated copy failed, see {log}")
    (work / "key").write_text(key)
    return program


def run(program, args, log, seconds):
    try:
        done = subprocess.run([str(program), *args], cwd=ROOT, capture_output=True, text=True, errors="replace", timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {seconds} s\n")
        return "hung"
    log.write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.startswith("BENCH ")]
    passed = done.returncode == 0 and lines[-1:] == ["BENCH PASS"] and "%Error" not in done.stdout + done.stderr
    return "passed" if passed else "caught"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="build/eco/rtl", help="patched copy of rtl/")
    parser.add_argument("--work", default="build/eco/mutants")
    parser.add_argument("--runs", nargs="*", help="run only these runs of the bench, such as test=dac_format")
    parser.add_argument("-j", dest="jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(DESIGN.read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs.split() for plusargs in design["bench"]["plusargs"]]
    names = [",".join(word.lstrip("+") for word in words) for words in runs]
    if args.runs is not None:
        unknown = set(args.runs) - set(names)
        if unknown or not args.runs:
            fail(f"no run {', '.join(sorted(unknown))} in the bench" if unknown else "--runs names no run")
        runs = [words for words, name in zip(runs, names) if name in args.runs]
        names = [name for name in names if name in args.runs]
    work = (ROOT / args.work).resolve()
    logs = work / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    mutate(ROOT / args.rtl, work / "rtl")
    program = build(design, work, work / "rtl", args.jobs)

    # every run passes with no mutant on, and the format run goes first since it catches most
    plain = {}
    for name, words in zip(names, runs):
        if run(program, [*words, f"+period_ns={period}"], logs / f"plain.{name}.log", 600) != "passed":
            fail(f"run {name} does not pass with no mutant on, see {logs}/plain.{name}.log")
        plain[name] = words
    order = sorted(plain, key=lambda name: (name != "test=dac_format", name != "test=apb", name))

    caught = 0
    for number, (file, _, old, new, change) in enumerate(MUTANTS, 1):
        verdict, by = "survived", None
        for name in order:
            outcome = run(program, [*plain[name], f"+period_ns={period}", f"+eco_mutant={number}"], logs / f"{number}.{name}.log", 600)
            if outcome != "passed":
                verdict, by = outcome, name
                break
        caught += verdict != "survived"
        print(f"{number:3d} {verdict:9s} {by or '':20s} {file}: {change} ('{old}' as '{new}')")
    if caught < len(MUTANTS):
        fail(f"{caught} of {len(MUTANTS)} mutants caught")
    print(f"eco-mutants: PASS  {caught} of {len(MUTANTS)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
