"""Register groups that share one enable, from the RTL as Yosys reads it, and a top that counts their duty.

Run by Yosys: yosys -q -y scripts/enable_groups.py -- OUT_DIR TAPS LIBERTY...
"""
import json
import os
import re
import sys

from pyosys import libyosys as ys

ENABLE_TYPES = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
PLAIN_TYPES = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}


def name_of(identifier):
    text = identifier.str()
    return text[1:] if text.startswith("\\") else text


def instance_path(register):
    # the last dot outside brackets ends the instance path
    depth = 0
    for index in range(len(register) - 1, -1, -1):
        char = register[index]
        if char == "]":
            depth += 1
        elif char == "[":
            depth -= 1
        elif char == "." and depth == 0:
            return register[:index]
    return ""


def bit_name(bit):
    wire = bit.wire
    name = name_of(wire.name)
    if wire.width == 1:
        return name
    index = wire.start_offset + (wire.width - 1 - bit.offset if wire.upto else bit.offset)
    return f"{name}[{index}]"


def ranges(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return spans


def registers_of(bits):
    by_wire = {}
    for bit in bits:
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match:
            by_wire.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            by_wire.setdefault(bit, [])
    text = []
    for wire in sorted(by_wire):
        indices = by_wire[wire]
        if not indices:
            text.append(wire)
            continue
        spans = ranges(indices)
        text.append(wire + "[" + ",".join(f"{a}" if a == b else f"{b}:{a}" for a, b in spans) + "]")
    return text


def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--":
        arguments = arguments[1:]
    if len(arguments) < 3:
        sys.exit("usage: yosys -y scripts/enable_groups.py -- OUT_DIR TAPS LIBERTY...")
    out, taps, libraries = arguments[0], arguments[1], arguments[2:]
    os.makedirs(out, exist_ok=True)
    with open("design.json") as handle:
        design_files = json.load(handle)["files"]

    design = ys.Design()
    ys.run_pass("read_liberty -lib " + " ".join(libraries), design)
    # read_slang elaborates the parameters itself, so TAPS goes to it rather than to hierarchy -chparam
    ys.run_pass("read_slang " + " ".join(design_files) + f" --top gnss_rre -G TAPS={taps}", design)
    ys.run_pass("hierarchy -top gnss_rre", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt", design)
    ys.run_pass("opt_dff", design)

    module = design.top_module()

    # bits joined by the module's connections share one class
    parent = {}

    def plain_key(bit):
        return (bit.wire.name.str(), bit.offset) if bit.wire else ("", str(bit.data))

    def find(item):
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    for lhs, rhs in module.connections():
        for one, other in zip(lhs.bits(), rhs.bits()):
            first, second = find(plain_key(one)), find(plain_key(other))
            if first != second:
                parent[max(first, second)] = min(first, second)

    def key(bit):
        return find(plain_key(bit))

    # public names of every bit, the shortest first
    public = {}
    for wire in module.wires_.values():
        if not wire.name.isPublic():
            continue
        for offset in range(wire.width):
            bit = ys.SigBit(wire, offset)
            public.setdefault(key(bit), []).append(bit_name(bit))
    top_inputs = {}
    for wire in module.wires_.values():
        if wire.port_input:
            for offset in range(wire.width):
                top_inputs[key(ys.SigBit(wire, offset))] = name_of(wire.name)
    drivers = {}
    for cell in module.cells_.values():
        for port, signal in cell.connections_.items():
            if cell.output(port):
                for bit in signal.bits():
                    if bit.wire:
                        drivers[key(bit)] = cell

    def signal_name(bit, instance=""):
        # a name inside the register's own instance reads best
        names = public.get(key(bit))
        if not names:
            return None
        return sorted(names, key=lambda n: (not n.startswith(instance + "."), len(n), n))[0]

    def driver_inputs(bit):
        cell = drivers.get(key(bit))
        if cell is None or cell.is_builtin_ff():
            return []
        return [one for port, signal in cell.connections_.items() if cell.input(port)
                for one in signal.bits() if one.wire]

    def derived_from(bit, instance):
        return sorted({signal_name(one, instance) or "(internal)" for one in driver_inputs(bit)})

    def from_ports(bit):
        return sorted({top_inputs[key(one)] for one in [bit] + driver_inputs(bit) if key(one) in top_inputs})

    groups = {}
    plain = {}
    aliases = {}
    unnamed = 0
    latches = []
    clocks = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in ENABLE_TYPES and kind not in PLAIN_TYPES and kind not in LATCH_TYPES:
            continue
        connections = {name_of(port): signal for port, signal in cell.connections_.items()}
        q_bits = [bit for bit in connections["Q"].bits() if bit.wire]
        bits = []
        for bit in q_bits:
            names = sorted(public.get(key(bit), []))
            name = bit_name(bit) if bit.wire.name.isPublic() or not names else names[0]
            aliases[name] = names
            bits.append(name)
        if not any(aliases[name] for name in bits):
            # registers of assertions ($past) have no public name and no flop in synthesis
            unnamed += len(bits)
            continue
        if kind in LATCH_TYPES:
            latches.append({"cell": name_of(cell.name), "bits": bits})
            continue
        clock_bit = connections["CLK"].bits()[0]
        clock_edge = "rise" if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool() else "fall"
        clock_key = (key(clock_bit), clock_edge)
        if clock_key not in clocks:
            clocks[clock_key] = {"index": len(clocks), "bit": clock_bit, "edge": clock_edge,
                                 "name": signal_name(clock_bit) or "(internal)"}
        clock = clocks[clock_key]["index"]
        path = {}
        for bit in bits:
            path.setdefault(instance_path(bit), []).append(bit)
        if kind in PLAIN_TYPES:
            for instance, own in path.items():
                entry = plain.setdefault((instance, clock), {"instance": instance, "clock": clock, "bits": []})
                entry["bits"].extend(own)
            continue
        enable_bit = connections["EN"].bits()[0]
        polarity = cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool()
        for instance, own in path.items():
            group_key = (instance, key(enable_bit), polarity, clock)
            entry = groups.setdefault(group_key, {"instance": instance, "clock": clock, "polarity": polarity,
                                                  "enable_bit": enable_bit, "bits": []})
            entry["bits"].extend(own)

    # a kept wire on every enable and every clock, which the counting top reads
    enable_wires = {}
    listed = []
    ordered = sorted(groups.values(), key=lambda e: (e["instance"], min(e["bits"])))
    for number, entry in enumerate(ordered):
        wire_key = (key(entry["enable_bit"]), entry["polarity"], entry["clock"])
        if wire_key not in enable_wires:
            wire = module.addWire(ys.IdString(f"\\power_enable_{len(enable_wires)}"), 1)
            wire.set_bool_attribute(ys.IdString("\\keep"), True)
            module.connect(ys.SigSpec(wire), ys.SigSpec(entry["enable_bit"], 1))
            enable_wires[wire_key] = len(enable_wires)
        name = signal_name(entry["enable_bit"], entry["instance"])
        listed.append({
            "group": number,
            "instance": entry["instance"],
            "unit": entry["instance"].split(".")[0] if entry["instance"] else "(top)",
            "enable": (name if entry["polarity"] else f"!{name}") if name else None,
            "derived_from": [] if name else derived_from(entry["enable_bit"], entry["instance"]),
            "from_ports": from_ports(entry["enable_bit"]),
            "wire": f"power_enable_{enable_wires[wire_key]}",
            "active": 1 if entry["polarity"] else 0,
            "clock": entry["clock"],
            "registers": registers_of(entry["bits"]),
            "bits": sorted(entry["bits"]),
            "aliases": {bit: aliases[bit] for bit in sorted(entry["bits"])},
        })
    for clock in clocks.values():
        wire = module.addWire(ys.IdString(f"\\power_clock_{clock['index']}"), 1)
        wire.set_bool_attribute(ys.IdString("\\keep"), True)
        module.connect(ys.SigSpec(wire), ys.SigSpec(clock["bit"], 1))

    every_cycle = [{"instance": entry["instance"],
                    "unit": entry["instance"].split(".")[0] if entry["instance"] else "(top)",
                    "clock": entry["clock"], "registers": registers_of(entry["bits"]),
                    "bits": sorted(entry["bits"]), "aliases": {bit: aliases[bit] for bit in sorted(entry["bits"])}}
                   for entry in sorted(plain.values(), key=lambda e: (e["instance"], e["clock"]))]
    clock_list = [{"index": c["index"], "name": c["name"], "edge": c["edge"], "wire": f"power_clock_{c['index']}"}
                  for c in sorted(clocks.values(), key=lambda c: c["index"])]

    # write_verilog cannot write these cells, and their maps leave every flip-flop as it is
    ys.run_pass("bwmuxmap; bmuxmap; demuxmap; opt_clean", design)
    ys.run_pass(f"write_verilog -noattr {out}/enables.v", design)
    with open(f"{out}/enables.json", "w") as handle:
        json.dump({"taps": int(taps), "clocks": clock_list, "groups": listed, "every_cycle": every_cycle,
                   "latches": latches, "assertion_bits": unnamed}, handle, indent=1)
        handle.write("\n")
    write_counter(f"{out}/enable_count.sv", clock_list, len(enable_wires), listed)
    print(f"enable_groups: {len(listed)} enable groups on {len(enable_wires)} enables, "
          f"{sum(len(g['bits']) for g in listed)} bits; {sum(len(e['bits']) for e in every_cycle)} bits loaded every cycle; "
          f"{len(latches)} latches; {len(clock_list)} clocks; {unnamed} bits of assertion registers left out")


def write_counter(path, clocks, enables, groups):
    wires = {}
    for group in groups:
        wires[int(group["wire"].split("_")[-1])] = (group["clock"], group["active"])
    lines = [
        "// generated by scripts/enable_groups.py, do not edit",
        "`timescale 1ns/1ps",
        "",
        "// the kit's sg13g2_slgcp_1 by its Liberty function: a latch open while CLK is low, GCLK = CLK & latch",
        "module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);",
        "  logic enabled;",
        "  always_latch if (!CLK) enabled = GATE | SCE;",
        "  assign GCLK = CLK & enabled;",
        "endmodule",
        "",
        "module power_groups_top;",
        "  gnss_rre_tb bench ();",
        "",
        "  real from_ns, to_ns;",
        "  string counts_file;",
        f"  longint cycles [{len(clocks)}];",
        f"  longint active [{enables}];",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"power_from_ns=%f\", from_ns) || !$value$plusargs(\"power_to_ns=%f\", to_ns)",
        "        || !$value$plusargs(\"power_counts=%s\", counts_file))",
        "      $fatal(1, \"power_groups_top: +power_from_ns, +power_to_ns and +power_counts are needed\");",
        f"    foreach (cycles[i]) cycles[i] = 0;",
        f"    foreach (active[i]) active[i] = 0;",
        "  end",
        "",
    ]
    for clock in clocks:
        edge = "posedge" if clock["edge"] == "rise" else "negedge"
        lines.append(f"  always @({edge} bench.dut.{clock['wire']})")
        lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      cycles[{clock['index']}] <= cycles[{clock['index']}] + 1;")
        for index in sorted(wires):
            if wires[index][0] == clock["index"]:
                lines.append(f"      if (bench.dut.power_enable_{index} === 1'b{wires[index][1]}) "
                             f"active[{index}] <= active[{index}] + 1;")
        lines.append("    end")
        lines.append("")
    lines += [
        "  final begin",
        "    int file;",
        "    file = $fopen(counts_file, \"w\");",
        "    $fwrite(file, \"window %0.1f %0.1f\\n\", from_ns, to_ns);",
        "    foreach (cycles[i]) $fwrite(file, \"clock %0d %0d\\n\", i, cycles[i]);",
        "    foreach (active[i]) $fwrite(file, \"enable %0d %0d\\n\", i, active[i]);",
        "    $fclose(file);",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
