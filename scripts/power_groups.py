#!/usr/bin/env python3
"""Power of one layout by group, by unit and by enable group, and the saving of gating each group."""
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

# the four groups must add up to sign-off's total within this
TOTAL_TOLERANCE = 0.005
# the Liberty model must give sign-off's power of idle registers and of the leaf buffers within this
MODEL_TOLERANCE = 0.02
TOP_GROUPS = 30
SMALL_GROUP = 8
BUSY_DUTY = 0.5
LEAF_CANDIDATES = ("sg13g2_buf_8", "sg13g2_buf_4")

# registers at the block's ports, which keep their clock so that the port timing stays as signed off
PORT_REGISTERS = [
    ("capture input register", r"^u_capture\.(valid_q|band_q|i_q|q_q)\b"),
    ("replay start input register", r"^u_resampler\.start_q\b"),
    ("DAC output register", r"^u_rotator\.dac_"),
    ("stream output register", r"^u_buffers\.(out_valid_q|out_data_q|out_last_q|rpl_ready_q)\b"),
    ("skid or tready register", r"^u_buffers\.(skid_\w+|head_\w+|fifo_\w+|credit_q|rec_host_q|drain_bank_q)\b"),
    ("APB port register", r"^u_bridge\.(apb_\w+|\w+_p_q)\b"),
    ("JTAG port register", r"^u_tap\.(state_q|ir_shift_q|dr_q|bypass_q|jtag_tdo|jtag_tdo_en)\b"),
]
SYNCHRONIZERS = r"(^|\.)stage[12]_q$"

# gating candidates of the next release
CANDIDATES = [
    ("per-band resampler state", r"^u_resampler\.(acc_q|carry_q|advance_q|started_q|history_)"),
    ("per-band rotator state", r"^u_rotator\.(phase_q|carry_q)"),
    ("active configuration", r"^u_(resampler\.step_q|rotator\.increment_q)"),
    ("shadow configuration", r"^u_regfile\.(step_shadow|phase_init|nco_inc_shadow|nco_init)\b"),
    ("other register file registers", r"^u_regfile\."),
    ("buffer manager FIFO and bank registers", r"^u_buffers\.(?!g_r)"),
    ("encoder per-band block state", r"^u_encoder\.(?!u_aligner_collar)"),
    ("BIST controller and collar state", r"^u_mbist\.|\.u_\w*collar(\[\d+\])?\."),
]


def fail(message):
    print(f"power_groups: FAIL  {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "children")

    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.children = kind, args, {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    text = text.replace("\\\n", " ")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("s", match.group(1)))
        elif match.group(2):
            tokens.append(("p", match.group(2)))
        elif match.group(3):
            tokens.append(("w", match.group(3)))
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value = tokens[index]
        if kind == "p" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "p" and value == ";":
            index += 1
            continue
        name = value
        index += 1
        if index < count and tokens[index] == ("p", ":"):
            index += 1
            stack[-1].attrs[name] = tokens[index][1]
            index += 1
            continue
        if index < count and tokens[index] == ("p", "("):
            index += 1
            args = []
            while tokens[index] != ("p", ")"):
                if tokens[index] != ("p", ","):
                    args.append(tokens[index][1])
                index += 1
            index += 1
            if index < count and tokens[index] == ("p", "{"):
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                existing = stack[-1].attrs.get(name)
                if isinstance(existing, list):
                    existing.append(args)
                else:
                    stack[-1].attrs[name] = [args]
            continue
    return root


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


class Table:
    def __init__(self, group, templates):
        self.axes = []
        variables = templates.get(group.args[0] if group.args else "scalar", [])
        for number in (1, 2):
            index = group.attrs.get(f"index_{number}")
            if index:
                variable = variables[number - 1] if len(variables) >= number else "input_transition_time"
                self.axes.append((variable, numbers(index[0][0])))
        rows = [numbers(row) for row in group.attrs["values"][0]]
        self.values = rows

    def value(self, slew, load):
        if not self.axes:
            return self.values[0][0]
        points = [slew if "transition" in variable else load for variable, _ in self.axes]
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [r[0] for r in self.values]
            return interpolate(self.axes[0][1], row, points[0])
        first, second = self.axes[0][1], self.axes[1][1]
        column = [interpolate(second, row, points[1]) for row in self.values]
        return interpolate(first, column, points[0])


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.leakage = float(group.attrs.get("cell_leakage_power", 0.0))
        self.pins = {}
        for pin in group.find("pin"):
            self.add_pin(pin, pin.attrs.get("direction"), templates)
        for bus in group.find("bus"):
            self.pins[bus.args[0]] = {"direction": bus.attrs.get("direction"), "clock": bus.attrs.get("clock") == "true",
                                      "capacitance": 0.0, "internal": [], "timing": [], "bus": True}
            for pin in bus.find("pin"):
                self.add_pin(pin, pin.attrs.get("direction", bus.attrs.get("direction")), templates)

    def add_pin(self, pin, direction, templates):
        for name in pin.args:
            internal = []
            for power in pin.find("internal_power"):
                tables = {rf: Table(power.find(f"{rf}_power")[0], templates) if power.find(f"{rf}_power") else None
                          for rf in ("rise", "fall")}
                internal.append({"related": power.attrs.get("related_pin"), "when": power.attrs.get("when"),
                                 "tables": tables})
            timing = []
            for arc in pin.find("timing"):
                transition = {rf: Table(arc.find(f"{rf}_transition")[0], templates)
                              for rf in ("rise", "fall") if arc.find(f"{rf}_transition")}
                if transition:
                    timing.append({"related": arc.attrs.get("related_pin"), "transition": transition})
            self.pins[name] = {"direction": direction, "clock": pin.attrs.get("clock") == "true",
                               "capacitance": float(pin.attrs.get("capacitance", 0.0)),
                               "function": pin.attrs.get("function"), "internal": internal, "timing": timing}

    def direction(self, pin):
        entry = self.pins.get(pin) or self.pins.get(re.sub(r"\[\d+\]$", "", pin))
        return entry["direction"] if entry else None

    def is_clock_pin(self, pin):
        entry = self.pins.get(pin) or self.pins.get(re.sub(r"\[\d+\]$", "", pin))
        return bool(entry and entry["clock"])


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        root = parse_liberty(read_text(path, "Liberty file"))
        for library in root.find("library"):
            templates = {}
            for kind in ("lu_table_template", "power_lut_template"):
                for template in library.find(kind):
                    templates[template.args[0]] = [template.attrs.get(f"variable_{n}") for n in (1, 2)
                                                   if template.attrs.get(f"variable_{n}")]
            if voltage is None and "nom_voltage" in library.attrs:
                voltage = float(library.attrs["nom_voltage"])
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group, templates)
    if not cells:
        fail("no Liberty cell read from " + " ".join(paths))
    return cells, voltage or 1.2


# boolean functions of Liberty, as probabilities over independent pins

def expression_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)


def parse_expression(text):
    tokens = expression_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def variables_of(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables_of(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left and right if kind == "and" else left or right if kind == "or" else left != right


EXPRESSIONS = {}


def probability(text, duty):
    if text not in EXPRESSIONS:
        node = parse_expression(text)
        EXPRESSIONS[text] = (node, sorted(variables_of(node, set())))
    node, names = EXPRESSIONS[text]
    total = 0.0
    for assignment in range(1 << len(names)):
        values = {}
        weight = 1.0
        for bit, name in enumerate(names):
            value = bool(assignment >> bit & 1)
            values[name] = value
            high = duty(name)
            weight *= high if value else 1.0 - high
        if weight and evaluate(node, values):
            total += weight
    return total


# netlist

def plain(name):
    return re.sub(r"\s+", "", name.replace("\\", ""))


def read_netlist(path):
    text = read_text(path, "netlist")
    start = text.find("module ")
    if start < 0:
        fail(f"no module in the netlist {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        connected = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                parts = [plain(part) for part in net[1:-1].split(",")]
                for offset, part in enumerate(parts):
                    connected[f"{pin}[{len(parts) - 1 - offset}]"] = part
            elif net:
                connected[pin] = plain(net)
        instances[plain(name)] = (cell, connected)
    if not instances:
        fail(f"no instance read from the netlist {path}")
    return ports, instances


# sign-off's tables

def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
        entry = report["checks"]["power"]
        figures = {name: value["value"] for name, value in entry["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"the sign-off report {path} has no power figures ({error})")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{name} is missing from the sign-off report {path}")
    return figures


def read_instances(path):
    lines = read_text(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the header of sign-off's instances.tsv")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:6]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or any(math.isnan(v) for v in values):
            fail(f"{path} line {number} is not an instance row: {line[:80]}")
        power[fields[0]] = (fields[1], *values)
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    count = 0
    for line in read_text(path, "activity file").splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line in {path}: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
        count += 1
    if not count:
        fail(f"no activity in {path}")
    return activity


def read_pins(path):
    slews, loads = {}, {}
    lines = read_text(path, "slew and load table").splitlines()
    if not lines or lines[0] != "kind\tname\trise\tfall":
        fail(f"{path} is not a table of scripts/power_pins.tcl")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            kind, name, first, second = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            fail(f"unparsed line in {path}: {line[:80]}")
        if kind == "slew":
            slews[name] = (first, second)
        elif kind == "load":
            loads[name] = (first, second)
        else:
            fail(f"unparsed line in {path}: {line[:80]}")
    return slews, loads


def read_counts(path, bench_log, groups):
    lines = read_text(path, "enable counts").splitlines()
    window, cycles, active = None, {}, {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["window"] and len(fields) == 3:
            window = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["clock"] and len(fields) == 3:
            cycles[int(fields[1])] = int(fields[2])
        elif fields[:1] == ["enable"] and len(fields) == 3:
            active[int(fields[1])] = int(fields[2])
        else:
            fail(f"unparsed line in {path}: {line[:80]}")
    if window is None:
        fail(f"{path} has no window line")
    log = read_text(bench_log, "bench log")
    if "BENCH PASS" not in log:
        fail(f"the workload on the enable netlist did not pass ({bench_log})")
    printed = [re.search(rf"^FIGURE {name} (\S+)$", log, re.M) for name in ("workload_start_ns", "workload_end_ns")]
    if not all(printed):
        fail(f"{bench_log} prints no workload window")
    bench_window = tuple(float(match.group(1)) for match in printed)
    if any(abs(a - b) > 0.05 for a, b in zip(window, bench_window)):
        fail(f"enables were counted from {window[0]} to {window[1]} ns, but this run's workload is "
             f"{bench_window[0]} to {bench_window[1]} ns")
    for clock in groups["clocks"]:
        if not cycles.get(clock["index"]):
            fail(f"no cycle of clock {clock['name']} counted in the window")
    for group in groups["groups"]:
        if int(group["wire"].split("_")[-1]) not in active:
            fail(f"no count for {group['wire']} in {path}")
    return window, cycles, active


# the design's structure

class Design:
    def __init__(self, ports, instances, cells, macros, clock_ports):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.macros = set(macros)
        self.drivers, self.loads = {}, defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"no Liberty cell {cell} for {name}")
            for pin, net in pins.items():
                direction = library.direction(pin)
                if direction is None:
                    fail(f"cell {cell} has no pin {pin} ({name})")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.trace_clocks(clock_ports)

    def kind(self, name):
        cell = self.cells[self.instances[name][0]]
        if self.instances[name][0] in self.macros:
            return "macro"
        if cell.gate:
            return "gate"
        return "sequential" if cell.sequential else "combinational"

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.cells[cell].direction(pin) == "output"]

    def trace_clocks(self, clock_ports):
        self.clock_cells, self.clock_nets, self.clock_sinks = set(), set(), defaultdict(list)
        pending = [port for port in clock_ports if port in self.drivers]
        if len(pending) != len(clock_ports):
            fail("clock ports missing from the netlist: " + " ".join(sorted(set(clock_ports) - set(pending))))
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    continue
                kind = self.kind(name)
                cell = self.cells[self.instances[name][0]]
                if kind in ("sequential", "macro"):
                    if cell.is_clock_pin(pin):
                        self.clock_sinks[net].append(name)
                    continue
                if kind == "gate" and not cell.is_clock_pin(pin):
                    continue
                self.clock_cells.add(name)
                pending.extend(self.outputs(name))

    def downstream(self):
        # sequential and macro sinks below every clock net, through buffers and gates
        below = {}

        def sinks(net, seen):
            if net in below:
                return below[net]
            if net in seen:
                return []
            seen.add(net)
            found = list(self.clock_sinks.get(net, []))
            for name, _ in self.loads.get(net, []):
                if name in self.clock_cells:
                    for out in self.outputs(name):
                        found.extend(sinks(out, seen))
            below[net] = found
            return found

        for net in self.clock_nets:
            sinks(net, set())
        return below


def unit_of(name, design):
    if name.startswith("scan_lockup"):
        return "(scan lockup latches)"
    if "." not in name and name in design.instances:
        # a register that lost its name keeps it on its output net
        for pin, net in design.instances[name][1].items():
            if pin in ("Q", "Q_N") and "." in net:
                name = net
                break
    first = name.split(".")[0]
    return first if "." in name else "(top)"


def table(rows, header, path=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(value).rjust(widths[i]) if i else str(value).ljust(widths[i])
                       for i, value in enumerate(row)) for row in [header] + rows]
    text = "\n".join(lines)
    if path:
        with open(path, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    return text


def mw(value):
    return f"{value * 1e3:.3f}"


class Run:
    """Everything the tables share: the inputs read once, and the output."""

    def __init__(self, args):
        self.args = args
        self.lines = []
        os.makedirs(args.out, exist_ok=True)
        self.figures = read_report(args.report)
        self.power = read_instances(args.instances)
        try:
            setup = json.loads(read_text(args.design, "design description"))
            self.clock_ports = [clock["port"] for clock in setup["clocks"]]
            macros = setup["macros"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{args.design} gives no clocks and macros ({error})")
        self.cells, self.voltage = read_liberty(args.liberty)
        self.ports, self.instances = read_netlist(args.netlist)
        self.design = Design(self.ports, self.instances, self.cells, macros, self.clock_ports)

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def write(self):
        with open(f"{self.args.out}/power_groups.txt", "w") as handle:
            handle.write("\n".join(self.lines) + "\n")

    def read_annotation(self):
        self.activity = read_activity(self.args.activity)
        self.slews, self.loads = read_pins(self.args.pins)

    def pin_activity(self, name, pin):
        entry = self.activity.get(f"{name}.{pin}")
        if entry is None:
            fail(f"no activity for {name}.{pin}")
        return entry

    def pin_slew(self, name, pin):
        entry = self.slews.get(f"{name}/{pin}")
        if entry is None:
            fail(f"no slew for {name}/{pin}")
        return entry

    def net_load(self, net):
        entry = self.loads.get(net)
        if entry is None:
            fail(f"no load for net {net}")
        return entry[0] + entry[1]

    def direction(self, name, pin):
        return self.cells[self.instances[name][0]].direction(pin)


GROUPS = {"clock network": "clock_power_mw", "sequential": "sequential_power_mw",
          "combinational": "combinational_power_mw", "macro": "macro_power_mw"}


def power_by_group(run):
    design, instances = run.design, run.instances
    groups = {kind: [0.0] * 4 for kind in GROUPS}
    run.group_of = {}
    for name, (cell, internal, switching, leakage, total) in run.power.items():
        if name not in instances:
            if total != 0.0 and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                fail(f"{name} ({cell}) draws {total:.3e} W but is not in the netlist")
            kind = "combinational"
        elif instances[name][0] != cell:
            fail(f"{name} is {instances[name][0]} in the netlist and {cell} in the power table")
        elif name in design.clock_cells:
            kind = "clock network"
        else:
            kind = {"macro": "macro", "sequential": "sequential"}.get(design.kind(name), "combinational")
        run.group_of[name] = kind
        for index, value in enumerate((internal, switching, leakage, total)):
            groups[kind][index] += value
    missing = [name for name in instances if name not in run.power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

    run.total = sum(values[3] for values in groups.values())
    run.sequential_total = groups["sequential"][3]
    rows = [[kind] + [mw(value) for value in values] + [f"{run.figures[GROUPS[kind]]:.3f}"]
            for kind, values in groups.items()]
    rows.append(["total"] + [mw(sum(values[i] for values in groups.values())) for i in range(4)]
                + [f"{run.figures['power_mw']:.3f}"])
    run.say("a. power by group (mW)")
    run.say(table(rows, ["group", "internal", "switching", "leakage", "total", "sign-off"],
                  f"{run.args.out}/groups.tsv"))
    signoff_total = run.figures["power_mw"] * 1e-3
    deviation = (run.total - signoff_total) / signoff_total
    if abs(deviation) > TOTAL_TOLERANCE:
        fail(f"the four groups add up to {run.total * 1e3:.3f} mW, {deviation * 100:+.2f}% from sign-off's "
             f"{run.figures['power_mw']:.3f} mW (at most {TOTAL_TOLERANCE * 100:.1f}%)")
    run.say(f"the four groups add up to {run.total * 1e3:.3f} mW, {deviation * 100:+.3f}% from sign-off's total")
    run.say(f"clock network: {len(design.clock_cells)} cells on {len(design.clock_nets)} nets")
    run.say()


def power_by_unit(run):
    design, instances, power = run.design, run.instances, run.power
    below = design.downstream()
    run.unit = {name: unit_of(name, design) for name in instances
                if design.kind(name) in ("sequential", "macro", "gate")}
    by_unit = defaultdict(lambda: defaultdict(float))

    def spread(name, kind, weights):
        count = sum(weights.values())
        for unit, weight in weights.items():
            by_unit[unit][kind] += power[name][4] * weight / count

    for name in instances:
        kind = run.group_of[name]
        if kind == "clock network":
            nets = design.outputs(name) or [net for net in instances[name][1].values() if net in design.clock_nets]
            weights = defaultdict(int)
            for sink in (sink for net in nets for sink in below.get(net, [])):
                weights[run.unit[sink]] += 1
            spread(name, kind, weights or {"(clock tree, no register below)": 1})
        elif kind in ("sequential", "macro"):
            by_unit[run.unit[name]][kind] += power[name][4]
        else:
            spread(name, kind, cone_units(design, name, run.unit))

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = [[unit] + [mw(by_unit[unit][kind]) for kind in GROUPS] + [mw(sum(by_unit[unit].values()))]
            for unit in units]
    rows.append(["total"] + [mw(sum(by_unit[unit][kind] for unit in units)) for kind in GROUPS]
                + [mw(sum(sum(by_unit[unit].values()) for unit in units))])
    run.say("b. power by unit and group (mW)")
    run.say(table(rows, ["unit"] + list(GROUPS) + ["total"], f"{run.args.out}/units.tsv"))
    run.say()


def clock_pin_model(run):
    # internal power of each register's clock pin, by the Liberty tables as the power check weighs them
    instances, cells = run.instances, run.cells

    def clock_pin_power(name):
        cell_name, pins = instances[name]
        cell = cells[cell_name]
        clock_pin = next(pin for pin in pins if cell.is_clock_pin(pin))
        density = run.pin_activity(name, clock_pin)[0]
        rise, fall = run.pin_slew(name, clock_pin)

        def duty(pin):
            return run.pin_activity(name, pin)[1] if pin in pins else 0.0

        energy = 0.0
        for entry in cell.pins[clock_pin]["internal"]:
            energies = [entry["tables"][rf].value(slew, 0.0) for rf, slew in (("rise", rise), ("fall", fall))
                        if entry["tables"][rf]]
            if energies:
                weight = probability(entry["when"], duty) if entry["when"] else 1.0
                energy += sum(energies) / len(energies) * weight
        return energy * density * 1e-12

    run.registers = [name for name in instances if run.design.kind(name) == "sequential"]
    run.clock_pin = {name: clock_pin_power(name) for name in run.registers}
    idle = [name for name in run.registers
            if all(run.pin_activity(name, pin)[0] == 0.0 for pin in instances[name][1]
                   if not cells[instances[name][0]].is_clock_pin(pin))]
    errors = [abs(run.clock_pin[name] - run.power[name][1]) / run.power[name][1]
              for name in idle if run.power[name][1] > 0]
    if not errors:
        fail("no idle register to hold the clock-pin model against sign-off's instance power")
    worst = max(errors)
    run.say(f"clock-pin model against sign-off on {len(errors)} idle registers: worst {worst * 100:.2f}%, "
            f"mean {sum(errors) / len(errors) * 100:.3f}% of their internal power")
    if worst > MODEL_TOLERANCE:
        fail(f"the clock-pin model is {worst * 100:.2f}% off sign-off's power of an idle register "
             f"(at most {MODEL_TOLERANCE * 100:.0f}%)")
    pins_total = sum(run.clock_pin.values())
    run.say(f"clock pins of {len(run.registers)} registers draw {pins_total * 1e3:.3f} mW internal power, "
            f"{pins_total / run.sequential_total * 100:.1f}% of the sequential group")
    run.say()


def leaf_shares(run):
    # each register's share of the cell that drives its clock pin
    design = run.design
    run.leaf_share, run.leaf_driver = {}, {}
    for name in run.registers:
        cell_name, pins = run.instances[name]
        net = next(net for pin, net in pins.items() if run.cells[cell_name].is_clock_pin(pin))
        driver = design.drivers.get(net, (None, None))[0]
        # a clock gate on the same net takes its share like a register
        sinks = design.clock_sinks.get(net, []) + [load for load, _ in design.loads.get(net, [])
                                                   if load in design.clock_cells and design.kind(load) == "gate"]
        run.leaf_share[name] = run.power[driver][4] / len(sinks) if driver in design.clock_cells and sinks else 0.0
        run.leaf_driver[name] = (driver, len(sinks))


def feedback_cells(run, name):
    # cells of the D pin's fanout-free cone that have the register's own output in their fan-in
    design, instances = run.design, run.instances

    def combinational_driver(net):
        driver = design.drivers.get(net, (None, None))[0]
        return driver if driver in instances and run.group_of.get(driver) == "combinational" else None

    def real_loads(net):
        return [load for load, _ in design.loads.get(net, []) if load is None or design.outputs(load)]

    own = set(design.outputs(name))
    pending = list(own)
    while pending:
        for load, _ in design.loads.get(pending.pop(), []):
            if load in instances and run.group_of.get(load) == "combinational" and \
                    re.match(r"sg13g2_(buf|inv|dlygate)", instances[load][0]):
                for net in design.outputs(load):
                    if net not in own:
                        own.add(net)
                        pending.append(net)
    cone = []
    pending = [instances[name][1].get("D")]
    while pending:
        net = pending.pop()
        driver = combinational_driver(net) if net else None
        if driver is None or driver in cone or len(real_loads(net)) != 1:
            continue
        cone.append(driver)
        pending.extend(net for pin, net in instances[driver][1].items() if run.direction(driver, pin) != "output")
    dependent = set()
    changed = True
    while changed:
        changed = False
        for cell in cone:
            if cell not in dependent and any(
                    net in own or combinational_driver(net) in dependent
                    for pin, net in instances[cell][1].items() if run.direction(cell, pin) != "output"):
                dependent.add(cell)
                changed = True
    return dependent


def enable_groups(run):
    instances, power = run.instances, run.power
    data = json.loads(read_text(run.args.groups, "enable groups"))
    window, cycles, active = read_counts(run.args.counts, run.args.bench_log, data)
    gates = [name for name in instances if run.design.kind(name) == "gate"]
    if not gates:
        fail("no clock gate in the netlist to price a new one")
    run.gate_power = sum(power[name][4] for name in gates) / len(gates)
    run.say(f"one clock gate draws {run.gate_power * 1e6:.3f} uW, the mean of the {len(gates)} "
            f"{', '.join(sorted({instances[name][0] for name in gates}))} in the netlist")

    by_bit = {}
    for name in run.registers:
        by_bit[re.sub(r"\$_[A-Z0-9_]+_$", "", name)] = name
    for name in run.registers:
        net = instances[name][1].get("Q")
        if net:
            by_bit.setdefault(net, name)
    clock_names = {clock["index"]: clock["name"] for clock in data["clocks"]}

    def measure(entry):
        found = []
        for bit in entry["bits"]:
            name = next((by_bit[alias] for alias in [bit] + entry["aliases"].get(bit, []) if alias in by_bit), None)
            if name:
                found.append(name)
        feedback = set().union(*[feedback_cells(run, flop) for flop in found])
        return found, (sum(run.clock_pin[f] for f in found), sum(run.leaf_share[f] for f in found),
                       sum(power[cell][4] for cell in feedback))

    run.rows = []
    matched = set()
    for group in data["groups"]:
        found, (clock_pins, leaf, feedback) = measure(group)
        matched.update(found)
        duty = active[int(group["wire"].split("_")[-1])] / cycles[group["clock"]]
        reasons = [label for label, pattern in PORT_REGISTERS if any(re.search(pattern, bit) for bit in group["bits"])]
        if any(re.search(SYNCHRONIZERS, bit) for bit in group["bits"]):
            reasons.append("synchronizer")
        if len(found) < SMALL_GROUP:
            reasons.append(f"under {SMALL_GROUP} flops")
        if duty > BUSY_DUTY:
            reasons.append("enable high most cycles")
        if group["from_ports"]:
            reasons.append("enable from port " + ", ".join(group["from_ports"]))
        candidate = next((label for label, pattern in CANDIDATES
                          if all(re.search(pattern, bit) for bit in group["bits"])), "")
        run.rows.append({
            "group": group["group"], "unit": group["unit"], "registers": " ".join(group["registers"]),
            "bits": len(group["bits"]), "found": found,
            "enable": group["enable"] or "f(" + ", ".join(group["derived_from"]) + ")",
            "clock": clock_names[group["clock"]], "duty": duty, "clock_pin": clock_pins, "leaf": leaf,
            "feedback": feedback, "saving": (1.0 - duty) * (clock_pins + leaf) + feedback - run.gate_power,
            "excluded": "; ".join(reasons), "candidate": candidate})

    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    per_register = defaultdict(lambda: [0, 0.0, 0.0])
    for entry in data["every_cycle"]:
        found, (clock_pins, leaf, _) = measure(entry)
        matched.update(found)
        for flop in found:
            register = per_register[re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", flop))]
            register[0] += 1
            register[1] += run.clock_pin[flop]
            register[2] += run.leaf_share[flop]
        row = per_unit[entry["unit"]]
        row[0] += len(entry["bits"])
        row[1] += len(found)
        row[2] += clock_pins
        row[3] += leaf
        row[4] += sum(1 for flop in found if "E" in flop.rsplit("$", 1)[-1])
    unmatched = defaultdict(int)
    for name in run.registers:
        if name not in matched:
            unmatched[unit_of(name, run.design)] += 1

    run.say(f"c. {len(run.rows)} enable groups hold {sum(r['bits'] for r in run.rows)} bits, "
            f"{sum(len(r['found']) for r in run.rows)} of them found as registers of the netlist; "
            f"{sum(row[0] for row in per_unit.values())} bits load every cycle, "
            f"{sum(row[1] for row in per_unit.values())} of them found")
    run.say(f"window {window[0]} to {window[1]} ns, {cycles[0]} {clock_names[0]} cycles; "
            f"{data.get('assertion_bits', 0)} bits of assertion registers left out")
    run.say(f"{sum(row[4] for row in per_unit.values())} registers without an RTL enable have one in the netlist")
    run.say("registers of no RTL bit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(unmatched.items())))
    run.say()

    run.rows.sort(key=lambda row: -row["saving"])
    full = [[r["group"], r["unit"], r["registers"], r["bits"], len(r["found"]), r["enable"], r["clock"],
             f"{r['duty']:.4f}", f"{r['clock_pin'] * 1e6:.2f}", f"{r['leaf'] * 1e6:.2f}",
             f"{r['feedback'] * 1e6:.2f}", f"{r['saving'] * 1e6:.2f}", r["excluded"], r["candidate"]]
            for r in run.rows]
    table(full, ["group", "unit", "registers", "bits", "flops", "enable", "clock", "duty", "clock pins uW",
                 "leaf share uW", "feedback uW", "saving uW", "left out", "candidate"],
          f"{run.args.out}/enable_groups.tsv")
    run.say(f"d. enable groups by saving if gated, top {TOP_GROUPS}")
    run.say("saving = (1 - duty) x (clock pins + leaf share) + feedback - gate")
    run.say(table([[r[0], r[1], r[2][:60], r[3], r[4], r[5][:40], r[7], r[8], r[9], r[10], r[11], r[12]]
                   for r in full[:TOP_GROUPS]],
                  ["group", "unit", "registers", "bits", "flops", "enable", "duty", "pins uW", "leaf uW",
                   "feedback uW", "saving uW", "left out"]))
    rest = defaultdict(lambda: [0, 0, 0.0])
    for row in run.rows[TOP_GROUPS:]:
        rest[row["unit"]][0] += 1
        rest[row["unit"]][1] += len(row["found"])
        rest[row["unit"]][2] += row["saving"]
    run.say("the rest, per unit")
    run.say(table([[unit, groups, flops, f"{saving * 1e6:.2f}"]
                   for unit, (groups, flops, saving) in sorted(rest.items(), key=lambda item: -item[1][2])],
                  ["unit", "groups", "flops", "saving uW"], f"{run.args.out}/rest.tsv"))
    run.say("registers loaded every cycle, per unit")
    run.say(table([[unit, row[0], row[1], row[4], "1.000", mw(row[2]), mw(row[3])]
                   for unit, row in sorted(per_unit.items(), key=lambda item: -item[1][2])],
                  ["unit", "bits", "flops", "enabled in netlist", "duty", "clock pins mW", "leaf share mW"],
                  f"{run.args.out}/every_cycle.tsv"))
    run.say(f"the {TOP_GROUPS // 3} largest registers loaded every cycle")
    largest = sorted(per_register.items(), key=lambda item: -item[1][1] - item[1][2])[:TOP_GROUPS // 3]
    run.say(table([[name, flops, mw(pins), mw(leaf)] for name, (flops, pins, leaf) in largest],
                  ["register", "flops", "clock pins mW", "leaf share mW"]))
    run.say()

    run.say("candidates of the plan (groups left out are not counted)")
    rows = []
    for label, _ in CANDIDATES:
        members = [r for r in run.rows if r["candidate"] == label]
        counted = [r for r in members if not r["excluded"]]
        flops = sum(len(r["found"]) for r in counted)
        duty = sum(r["duty"] * len(r["found"]) for r in counted) / flops if flops else 0.0
        rows.append([label, len(members), len(counted), flops, f"{duty:.3f}", mw(sum(r["saving"] for r in counted))])
    run.say(table(rows, ["candidate", "groups", "counted", "flops", "mean duty", "saving mW"],
                  f"{run.args.out}/candidates.tsv"))
    kept = [r for r in run.rows if not r["excluded"]]
    run.say(f"gating the counted candidate groups saves {sum(r['saving'] for r in kept if r['candidate']) * 1e3:.3f} mW; "
            f"every group not left out saves {sum(r['saving'] for r in kept) * 1e3:.3f} mW")
    run.say()


def buffer_power(run, cell_name, name):
    # internal power, output slew, input capacitance and leakage of cell_name in the place of buffer name
    cell = run.cells[cell_name]
    load = run.net_load(run.design.outputs(name)[0])
    rise, fall = run.pin_slew(name, "A")
    internal = 0.0
    for entry in cell.pins["X"]["internal"]:
        energies = [entry["tables"][rf].value(slew, load) for rf, slew in (("rise", rise), ("fall", fall))
                    if entry["tables"][rf]]
        if energies:
            internal += sum(energies) / len(energies) * run.pin_activity(name, "X")[0]
    for entry in cell.pins["A"]["internal"]:
        energies = [entry["tables"][rf].value(slew, 0.0) for rf, slew in (("rise", rise), ("fall", fall))
                    if entry["tables"][rf]]
        if energies:
            weight = probability(entry["when"], lambda pin: run.pin_activity(name, pin)[1]) if entry["when"] else 1.0
            internal += sum(energies) / len(energies) * weight * run.pin_activity(name, "A")[0]
    slew = max(arc["transition"][rf].value(max(rise, fall), load)
               for arc in cell.pins["X"]["timing"] for rf in arc["transition"])
    return internal * 1e-12, slew, cell.pins["A"]["capacitance"], cell.leakage * 1e-12


def clock_tree(run):
    design, instances, power = run.design, run.instances, run.power
    leaves = sorted(name for name in design.clock_cells if name.startswith("clkbuf_leaf_"))
    dummies = sorted(name for name in design.clock_cells if name.startswith("clkload"))
    gates = sorted(name for name in design.clock_cells if design.kind(name) == "gate")
    register_drivers = {design.drivers[net][0] for net, sinks in design.clock_sinks.items()
                        if sinks and design.drivers.get(net, (None,))[0] in design.clock_cells}
    other_drivers = sorted(register_drivers - set(leaves) - set(gates))
    upper = sorted(design.clock_cells - set(leaves) - set(dummies) - set(gates) - set(other_drivers))
    rows = []
    for label, members in (("leaf buffers (clkbuf_leaf_*)", leaves), ("other cells driving registers", other_drivers),
                           ("upper levels", upper), ("clock gates", gates), ("load cells (clkload*)", dummies)):
        used = sorted({instances[name][0] for name in members})
        rows.append([label, len(members), ", ".join(used), mw(sum(power[n][1] for n in members)),
                     mw(sum(power[n][2] for n in members)), mw(sum(power[n][4] for n in members))])
    run.say("e. clock tree (mW)")
    run.say(table(rows, ["part", "cells", "cells used", "internal", "switching", "total"], f"{run.args.out}/tree.tsv"))
    if not leaves:
        fail("no leaf buffer (clkbuf_leaf_*) in the clock network")

    in_place = sorted({instances[name][0] for name in leaves})
    run.say(f"{len(leaves)} leaf buffers of {', '.join(in_place)}, and the same leaves of smaller cells")
    run.leaves, run.leaf_total = leaves, {}
    rows = []
    for cell_name in in_place + [cell for cell in LEAF_CANDIDATES if cell not in in_place]:
        if cell_name not in run.cells:
            fail(f"no Liberty cell {cell_name}")
        internal = worst_slew = upstream = leakage = 0.0
        run.leaf_total[cell_name] = {}
        for name in leaves:
            own = instances[name][0]
            value, slew, capacitance, leak = buffer_power(run, cell_name, name)
            if cell_name == own:
                # the cell in place keeps sign-off's own figures
                value, leak = power[name][1], power[name][3]
            change = 0.5 * (capacitance - run.cells[own].pins["A"]["capacitance"]) * 1e-12 * run.voltage ** 2 \
                * run.pin_activity(name, "A")[0]
            internal += value
            leakage += leak
            upstream += change
            worst_slew = max(worst_slew, slew)
            run.leaf_total[cell_name][name] = value + power[name][2] + leak + change
        switching = sum(power[name][2] for name in leaves)
        rows.append([cell_name, mw(internal), mw(switching), mw(upstream), mw(leakage),
                     mw(internal + switching + upstream + leakage), f"{worst_slew:.3f}"])
    run.say(table(rows, ["leaf cell", "internal", "switching", "upstream change", "leakage", "total",
                         "worst output slew ns"], f"{run.args.out}/leaves.tsv"))
    run.leaf_cell = in_place[0]
    modelled = sum(buffer_power(run, run.leaf_cell, name)[0] for name in leaves)
    measured = sum(power[name][1] for name in leaves)
    error = (modelled - measured) / measured
    run.say(f"the Liberty model gives {modelled * 1e3:.3f} mW internal for the {run.leaf_cell} leaves in place, "
            f"sign-off {measured * 1e3:.3f} mW ({error * 100:+.2f}%)")
    if abs(error) > MODEL_TOLERANCE:
        fail(f"the leaf buffer model is {error * 100:+.2f}% off sign-off (at most {MODEL_TOLERANCE * 100:.0f}%)")
    run.say()


def estimate(run):
    # the counted candidates gated, with the leaves above them at each cell
    counted = [r for r in run.rows if r["candidate"] and not r["excluded"]]
    rows = []
    for cell_name in [run.leaf_cell] + [cell for cell in LEAF_CANDIDATES if cell != run.leaf_cell]:
        totals = run.leaf_total[cell_name]
        leaves = sum(run.power[name][4] for name in run.leaves) - sum(totals.values())
        gating = 0.0
        for row in counted:
            shares = 0.0
            for flop in row["found"]:
                driver, sinks = run.leaf_driver[flop]
                shares += totals[driver] / sinks if driver in totals else run.leaf_share[flop]
            gating += (1.0 - row["duty"]) * (row["clock_pin"] + shares) + row["feedback"] - run.gate_power
        reached = run.total - gating - leaves
        rows.append([cell_name, len(counted), mw(gating), mw(leaves), mw(reached),
                     f"{run.args.goal_mw - reached * 1e3:+.3f}"])
    run.say(f"estimate from sign-off's {run.total * 1e3:.3f} mW against the goal of {run.args.goal_mw:g} mW")
    run.say(table(rows, ["leaf cell", "groups gated", "gating saves", "leaves save", "power mW", "under goal mW"],
                  f"{run.args.out}/estimate.tsv"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the layout")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the layout")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--pins", required=True, help="slews and loads from scripts/power_pins.tcl")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical Liberty of the cells and macros")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--groups", required=True, help="enables.json of scripts/enable_groups.py")
    parser.add_argument("--counts", required=True, help="enable counts of the workload run")
    parser.add_argument("--bench-log", required=True, help="log of the workload run that counted the enables")
    parser.add_argument("--goal-mw", type=float, required=True, help="the release's power goal")
    parser.add_argument("--out", required=True, help="folder for the tables")
    run = Run(parser.parse_args())

    power_by_group(run)
    run.read_annotation()
    power_by_unit(run)
    clock_pin_model(run)
    leaf_shares(run)
    enable_groups(run)
    clock_tree(run)
    estimate(run)
    run.write()
    print(f"power_groups: PASS  tables in {run.args.out}")
    return 0


def cone_units(design, name, sequential_unit):
    # units of the first registers or macros that the cell's output reaches, one level of cells at a time
    frontier = design.outputs(name)
    seen = set(frontier)
    while frontier:
        found = defaultdict(int)
        following = []
        for net in frontier:
            for load, _ in design.loads.get(net, []):
                if load is None:
                    found["(ports)"] += 1
                elif load in sequential_unit:
                    found[sequential_unit[load]] += 1
                elif load not in design.clock_cells:
                    for out in design.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            following.append(out)
        if found:
            return {unit: 1 for unit in found}
        frontier = following
    return {"(unloaded)": 1}


if __name__ == "__main__":
    sys.exit(main())
