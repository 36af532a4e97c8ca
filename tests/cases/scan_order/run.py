#!/usr/bin/env python3
"""Scan ordering: a crossing is counted from the lockup's input, and every flop lands in one balanced chain."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "flow", "lib"))
import scan_order  # noqa: E402

SPAN = 6.31
WORTH = 20.0


def record(index, x, y, key, loads=()):
    """A flop record as scan::order writes it, scan input at the west end and output at the east end."""
    fields = [index, x, y, x - 6.0, y, x + 7.0, y, key, "rise", 0, -1]
    for load in loads:
        fields += list(load)
    return " ".join(str(f) for f in fields)


def main():
    failed = []

    # link costs: a lockup input sits SPAN west of its output at the scan input
    source = scan_order.Flop(record(0, 10.0, 0.0, "clk_sample/gate_a").split())
    east = scan_order.Flop(record(1, 36.0, 0.0, "clk_sample/gate_b").split())
    west = scan_order.Flop(record(2, 3.0, 0.0, "clk_sample/gate_b").split())
    same = scan_order.Flop(record(3, 36.0, 0.0, "clk_sample/gate_a").split())
    expected = [
        ("same branch, east", scan_order.link_cost(source, same, WORTH, SPAN), 13.0),
        ("crossing, east", scan_order.link_cost(source, east, WORTH, SPAN), 13.0 - SPAN + WORTH),
        ("crossing, west", scan_order.link_cost(source, west, WORTH, SPAN), 20.0 + SPAN + WORTH),
        ("crossing without span", scan_order.link_cost(source, east, WORTH), 13.0 + WORTH),
    ]
    for name, got, wanted in expected:
        if abs(got - wanted) > 1e-6:
            failed.append(f"{name}: cost {got:.2f}, expected {wanted:.2f}")

    # two strips of 24 flops in three branches, ports on the north edge
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "scan_order_cases")
    os.makedirs(work, exist_ok=True)
    lines = []
    keys = ["clk_sample/clk_sample", "clk_sample/gate_a", "clk_sample/gate_b"]
    for index in range(48):
        column, row = divmod(index, 12)
        lines.append(record(index, 20.0 + 40.0 * column, 10.0 + 8.0 * row, keys[(index // 3) % 3]))
    lines += ["port in 0 30.0 120.0", "port out 0 50.0 120.0", "port in 1 110.0 120.0", "port out 1 130.0 120.0"]
    flops_path = os.path.join(work, "flops.txt")
    with open(flops_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lib", "scan_order.py"), flops_path,
                          "--chains", "2", "--lockup-worth", str(WORTH), "--lockup-span", str(SPAN),
                          "--end-clock", "clk_sample", "--jobs", "2", "--kicks", "200"],
                         capture_output=True, text=True)
    if run.returncode:
        failed.append(f"scan_order.py exits {run.returncode}: {run.stderr.strip()}")
    else:
        chains = [line.split() for line in run.stdout.strip().splitlines()]
        orders = [[int(i) for i in fields[4:]] for fields in chains]
        key_of = {i: keys[(i // 3) % 3] for i in range(48)}
        if sorted(i for order in orders for i in order) != list(range(48)):
            failed.append("the chains do not hold every flop exactly once")
        if len(orders) != 2 or any(len(order) != 24 for order in orders):
            failed.append(f"chain lengths {[len(order) for order in orders]}, expected 24 and 24")
        for fields, order in zip(chains, orders):
            changes = sum(1 for a, b in zip(order, order[1:]) if key_of[a] != key_of[b])
            if int(fields[3]) != changes:
                failed.append(f"chain {fields[0]} reports {fields[3]} lockups for {changes} branch changes")
            if key_of[order[-1]] != "clk_sample/clk_sample":
                failed.append(f"chain {fields[0]} ends on {key_of[order[-1]]}")

    for line in failed:
        print(f"FAIL  {line}")
    print("scan_order cases: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
