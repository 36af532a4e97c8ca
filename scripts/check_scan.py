#!/usr/bin/env python3
"""Hold the scan chain definition and a database to the chain balance and stitch wire targets."""

import argparse
import json
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

CHAINS = 12
SHARE_LIMIT_PCT = 3.0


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


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_points(net, leave_out=()):
    points = [centre(t.getBBox()) for t in net.getITerms() if t.getId() not in leave_out]
    points += [centre(b.getBBox()) for b in net.getBTerms()]
    return points


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_tree(points):
    """Rectilinear minimum spanning tree (Prim), as pairs of point indices."""
    count = len(points)
    nearest = {i: (distance(points[0], points[i]), 0) for i in range(1, count)}
    edges = []
    while nearest:
        joined = min(nearest, key=lambda i: nearest[i][0])
        edges.append((nearest.pop(joined)[1], joined))
        for i, (length, _) in nearest.items():
            candidate = distance(points[joined], points[i])
            if candidate < length:
                nearest[i] = (candidate, joined)
    return edges


def steiner_length(points):
    """Spanning tree length, with a Steiner point at the median of two adjacent edges wherever that shortens it."""
    if len(points) < 2:
        return 0.0
    if len(points) <= 3:
        return hpwl(points)
    nodes = list(points)
    neighbours = [set() for _ in nodes]
    for a, b in spanning_tree(points):
        neighbours[a].add(b)
        neighbours[b].add(a)

    improved = True
    while improved:
        improved = False
        for node in range(len(nodes)):
            while len(neighbours[node]) >= 2:
                around = sorted(neighbours[node])
                best_gain, best_pair = 1e-9, None
                for i, a in enumerate(around):
                    for b in around[i + 1:]:
                        gain = (distance(nodes[node], nodes[a]) + distance(nodes[node], nodes[b])
                                - hpwl([nodes[node], nodes[a], nodes[b]]))
                        if gain > best_gain:
                            best_gain, best_pair = gain, (a, b)
                if best_pair is None:
                    break
                a, b = best_pair
                trio = [nodes[node], nodes[a], nodes[b]]
                point = (sorted(p[0] for p in trio)[1], sorted(p[1] for p in trio)[1])
                added = len(nodes)
                nodes.append(point)
                neighbours.append({node, a, b})
                neighbours[node] -= {a, b}
                neighbours[node].add(added)
                for end in (a, b):
                    neighbours[end].discard(node)
                    neighbours[end].add(added)
                improved = True
    return sum(distance(nodes[a], nodes[b]) for a in range(len(nodes)) for b in neighbours[a] if a < b)


def stitch_load(iterm):
    """Input that exists only for the chains: a scan input, a lockup latch input or a scan_out gate input."""
    if scan_trace.scan_sink(iterm):
        return True
    return scan_trace.master(iterm.getInst()) == scan_trace.LOCKUP and iterm.getMTerm().getName() == "RESET_B"


def clock_nets(block):
    """Nets from every clock pin back through buffers, inverters and clock gates to the clock ports."""
    pending = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
                pending.append(iterm.getNet())
    found = set()
    while pending:
        net = pending.pop()
        if net.getId() in found:
            continue
        found.add(net.getId())
        source = scan_trace.driver(net)
        if source is None:
            continue
        inst = source.getInst()
        name = scan_trace.master(inst)
        if scan_trace.CLOCK_GATE.match(name):
            pin = inst.findITerm("CLK")
        elif scan_trace.BUFFER.match(name) or scan_trace.INVERTER.match(name):
            pin = scan_trace.single_input(inst)
        else:
            continue
        if pin is not None and pin.getNet() is not None:
            pending.append(pin.getNet())
    return found


def buffer_tree(net):
    """A net and every net that it reaches through buffers and inverters."""
    found = set()
    pending = [net] if net is not None else []
    while pending:
        net = pending.pop()
        if net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            name = scan_trace.master(iterm.getInst())
            if iterm.isInputSignal() and (scan_trace.BUFFER.match(name) or scan_trace.INVERTER.match(name)):
                out = scan_trace.output(iterm.getInst())
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
    return found


class ScanNets:
    """Nets that feed only stitch loads, scan_out ports and buffers on such nets."""

    def __init__(self):
        self.known = {}

    def only_scan(self, net):
        if net is None:
            return False
        if net.getId() in self.known:
            return self.known[net.getId()]
        self.known[net.getId()] = False
        sinks = [t for t in net.getITerms() if t.isInputSignal()]
        ports = [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        ok = bool(sinks or ports) and all(b.getName().startswith("scan_out[") for b in ports)
        for iterm in sinks:
            if not ok:
                break
            ok = self.scan_load(iterm)
        self.known[net.getId()] = ok
        return ok

    def scan_load(self, iterm):
        """A stitch load, or a buffer whose tree feeds nothing else."""
        if stitch_load(iterm):
            return True
        if scan_trace.BUFFER.match(scan_trace.master(iterm.getInst())):
            out = scan_trace.output(iterm.getInst())
            return self.only_scan(out.getNet() if out else None)
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain definition (scan_chains.json)")
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--estimate", choices=["hpwl"],
                        help="judge the wire share from pin bounding boxes where the database has no routing")
    args = parser.parse_args()

    report = Report()
    with open(args.chains) as source:
        definition = json.load(source)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # balance, from the definition
    chains = definition.get("chains", [])
    report.check(len(chains) == CHAINS and sorted(c.get("index") for c in chains) == list(range(CHAINS)),
                 f"{CHAINS} chains defined", f"{len(chains)} found")
    counted = []
    for chain in chains:
        flops = sum(1 for cell in chain.get("cells", []) if cell.get("kind") == "flop")
        counted.append(flops)
        report.check(flops == chain.get("length"), f"chain {chain.get('index')} length {chain.get('length')} "
                     f"counts its flops", f"{flops} flops listed")
    lengths = [c.get("length", 0) for c in chains]
    report.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "chain lengths within one flop",
                 f"{min(lengths, default=0)} to {max(lengths, default=0)}")

    # the definition against the database, cell by cell
    cache = {}
    for chain in chains:
        index = chain.get("index")
        cells, fault = scan_trace.trace(block, index)
        traced = scan_trace.describe(cells, cache)
        listed = [(c.get("name"), c.get("kind"), c.get("clock"), c.get("edge"), c.get("branch"))
                  for c in chain.get("cells", [])]
        mismatch = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), None)
        if mismatch is None and len(traced) != len(listed):
            mismatch = min(len(traced), len(listed))
        detail = fault or ""
        if mismatch is not None:
            found = traced[mismatch] if mismatch < len(traced) else "the end"
            expected = listed[mismatch] if mismatch < len(listed) else "the end"
            detail = f"cell {mismatch}: database {found}, definition {expected}" + (f"; {fault}" if fault else "")
        lockups = sum(1 for c in traced if c[1] == "lockup")
        print(f"chain {index}: {len(traced) - lockups} flops, {lockups} lockups in the database")
        report.check(fault is None and mismatch is None, f"chain {index} in the database equals its definition", detail)

    # stitch wire share
    clocks = clock_nets(block)
    enable_port = block.findBTerm(definition.get("scan_enable", "scan_en"))
    enable = buffer_tree(enable_port.getNet() if enable_port else None)
    scan_nets = ScanNets()
    total = scan_only = added = clock_wire = enable_wire = 0.0
    scan_only_count = added_count = unrouted = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if args.estimate:
            length = hpwl(pin_points(net)) / dbu
        else:
            wire = net.getWire()
            length = wire.getLength() / dbu if wire else 0.0
            if wire is None and net.getITermCount() + net.getBTermCount() > 1:
                unrouted += 1
        if net.getId() in clocks:
            clock_wire += length
            continue
        total += length
        if net.getId() in enable:
            enable_wire += length
            continue
        if scan_nets.only_scan(net):
            scan_only += length
            scan_only_count += 1
            continue
        scan_pins = {t.getId() for t in net.getITerms() if t.isInputSignal() and scan_nets.scan_load(t)}
        if not scan_pins:
            continue

        # the scan loads' share of this net's tree, scaled to its routed length. A heuristic tree
        # can come out shorter with more pins, and that counts as nothing added.
        whole = steiner_length(pin_points(net))
        if whole > 0:
            added += length * max(0.0, whole - steiner_length(pin_points(net, scan_pins))) / whole
        added_count += 1

    if not args.estimate:
        report.check(unrouted == 0, "every signal net is routed",
                     f"{unrouted} nets without wires; give --estimate hpwl before routing" if unrouted else "")
    source = "pin bounding boxes (placement estimate)" if args.estimate else "routed wires"
    scale = "its pin bounding box" if args.estimate else "its routed length"
    percent = (lambda part: 100.0 * part / total if total else 0.0)
    print(f"wire from {source}: {total:.0f} um of signal nets, leaving out {len(clocks)} clock nets "
          f"({clock_wire:.0f} um, clock pins back to the ports) and the supply nets")
    print(f"scan-only nets: {scan_only_count} nets, {scan_only:.0f} um ({percent(scan_only):.2f}%)")
    print(f"added to functional nets: {added_count} nets, {added:.0f} um ({percent(added):.2f}%), "
          f"each the Steiner estimate over all pins less that without the scan loads, scaled to {scale}")
    print("steiner estimate: rectilinear minimum spanning tree with a Steiner point at the median of "
          "adjacent edges wherever that shortens it")
    print(f"scan enable: {len(enable)} nets from the port through buffers, {enable_wire:.0f} um "
          f"({percent(enable_wire):.2f}%), counted in the share")
    links = percent(scan_only + added)
    share = links + percent(enable_wire)
    print(f"stitch wire share: chain links {links:.2f}% + scan enable tree {percent(enable_wire):.2f}% = {share:.2f}%")
    report.check(total > 0 and share < SHARE_LIMIT_PCT,
                 f"stitch wire share {share:.2f}% under {SHARE_LIMIT_PCT:.0f}%",
                 f"chain links {links:.2f}% (scan-only {percent(scan_only):.2f}% + added {percent(added):.2f}%) "
                 f"+ scan enable tree {percent(enable_wire):.2f}%, {source}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
