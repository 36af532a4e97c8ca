#!/usr/bin/env python3
"""Lockup clocks at the tree stage when every leaf of the clock is full under the fanout limit."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell")

FLOPS = 8
TREES = {
    "full_leaf": ("leaf", "  sg13g2_buf_16 root (.A(clk), .X(trunk));\n"
                          "  sg13g2_buf_4 leaf_buffer (.A(trunk), .X(leaf));\n"),
    "full_port": ("clk", ""),
}

# case, and the lines the script must print
CASES = [
    ("full_leaf", ["lockup scan_lockup_0_0: scan_leaf_net_0_0 from sg13g2_buf_4 scan_leaf_0_0 on trunk, branch clk",
                   "lockup scan_lockup_0_1: scan_leaf_net_0_0 from sg13g2_buf_4 scan_leaf_0_0 on trunk, branch clk",
                   "loads: trunk 2, leaf 8, scan_leaf_net_0_0 2"]),
    ("full_port", ["error: scan: no net of the clk tree has room for scan_lockup_0_0"]),
]

SCRIPT = """read_lef {cells}/lef/sg13g2_tech.lef
read_lef {cells}/lef/sg13g2_stdcell.lef
read_liberty {cells}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog {netlist}
link_design leaf_case
initialize_floorplan -die_area {{0 0 120 60}} -core_area {{10 10 110 50}} -site CoreSite
source {root}/flow/lib/scan.tcl

set block [ord::get_db_block]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {{list $row [[$row getBBox] yMin]}}]]
proc place {{name x row}} {{
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {{round($x * 1000)}}] [lindex $::rows $row 1]
  $inst setPlacementStatus PLACED
}}
for {{set k 0}} {{$k < {flops}}} {{incr k}} {{
  place f$k [expr {{12 + 20 * ($k % 4)}}] [expr {{2 * ($k / 4)}}]
}}
foreach name {{root leaf_buffer}} x {{40 60}} {{
  if {{[$block findInst $name] ne "NULL"}} {{
    place $name $x 6
  }}
}}

# two lockups after f0, whose leaf is full
set records [scan::flops]
scan::collect_leaves $records 8
scan::collect_rows
set latches {{}}
foreach index {{0 1}} x {{50 70}} {{
  set latch [odb::dbInst_create $block [scan::find_master sg13g2_dllrq_1] scan_lockup_0_$index]
  place scan_lockup_0_$index $x 1
  if {{[catch {{scan::leaf_clock [lindex $records 0] $latch}} leaf]}} {{
    puts "error: $leaf"
    exit
  }}
  [$latch findITerm GATE_N] connect $leaf
  set buffer [[scan::driver $leaf] getInst]
  puts "lockup [$latch getName]: [$leaf getName] from [[$buffer getMaster] getName] [$buffer getName]\\
    on [[[$buffer findITerm A] getNet] getName], branch $::scan::lockup_branch"
}}
set loads {{}}
foreach name {{trunk leaf scan_leaf_net_0_0}} {{
  lappend loads "$name [llength [lmap iterm [[$block findNet $name] getITerms] {{if {{[$iterm isInputSignal]}} {{set iterm}} else continue}}]]"
}}
puts "loads: [join $loads {{, }}]"
"""


def netlist(clock, tree):
    flops = "\n".join(f"  sg13g2_sdfrbpq_1 f{k} (.CLK({clock}), .D(d), .SCD(tie), .SCE(tie), .RESET_B(reset_n), "
                      f".Q(q{k}));" for k in range(FLOPS))
    outputs = ", ".join(f"q{k}" for k in range(FLOPS))
    return (f"module leaf_case (clk, d, reset_n);\n  input clk;\n  input d;\n  input reset_n;\n"
            f"  wire trunk, leaf, tie;\n  wire {outputs};\n  sg13g2_tielo tie_cell (.L_LO(tie));\n"
            f"{tree}{flops}\nendmodule\n")


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "scan_leaf_cases")
    os.makedirs(work, exist_ok=True)
    failed = 0
    for name, expected in CASES:
        source = os.path.join(work, f"{name}.v")
        with open(source, "w") as out:
            out.write(netlist(*TREES[name]))
        script = os.path.join(work, f"{name}.tcl")
        with open(script, "w") as out:
            out.write(SCRIPT.format(cells=CELLS, root=ROOT, netlist=source, flops=FLOPS))
        run = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
        log = run.stdout + run.stderr
        with open(os.path.join(work, f"{name}.log"), "w") as out:
            out.write(log)
        lines = [" ".join(line.split()) for line in log.splitlines()]
        missing = [line for line in expected if line not in lines]
        if run.returncode or missing:
            failed += 1
            print(f"FAIL  {name}: " + ("; ".join(missing) if missing else f"openroad exit {run.returncode}"))
        else:
            print(f"pass  {name}")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
