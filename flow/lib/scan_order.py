#!/usr/bin/env python3
"""Order the scan flops of each strip for the stitching step in scan.tcl."""

import argparse
import random
import sys
from concurrent.futures import ProcessPoolExecutor

UNREACHABLE = 1e9
NEIGHBOURS = 10
KICK_REACH = 30


class Flop:
    def __init__(self, fields):
        self.index = int(fields[0])
        self.x, self.y = float(fields[1]), float(fields[2])
        self.scan_in = (float(fields[3]), float(fields[4]))
        self.output = (float(fields[5]), float(fields[6]))
        self.key = fields[7]
        self.edge = fields[8]
        self.first_stage = fields[9] == "1"
        self.partner = int(fields[10])
        loads = [float(v) for v in fields[11:]]
        self.net = [self.output] + list(zip(loads[0::2], loads[1::2]))
        self.boxes, self.scale = net_shape(self.net)


class Unit:
    """A flop, or a synchronizer's first stage with its second stage, ordered as one node."""

    def __init__(self, members):
        first, last = members[0], members[-1]
        self.members = members
        self.x = first.x
        self.y = first.y
        self.scan_in = first.scan_in
        self.output = last.output
        self.key = first.key
        self.edge = first.edge
        self.first_stage = last.first_stage
        self.boxes, self.scale = last.boxes, last.scale

    def __len__(self):
        return len(self.members)


def units_of(flops):
    by_index = {f.index: f for f in flops}
    seconds = {f.partner for f in flops if f.first_stage and f.partner >= 0}
    units = []
    for f in flops:
        if f.index in seconds:
            continue
        if f.first_stage and f.partner >= 0:
            second = by_index[f.partner]
            if second.key != f.key or f.edge != "rise" or second.edge != "rise":
                raise SystemExit(f"scan_order: first stage {f.index} cannot be stitched into its second stage")
            units.append(Unit([f, second]))
        else:
            units.append(Unit([f]))
    return units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def net_shape(points):
    """Boxes of the spanning tree's edges, and the net's pin box over the tree length."""
    if len(points) < 2:
        x, y = points[0]
        return [(x, x, y, y)], 1.0
    joined = {0}
    nearest = {i: (distance(points[0], points[i]), 0) for i in range(1, len(points))}
    boxes = []
    tree = 0.0
    while nearest:
        node = min(nearest, key=lambda i: nearest[i][0])
        length, parent = nearest.pop(node)
        tree += length
        joined.add(node)
        a, b = points[node], points[parent]
        boxes.append((min(a[0], b[0]), max(a[0], b[0]), min(a[1], b[1]), max(a[1], b[1])))
        for i, (old, _) in nearest.items():
            candidate = distance(points[node], points[i])
            if candidate < old:
                nearest[i] = (candidate, node)
    return boxes, (hpwl(points) / tree if tree > 0 else 1.0)


def link_cost(source, target, lockup_worth, lockup_span=0.0):
    """Wire that the target's scan input adds to the source's output net, plus the lockup if one is needed.

    A scan input that lands on the tree of the net costs little, so the successor is best taken
    near a load that the source already drives. A lockup bridges lockup_span from its input on
    the west to its output on the east, so its input is sought that far west of the scan input."""
    x, y = target.scan_in
    if source.key != target.key:
        x -= lockup_span
    best = UNREACHABLE
    for x0, x1, y0, y1 in source.boxes:
        dx = x0 - x if x < x0 else (x - x1 if x > x1 else 0.0)
        dy = y0 - y if y < y0 else (y - y1 if y > y1 else 0.0)
        if dx + dy < best:
            best = dx + dy
    cost = best * source.scale
    if source.key != target.key:
        cost += lockup_worth
    return cost


def path_cost(order, cost):
    return sum(cost[a][b] for a, b in zip(order, order[1:]))


def nearest(values, count, skip):
    return sorted((k for k in range(len(values)) if k != skip and values[k] < UNREACHABLE), key=values.__getitem__)[:count]


class Path:
    """An open path over a cost matrix whose first and last nodes stay in place.

    Moves are tried from a node towards its cheapest successors and predecessors only: or-opt of
    runs of one to three nodes either way round, and 2-opt, whose reversed run takes its arcs
    backwards."""

    def __init__(self, order, cost, neighbours):
        self.order = order
        self.cost = cost
        self.count = len(order)
        self.position = [0] * self.count
        for at, node in enumerate(order):
            self.position[node] = at
        self.successors = [[(j, row[j]) for j in nearest(row, neighbours, i)] for i, row in enumerate(cost)]
        columns = [[row[j] for row in cost] for j in range(self.count)]
        self.predecessors = [[(i, column[i]) for i in nearest(column, neighbours, j)] for j, column in enumerate(columns)]
        self.total = path_cost(order, cost)
        self.sums = None

    def prefix_sums(self):
        if self.sums is None:
            order, cost = self.order, self.cost
            forward = [0.0] * self.count
            backward = [0.0] * self.count
            for k in range(self.count - 1):
                a, b = order[k], order[k + 1]
                forward[k + 1] = forward[k] + cost[a][b]
                backward[k + 1] = backward[k] + cost[b][a]
            self.sums = forward, backward
        return self.sums

    def place(self, low, high):
        for at in range(low, high + 1):
            self.position[self.order[at]] = at
        self.sums = None

    def reverse(self, i, j):
        self.order[i:j + 1] = self.order[i:j + 1][::-1]
        self.place(i, j)

    def move(self, a, b, after, flipped):
        order = self.order
        run = order[a:b + 1]
        if flipped:
            run.reverse()
        if after < a:
            order[after + 1:b + 1] = run + order[after + 1:a]
            self.place(after + 1, b)
        else:
            order[a:after + 1] = order[b + 1:after + 1] + run
            self.place(a, after)

    def best_reversal(self, node):
        order, cost, position, last = self.order, self.cost, self.position, self.count - 2
        forward, backward = self.prefix_sums()
        here = position[node]
        spans = []
        for other, _ in self.successors[node]:
            there = position[other]
            if there > here + 1:
                spans += [(here + 1, there), (here, there - 1)]
        for other, _ in self.predecessors[node]:
            there = position[other]
            if there < here - 1:
                spans += [(there + 1, here), (there, here - 1)]
        best, best_span = -1e-6, None
        for i, j in spans:
            if i < 1 or j > last or j <= i:
                continue
            a, b, c, d = order[i - 1], order[i], order[j], order[j + 1]
            gain = (cost[a][c] + cost[b][d] - cost[a][b] - cost[c][d]
                    + backward[j] - backward[i] - forward[j] + forward[i])
            if gain < best:
                best, best_span = gain, (i, j)
        return best, best_span

    def best_move(self, node):
        order, cost, position, last = self.order, self.cost, self.position, self.count - 2
        here = position[node]
        runs = {(max(here - size + 1, 1), here) for size in (1, 2, 3)}
        runs |= {(here, min(here + size - 1, last)) for size in (2, 3)}
        best, best_move = -1e-6, None
        for a, b in runs:
            if a < 1 or b > last or b < a:
                continue
            head, tail = order[a], order[b]
            before, after = order[a - 1], order[b + 1]
            removed = cost[before][head] + cost[tail][after] - cost[before][after]
            inner = inner_reversed = 0.0
            for m in range(a, b):
                inner += cost[order[m]][order[m + 1]]
                inner_reversed += cost[order[m + 1]][order[m]]
            ways = [(False, head, tail, 0.0)]
            if b > a:
                ways.append((True, tail, head, inner_reversed - inner))
            for flipped, first, final, extra in ways:
                base = extra - removed
                final_row = cost[final]
                for u, into in self.predecessors[first]:
                    slot = position[u]
                    if slot > last or a - 1 <= slot <= b:
                        continue
                    v = order[slot + 1]
                    gain = into + final_row[v] - cost[u][v] + base
                    if gain < best:
                        best, best_move = gain, (a, b, slot, flipped)
                for v, out in self.successors[final]:
                    slot = position[v] - 1
                    if slot < 0 or a - 1 <= slot <= b:
                        continue
                    row = cost[order[slot]]
                    gain = row[first] + out - row[v] + base
                    if gain < best:
                        best, best_move = gain, (a, b, slot, flipped)
        return best, best_move

    def settle(self, pending, reversals):
        """Apply the best move found from each pending node until none of them has one."""
        queued = set(pending)
        pending = list(pending)
        while pending:
            node = pending.pop()
            queued.discard(node)
            gain, span = self.best_reversal(node) if reversals else (0.0, None)
            moved, move = self.best_move(node)
            if span is None and move is None:
                continue
            if move is not None and moved <= gain:
                a, b, slot, flipped = move
                touched = [self.order[k] for k in {a - 1, a, b, b + 1, slot, slot + 1} if 0 <= k < self.count]
                self.move(a, b, slot, flipped)
                self.total += moved
            else:
                i, j = span
                touched = [self.order[k] for k in (i - 1, i, j, j + 1)]
                self.reverse(i, j)
                self.total += gain
            for other in touched + [node]:
                if other not in queued:
                    queued.add(other)
                    pending.append(other)

    def perturb(self, kicks, seed, reach):
        """Swap two neighbouring runs, settle, and keep the result only where the path got shorter."""
        generator = random.Random(seed)
        inner = self.count - 2
        if inner < 4:
            return
        for _ in range(kicks):
            first = generator.randint(1, max(1, min(reach, inner // 2)))
            second = generator.randint(1, max(1, min(reach, inner // 2)))
            a = generator.randint(1, inner - first - second + 1)
            b, c = a + first, a + first + second

            saved = list(self.order)
            total = self.total
            order, cost = self.order, self.cost
            change = (cost[order[a - 1]][order[b]] + cost[order[c - 1]][order[a]] + cost[order[b - 1]][order[c]]
                      - cost[order[a - 1]][order[a]] - cost[order[b - 1]][order[b]] - cost[order[c - 1]][order[c]])
            order[a:c] = order[b:c] + order[a:b]
            self.place(a, c - 1)
            self.total += change
            self.settle([order[a - 1], order[a], order[c - first - 1], order[c - first], order[c - 1], order[c]], False)
            if self.total < total - 1e-6:
                continue
            self.order = saved
            for at, node in enumerate(saved):
                self.position[node] = at
            self.sums = None
            self.total = total


def order_strip(job):
    """Head flops, then a path from the scan_in port to the scan_out port, as flop indices."""
    units, scan_in, scan_out, lockup_worth, lockup_span, end_clock, kicks, seed = job
    heads = sorted((u for u in units if u.edge == "fall"), key=lambda u: -u.y)
    body = [u for u in units if u.edge != "fall"]

    # a rising flop of the heads' own clock and branch follows them, so no lockup sits behind a falling edge
    start = None
    if heads:
        same = [u for u in body if u.key == heads[-1].key]
        if not same:
            raise SystemExit(f"scan_order: no rising flop of {heads[-1].key} can follow the falling-edge flops")
        start = min(same, key=lambda u: distance(heads[-1].output, u.scan_in))
        body.remove(start)

    # the chain ends on a flop of the end clock, on its ungated branch where the strip has one,
    # and never on a synchronizer's first stage
    candidates = [u for u in body if not u.first_stage]
    ends = ([u for u in candidates if u.key == f"{end_clock}/{end_clock}"]
            or [u for u in candidates if u.key.startswith(f"{end_clock}/")])
    if not ends:
        raise SystemExit(f"scan_order: no flop of {end_clock} can end the chain")
    end = min(ends, key=lambda u: distance(u.output, scan_out))
    ends = set(ends)

    # first guess, a u: down the west half of the strip and up the east half
    body.remove(end)
    body.sort(key=lambda u: u.x)
    half = len(body) // 2
    body = sorted(body[:half], key=lambda u: -u.y) + sorted(body[half:], key=lambda u: u.y) + [end]

    nodes = [start] + body + [None]
    count = len(nodes)
    cost = [[UNREACHABLE] * count for _ in range(count)]
    for i in range(1, count - 1):
        cost[0][i] = (distance(scan_in, nodes[i].scan_in) if start is None
                      else link_cost(start, nodes[i], lockup_worth, lockup_span))
        if nodes[i] in ends:
            cost[i][count - 1] = distance(nodes[i].output, scan_out)
        row = cost[i]
        for j in range(1, count - 1):
            if j != i:
                row[j] = link_cost(nodes[i], nodes[j], lockup_worth, lockup_span)

    path = Path(list(range(count)), cost, NEIGHBOURS)
    path.settle(range(count), True)
    path.perturb(kicks, seed, KICK_REACH)
    order = path.order

    if nodes[order[-2]] not in ends:
        raise SystemExit(f"scan_order: the chain does not end on a flop of {end_clock}")

    chain = [f for unit in heads + [nodes[i] for i in order if nodes[i] is not None] for f in unit.members]
    lockups = sum(1 for a, b in zip(chain, chain[1:]) if a.key != b.key)
    estimate = path_cost(order, cost) - lockup_worth * sum(
        1 for a, b in zip(order, order[1:]) if nodes[a] is not None and nodes[b] is not None and nodes[a].key != nodes[b].key)
    estimate += sum(link_cost(a, b, 0.0) for unit in units for a, b in zip(unit.members, unit.members[1:]))
    between = sum(distance(a.scan_in, b.scan_in) for a, b in zip(chain, chain[1:]))
    return [f.index for f in chain], estimate, between, lockups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="flop records written by scan::stitch")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lockup-worth", type=float, required=True, help="um of stitch wire a lockup latch is worth")
    parser.add_argument("--lockup-span", type=float, default=0.0,
                        help="um from a lockup latch's input east to its output")
    parser.add_argument("--end-clock", required=True, help="clock port of the flop that drives scan_out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--kicks", type=int, default=20000, help="perturbations tried on each strip")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flops = []
    ports = {}
    with open(args.flops) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "port":
                ports[(fields[1], int(fields[2]))] = (float(fields[3]), float(fields[4]))
            else:
                flops.append(Flop(fields))

    # strips at the x quantiles, the first ones a flop longer where the count does not divide;
    # a synchronizer pair that would straddle a boundary moves whole into the next strip
    pending = sorted(units_of(flops), key=lambda u: u.x)
    base, extra = divmod(len(flops), args.chains)
    jobs = []
    for chain in range(args.chains):
        size = base + (1 if chain < extra else 0)
        strip, deferred, filled = [], [], 0
        while filled < size:
            if not pending:
                raise SystemExit(f"scan_order: strip {chain} cannot be filled to {size} flops with whole synchronizers")
            unit = pending.pop(0)
            if filled + len(unit) <= size:
                strip.append(unit)
                filled += len(unit)
            else:
                deferred.append(unit)
        pending[0:0] = deferred
        jobs.append((strip, ports[("in", chain)], ports[("out", chain)], args.lockup_worth, args.lockup_span,
                     args.end_clock, args.kicks, args.seed + chain))

    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(order_strip, jobs))
    for chain, (order, estimate, between, lockups) in enumerate(results):
        print(chain, f"{estimate:.1f}", f"{between:.1f}", lockups, *order)


if __name__ == "__main__":
    sys.exit(main())
