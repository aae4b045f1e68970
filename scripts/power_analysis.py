#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    text = need(path).read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}: cannot read text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token[0] == '"' else token)
    if position != len(text):
        raise InputError(f"{path}: cannot read text at offset {position}")

    def group(index):
        kind = tokens[index]
        if tokens[index + 1] != "(":
            raise InputError(f"{path}: group {kind} without its names")
        index += 2
        names = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                names.append(tokens[index])
            index += 1
        index += 1
        if tokens[index] != "{":
            raise InputError(f"{path}: group {kind} {names} without a body")
        index += 1
        attributes = {}
        groups = []
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                attributes[name] = tokens[index + 2]
                index += 3
                if tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == "(":
                close = tokens.index(")", index + 2)
                if tokens[close + 1] == "{":
                    child, index = group(index)
                    groups.append(child)
                else:
                    attributes[name] = [value for value in tokens[index + 2:close] if value != ","]
                    index = close + 1
                    if tokens[index] == ";":
                        index += 1
            else:
                raise InputError(f"{path}: unexpected {name!r} in group {kind} {names}")
        return (kind, names, attributes, groups), index + 1

    library, end = group(0)
    if end != len(tokens):
        raise InputError(f"{path}: text after the library group")
    return library


def liberty_cells(paths):
    cells = {}
    for path in paths:
        kind, names, attributes, groups = liberty_groups(path)
        for cell in groups:
            if cell[0] == "cell":
                cells[cell[1][0]] = cell
    return cells


def cell_pins(cell):
    pins = {}
    for child in cell[3]:
        if child[0] == "pin":
            for name in child[1]:
                pins[name] = child
        elif child[0] == "bus":
            pins[child[1][0]] = child
    return pins


def pin_directions(cells):
    directions = {}
    for name, cell in cells.items():
        directions[name] = {pin: group[2].get("direction") for pin, group in cell_pins(cell).items()}
    return directions


# routed netlist

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(rf'^\s*(\w+)\s+({NAME})\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\((\s*\{[^}]*\}\s*|[^(){}]*)\)')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\b[^;]*;', re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = need(path).read_text()
        header = text.find(");")
        if not text.startswith("module ") or header < 0:
            raise InputError(f"{path}: no module header")
        body = text[header + 2:text.rindex("endmodule")]
        body = DECLARATION.sub("", body)
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        position = 0
        for match in INSTANCE.finditer(body):
            if body[position:match.start()].strip():
                raise InputError(f"{path}: cannot read {body[position:match.start()].strip()[:80]!r}")
            position = match.end()
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master not in directions:
                raise InputError(f"{path}: {name} is a {master}, which no Liberty file holds")
            pins = {}
            found = CONNECTION.findall(connections)
            if len(found) != len(re.findall(r'(?:^|,)\s*\.\w+\(', connections)):
                raise InputError(f"{path}: cannot read the connections of {name}")
            for pin, value in found:
                value = value.strip()
                if value.startswith("{"):
                    nets = [part.strip() for part in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        if net and "'b" not in net:
                            pins[f"{pin}[{bit}]"] = plain(net)
                elif value and "'b" not in value:
                    pins[pin] = plain(value)
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = directions[master].get(pin.split("[")[0])
                if direction == "output":
                    if net in self.drivers:
                        raise InputError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise InputError(f"{path}: pin {pin} of {master} has no direction")
        if body[position:].strip():
            raise InputError(f"{path}: cannot read {body[position:].strip()[:80]!r}")
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', text, re.M):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        for port in self.inputs:
            self.drivers.setdefault(port, ("", port))


# activity and power of the sign-off run

def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        match = line_form.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif not (line.startswith("foreach ") or line.startswith("    ") or line == "}"):
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
    return activity


def read_instances(path):
    power = {}
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected columns {lines[0]!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: expected six fields")
        power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


# units

UNITS = [
    "lanes",
    "broadcast and code generator",
    "searcher",
    "energy and peak search",
    "grid ports and SRAMs",
    "chip-buffer ports and SRAMs",
    "capture",
    "finger engine",
    "link, command and resets",
    "spare cells",
    "clock tree shared above the gates",
]
SHARED = UNITS[-1]
KINDS = ["clock tree buffers", "clock gates", "flops", "logic", "SRAMs"]

BROADCAST = re.compile(r'u_search\.(bcast_|g_select\[|half\[|u_window_gate\.|g_root)')
UNIT_PREFIXES = [
    ("u_lane[", "lanes"),
    ("u_search_code.", "broadcast and code generator"),
    ("u_search.", "searcher"),
    ("u_energy.", "energy and peak search"),
    ("u_peak.", "energy and peak search"),
    ("u_grid[", "grid ports and SRAMs"),
    ("u_port0.", "chip-buffer ports and SRAMs"),
    ("u_port1.", "chip-buffer ports and SRAMs"),
    ("u_capture.", "capture"),
    ("u_finger.", "finger engine"),
    ("u_finger_code.", "finger engine"),
    ("u_link.", "link, command and resets"),
    ("u_cmd.", "link, command and resets"),
    ("u_core_reset.", "link, command and resets"),
    ("u_fab_reset.", "link, command and resets"),
    ("scan_lockup", "link, command and resets"),
    ("spare_", "spare cells"),
]
PORT_UNITS = [
    ("sym_", "finger engine"),
    ("cmd_", "link, command and resets"),
    ("rpt_", "link, command and resets"),
    ("scan_out", "link, command and resets"),
]


def named_unit(name):
    if BROADCAST.match(name):
        return "broadcast and code generator"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    raise InputError(f"output port {port} belongs to no unit")


def cell_kind(master):
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dllr"):
        return "flop"
    if master == "sg13g2_slgcp_1":
        return "gate"
    return "logic"


# clock tree

class ClockTree:
    def __init__(self, netlist, roots):
        self.node = {}
        self.sinks = {}
        self.children = collections.defaultdict(list)
        self.direct = collections.defaultdict(list)
        for root in roots:
            if root not in netlist.inputs:
                raise InputError(f"clock port {root} is not an input of the netlist")
            stack = [(root, None, 0, None)]
            while stack:
                net, parent, level, gate = stack.pop()
                for cell, pin in netlist.loads.get(net, []):
                    master = netlist.cells[cell]
                    kind = cell_kind(master)
                    if kind == "logic" and master.startswith("sg13g2_buf"):
                        output = netlist.pins[cell]["X"]
                        self.node[cell] = dict(root=root, level=level, parent=parent, gate=gate, kind="buffer", net=output)
                        self.children[parent].append(cell)
                        stack.append((output, cell, level + 1, gate))
                    elif kind == "gate" and pin == "CLK":
                        output = netlist.pins[cell]["GCLK"]
                        self.node[cell] = dict(root=root, level=level, parent=parent, gate=gate, kind="gate", net=output)
                        self.children[parent].append(cell)
                        stack.append((output, cell, level + 1, cell))
                    elif kind in ("flop", "sram") and pin in ("CLK", "A_CLK", "GATE_N"):
                        self.sinks[cell] = dict(root=root, parent=parent, gate=gate, level=level)
                        self.direct[parent].append(cell)
                    else:
                        raise InputError(f"clock {root} reaches pin {pin} of {cell} ({master})")
        for cell, master in netlist.cells.items():
            if cell_kind(master) in ("flop", "sram") and cell not in self.sinks:
                raise InputError(f"{cell} is on no clock of {roots}")
        self.below = {}
        for cell in sorted(self.node, key=lambda name: -self.node[name]["level"]):
            sinks = list(self.direct.get(cell, []))
            cells = []
            for child in self.children.get(cell, []):
                child_sinks, child_cells = self.below[child]
                sinks += child_sinks
                cells += [child] + child_cells
            self.below[cell] = (sinks, cells)

    def running(self, cell):
        return self.node[cell]["gate"] is None


def assign_units(netlist, tree):
    unit = {}
    endpoint = {}
    for cell, master in netlist.cells.items():
        if cell_kind(master) != "logic":
            named = named_unit(cell)
            if named is None:
                raise InputError(f"{cell} ({master}) belongs to no unit")
            unit[cell] = named
            endpoint[cell] = len(endpoint)
    for port in sorted(netlist.outputs):
        endpoint[port] = len(endpoint)
    masks = {name: 0 for name in UNITS}
    for name, bit in endpoint.items():
        masks[unit[name] if name in unit else port_unit(name)] |= 1 << bit

    # forward reach of every net, up to the first register, gate, SRAM or port
    reach = {}
    outputs = {cell: [net for pin, net in pins.items() if netlist.cells[cell] and pin_is_output(netlist, cell, pin)]
               for cell, pins in netlist.pins.items()}
    for start in netlist.drivers:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach and not expanded:
                continue
            cells = [cell for cell, pin in netlist.loads.get(net, []) if cell not in endpoint and cell not in tree.node]
            if not expanded:
                stack.append((net, True))
                for cell in cells:
                    for output in outputs[cell]:
                        if output not in reach:
                            stack.append((output, False))
                continue
            bits = 1 << endpoint[net] if net in endpoint else 0
            for cell, pin in netlist.loads.get(net, []):
                if cell in endpoint:
                    bits |= 1 << endpoint[cell]
                elif cell not in tree.node:
                    for output in outputs[cell]:
                        bits |= reach.get(output, 0)
            reach[net] = bits

    unassigned = []
    for cell, master in netlist.cells.items():
        if cell in unit or cell in tree.node:
            continue
        if cell.startswith("spare_"):
            unit[cell] = "spare cells"
            continue
        bits = 0
        for net in outputs[cell]:
            bits |= reach.get(net, 0)
        if not outputs[cell]:
            for pin, net in netlist.pins[cell].items():
                bits |= reach.get(net, 0)
        counts = [((bits & masks[name]).bit_count(), name) for name in UNITS]
        best = max(counts, key=lambda item: item[0])
        if best[0] == 0:
            unassigned.append(cell)
            continue
        unit[cell] = best[1]

    # clock buffers take the unit of their sinks, or the shared row
    for cell, node in tree.node.items():
        if node["kind"] != "buffer":
            continue
        sinks, cells = tree.below[cell]
        names = {unit[sink] for sink in sinks} | {unit[below] for below in cells if tree.node[below]["kind"] == "gate"}
        unit[cell] = names.pop() if len(names) == 1 else SHARED
    return unit, unassigned


def pin_is_output(netlist, cell, pin):
    return (netlist.drivers.get(netlist.pins[cell][pin]) == (cell, pin))


# rtl names of the layout's registers

FLOP_NAME = re.compile(r'^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+$')


def rtl_bit(flop):
    match = FLOP_NAME.match(flop)
    if not match:
        raise InputError(f"register {flop} has no name from the rtl")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def wildcard(name):
    return re.sub(r'\[\d+\]', '[*]', name)


class WatchPlan:
    CONDITIONS = [
        # name, expression in revelstoke_each, epoch
        ("port0 access", "u_port0.sram_enable", "search"),
        ("port0 write", "u_port0.write_now", "search"),
        ("port0 search read", "u_port0.search_req && !u_port0.write_now", "search"),
        ("port0 finger read", "u_port0.finger_grant", "finger"),
        ("port1 access", "u_port1.sram_enable", "search"),
        ("port1 write", "u_port1.write_now", "search"),
        ("port1 search read", "u_port1.search_req && !u_port1.write_now", "search"),
        ("port1 finger read", "u_port1.finger_grant", "finger"),
        ("grid0 access", "u_grid[0].u_grid_port.enable", "search"),
        ("grid0 energy write", "u_grid[0].u_grid_port.energy_req && u_grid[0].u_grid_port.energy_write", "search"),
        ("grid0 energy read", "u_grid[0].u_grid_port.energy_req && !u_grid[0].u_grid_port.energy_write", "search"),
        ("grid0 peak read", "u_grid[0].u_grid_port.peak_req", "peak"),
        ("grid1 access", "u_grid[1].u_grid_port.enable", "search"),
        ("grid1 energy write", "u_grid[1].u_grid_port.energy_req && u_grid[1].u_grid_port.energy_write", "search"),
        ("grid1 energy read", "u_grid[1].u_grid_port.energy_req && !u_grid[1].u_grid_port.energy_write", "search"),
        ("grid1 peak read", "u_grid[1].u_grid_port.peak_req", "peak"),
        # RUN is value 5 of the searcher's state type, which the top level cannot name
        ("search running", "u_search.state == 3'd5", "search"),
        ("stream or window valid", "u_search.feeding || (|u_search.bcast_valid)", "search"),
        ("stall", "u_search.stall", "search"),
        ("peak reading", "u_peak.reading", "peak"),
        ("finger busy", "finger_busy", "finger"),
    ]
    EPOCHS = {"search": "u_search.run_go", "peak": "u_peak.accept", "finger": "paths_valid && paths_ready"}

    def __init__(self, netlist, tree):
        self.signals = {}
        self.groups = []
        bits_of = {}
        for sink, node in tree.sinks.items():
            if cell_kind(netlist.cells[sink]) != "flop" or sink.startswith(("scan_lockup", "spare_")):
                continue
            signal, bit = rtl_bit(sink)
            bits_of[sink] = (signal, bit)
            width = self.signals.get(signal, 0)
            self.signals[signal] = max(width, (bit or 0) + 1)
        for gate in sorted(cell for cell, node in tree.node.items() if node["kind"] == "gate" and not cell.startswith("spare_")):
            flops = [sink for sink in tree.below[gate][0] if sink in bits_of]
            self.add("gate", gate, tree.node[gate]["root"], gate.removesuffix(".u_cell") + ".enable", flops, bits_of)
        ungated = collections.defaultdict(list)
        for sink, node in tree.sinks.items():
            if node["gate"] is None and sink in bits_of:
                signal = bits_of[sink][0]
                ungated[("signal", signal, node["root"])].append(sink)
                ungated[("instance", signal.rsplit(".", 1)[0], node["root"])].append(sink)
        for (kind, name, root), flops in sorted(ungated.items()):
            self.add(kind, name, root, None, flops, bits_of)
        self.names = sorted(self.signals)

    def add(self, kind, name, root, enable, flops, bits_of):
        bits = collections.defaultdict(set)
        for flop in flops:
            signal, bit = bits_of[flop]
            bits[signal].add(bit)
        self.groups.append(dict(kind=kind, name=name, root=root, enable=enable, flops=sorted(flops), bits=dict(bits)))

    def write(self, path):
        index = {name: number for number, name in enumerate(self.names)}
        lines = ["module power_watch ("]
        ports = ["  input logic clk_core", "  input logic clk_fab"]
        ports += [f"  input logic [{self.signals[name] - 1}:0] s{index[name]}" for name in self.names]
        ports += [f"  input logic [{len(self.groups) - 1}:0] enable", f"  input logic [{len(self.CONDITIONS) - 1}:0] condition"]
        ports += [f"  input logic epoch_{name}" for name in self.EPOCHS]
        lines.append(",\n".join(ports))
        lines.append(");")
        lines.append("")
        groups = len(self.groups)
        lines.append(f"  longint unsigned on [{groups}];")
        lines.append(f"  longint unsigned hit [{groups}];")
        lines.append(f"  longint unsigned moved [{groups}];")
        lines.append(f"  longint unsigned cycles [{groups}];")
        lines.append(f"  longint unsigned count [{len(self.CONDITIONS)}][16];")
        lines.append(f"  logic [{groups - 1}:0] enabled = '0;")
        lines.append(f"  logic [{groups - 1}:0] changed;")
        for name in self.EPOCHS:
            lines.append(f"  int {name} = 0;")
        lines.append("")
        for number, group in enumerate(self.groups):
            parts = []
            for signal in sorted(group["bits"], key=lambda name: index[name]):
                bits = group["bits"][signal]
                port = f"s{index[signal]}"
                if bits == {None} or bits == set(range(self.signals[signal])):
                    parts.append(port)
                else:
                    parts += [f"{port}[{bit}]" for bit in sorted(bits, reverse=True)]
            width = sum(1 if part.endswith("]") else self.signals[self.names[int(part[1:])]] for part in parts)
            lines.append(f"  logic [{width - 1}:0] state{number}, last{number};")
            lines.append(f"  assign state{number} = {{{', '.join(parts)}}};")
        lines.append("")
        for clock in ("clk_core", "clk_fab"):
            members = [number for number, group in enumerate(self.groups) if group["root"] == clock]
            lines.append(f"  always @(negedge {clock}) begin")
            for number in members:
                lines.append(f"    changed[{number}] = state{number} != last{number};")
                lines.append(f"    last{number} = state{number};")
                lines.append(f"    cycles[{number}]++;")
                lines.append(f"    if (changed[{number}]) moved[{number}]++;")
                lines.append(f"    if (enabled[{number}]) begin on[{number}]++; if (changed[{number}]) hit[{number}]++; end")
                lines.append(f"    enabled[{number}] = enable[{number}];")
            if clock == "clk_core":
                for number, (name, expression, epoch) in enumerate(self.CONDITIONS):
                    lines.append(f"    if (condition[{number}]) count[{number}][{epoch} > 15 ? 15 : {epoch}]++;")
                for name in self.EPOCHS:
                    lines.append(f"    if (epoch_{name}) {name}++;")
            lines.append("  end")
            lines.append("")
        lines.append("  final begin")
        lines.append(f"    for (int i = 0; i < {groups}; i++)")
        lines.append('      $display("power group %0d %0d %0d %0d %0d", i, cycles[i], on[i], hit[i], moved[i]);')
        lines.append(f"    for (int i = 0; i < {len(self.CONDITIONS)}; i++)")
        lines.append("      for (int j = 0; j < 16; j++)")
        lines.append('        if (count[i][j] != 0) $display("power condition %0d %0d %0d", i, j, count[i][j]);')
        lines.append("  end")
        lines.append("")
        lines.append("endmodule")
        lines.append("")
        connections = [".clk_core(clk_core)", ".clk_fab(clk_fab)"]
        connections += [f".s{index[name]}({name})" for name in self.names]
        enables = [group["enable"] or "1'b1" for group in self.groups]
        connections.append(".enable({" + ", ".join(reversed(enables)) + "})")
        conditions = [f"({expression})" for name, expression, epoch in self.CONDITIONS]
        connections.append(".condition({" + ", ".join(reversed(conditions)) + "})")
        connections += [f".epoch_{name}({expression})" for name, expression in self.EPOCHS.items()]
        lines.append("bind revelstoke_each power_watch u_power_watch (")
        lines.append(",\n".join(f"  {connection}" for connection in connections))
        lines.append(");")
        Path(path).write_text("\n".join(lines) + "\n")


# watch log

def read_watch(path, plan):
    groups = {}
    conditions = collections.defaultdict(dict)
    passed = False
    for line in need(path).read_text().splitlines():
        if line.startswith("power group "):
            number, cycles, on, hit, moved = map(int, line.split()[2:])
            groups[number] = dict(cycles=cycles, on=on, hit=hit, moved=moved)
        elif line.startswith("power condition "):
            number, epoch, count = map(int, line.split()[2:])
            conditions[plan.CONDITIONS[number][0]][epoch] = count
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        raise InputError(f"{path}: the testbench did not pass")
    if sorted(groups) != list(range(len(plan.groups))):
        raise InputError(f"{path}: {len(groups)} register groups, the plan has {len(plan.groups)}")
    return groups, conditions


# routed wire length of the clock nets

def read_layout(path, nets, instances):
    lines = need(path).read_text().splitlines()
    units = None
    for line in lines[:100]:
        match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+) ;', line)
        if match:
            units = int(match.group(1))
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE")
    try:
        start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    except StopIteration:
        raise InputError(f"{path}: no NETS section")
    length = {}
    member = {}
    name = None
    statement = []
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            statement = [stripped]
        else:
            statement.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(statement)
            if name in nets:
                length[name] = route_length(text) / units
            if instances:
                for instance in re.findall(r'\(\s*(\S+)\s+\S+\s*\)', text.split("+")[0]):
                    if instance.replace("\\", "") in instances:
                        member[instance.replace("\\", "")] = name
            name = None
    missing = set(nets) - set(length)
    if missing:
        raise InputError(f"{path}: no routing for clock nets {sorted(missing)[:5]}")
    missing = set(instances) - set(member)
    if missing:
        raise InputError(f"{path}: no net for {sorted(missing)[:5]}")
    return length, member


def route_length(statement):
    total = 0
    for path in re.split(r'\+ ROUTED|\bNEW\b', statement)[1:]:
        tokens = re.sub(r'RECT \( [-\d ]+\)', "", path).replace(";", "").split()
        previous = None
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif tokens[index] in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                index += 2
            elif re.fullmatch(r'[A-Za-z]\w*', tokens[index]) and tokens[index] != "VIRTUAL":
                index += 1
            else:
                raise InputError(f"cannot read the route {path.strip()[:80]!r}")
    return total


# SRAM access energy

def when_holds(expression, state):
    text = expression
    for pin, value in state.items():
        text = re.sub(rf'\b{pin}\b', "1" if value else "0", text)
    if re.search(r'[^01!&|() ]', text):
        raise InputError(f"cannot evaluate the condition {expression!r}")
    text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(text))


def when_probability(expression, duty):
    probability = 1.0
    for literal in expression.replace(" ", "").split("&"):
        negated = literal.startswith("!")
        pin = literal.lstrip("!")
        if pin not in duty:
            raise InputError(f"cannot take the probability of {expression!r}")
        probability *= 1 - duty[pin] if negated else duty[pin]
    return probability


def clock_energies(cell):
    pins = cell_pins(cell)
    energies = []
    for group in pins["A_CLK"][3]:
        if group[0] != "internal_power":
            continue
        when = group[2].get("when")
        rise = [child for child in group[3] if child[0] == "rise_power"]
        if when is None or len(rise) != 1:
            raise InputError(f"{cell[1][0]}: A_CLK power without a condition or a rise value")
        energies.append((when, float(rise[0][2]["values"][0]) * 1e-12))
    return energies


def access_energy(cell, men, wen):
    state = {"A_MEN": men, "A_WEN": wen, "A_REN": not wen}
    matches = [energy for when, energy in clock_energies(cell) if when_holds(when, state)]
    if len(matches) != 1:
        raise InputError(f"{cell[1][0]}: {len(matches)} A_CLK conditions hold for {state}")
    return matches[0]


# sign-off run

class SignoffRun:
    def __init__(self, folder, netlist_path):
        self.folder = Path(folder)
        report = json.loads(need(self.folder / "report.json").read_text())
        try:
            figures = report["checks"]["power"]["figures"]
            self.figures = {name: figures[name]["value"] for name in figures}
        except KeyError:
            raise InputError(f"{self.folder}/report.json: no power figures")
        script = need(self.folder / "power/power.tcl").read_text()
        match = re.search(r'^set ::so::libs \[list (.*)\]$', script, re.M)
        if not match:
            raise InputError(f"{self.folder}/power/power.tcl: no Liberty list")
        self.libraries = re.findall(r'"([^"]+)"', match.group(1))
        self.cells = liberty_cells(self.libraries)
        self.netlist = Netlist(netlist_path, pin_directions(self.cells))
        self.activity = read_activity(self.folder / "activity/activity.tcl")
        self.power = read_instances(self.folder / "power/instances.tsv")
        for cell, master in self.netlist.cells.items():
            if cell not in self.power or self.power[cell][0] != master:
                raise InputError(f"{cell} ({master}) of the netlist is not in the power table as such")
        # a netlist written before the antenna repair lacks its diodes
        self.outside = {cell: row[0] for cell, row in self.power.items()
                        if cell not in self.netlist.cells and not row[0].startswith("sg13g2_fill")}
        if any(master != "sg13g2_antennanp" for master in self.outside.values()):
            raise InputError(f"the power table has cells that the netlist lacks: {sorted(self.outside)[:5]}")
        self.tree = ClockTree(self.netlist, ["clk_core", "clk_fab"])
        self.unit, unassigned = assign_units(self.netlist, self.tree)
        if unassigned:
            raise InputError(f"{len(unassigned)} cells reach no register, gate, SRAM or port: {unassigned[:5]}")

    def rate(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin][0]

    def kind(self, cell):
        if cell in self.tree.node:
            return "clock tree buffers" if self.tree.node[cell]["kind"] == "buffer" else "clock gates"
        return {"sram": "SRAMs", "flop": "flops", "gate": "clock gates", "logic": "logic"}[cell_kind(self.netlist.cells[cell])]

    def total(self, cell):
        return self.power[cell][4]


# the configuration's workload and the bench's figures

def configured_workload(path, seen=()):
    path = need(path)
    if path in seen:
        raise InputError(f"{path} includes itself")
    try:
        settings = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    found = []
    if "power" in settings and "workload" in settings["power"]:
        found.append((path, settings["power"]["workload"]))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        workload = configured_workload(name, seen + (path,))
        if workload:
            found.append(workload)
    if len(found) > 1:
        raise InputError(f"[power] workload is set in both {found[0][0]} and {found[1][0]}")
    return found[0] if found else None


def workload_plusargs(config):
    found = configured_workload(config)
    value = found[1] if found else "test=workload"
    if not isinstance(value, str):
        raise InputError(f"{found[0]}: [power] workload is not a string")
    plusargs = ["+" + word.lstrip("+") for word in re.split(r'[\s,]+', value.strip()) if word]
    cases = [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]
    if len(cases) != 1 or not cases[0]:
        raise InputError(f"{found[0] if found else config}: the workload {value!r} names no single +test case")
    return plusargs, cases[0], str(found[0]) if found else "the sign-off's default"


def bench_figures(log, case, period_ns):
    text = need(log).read_text()
    match = re.search(rf'^case {re.escape(case)}: (\d+) instants, .*, core period ([\d.]+) ns', text, re.M)
    if not match:
        raise InputError(f"{log}: no instant count for case {case}")
    if match.group(2) != f"{period_ns:.3f}":
        raise InputError(f"{log}: case {case} ran at {match.group(2)} ns, the configuration's period is {period_ns:.3f} ns")
    return int(match.group(1))


def package_lanes(path):
    match = re.search(r'^\s*parameter\s+int\s+LANES\s*=\s*(\d+)\s*;', need(path).read_text(), re.M)
    if not match:
        raise InputError(f"{path}: no parameter int LANES")
    return int(match.group(1))


# tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def percent(fraction, digits=1):
    return f"{100 * fraction:.{digits}f}"


def unit_table(run, diode_nets):
    table = collections.defaultdict(float)
    for cell in run.netlist.cells:
        table[(run.unit[cell], run.kind(cell))] += run.total(cell)
    for cell, net in diode_nets.items():
        driver = run.netlist.drivers.get(net, ("", ""))[0]
        loads = sorted(cell for cell, pin in run.netlist.loads.get(net, []))
        if not driver and not loads:
            raise InputError(f"diode {cell} sits on net {net}, which the netlist lacks")
        table[(run.unit[driver or loads[0]], "logic")] += run.total(cell)
    rows = []
    for unit in UNITS:
        values = [table[(unit, kind)] for kind in KINDS]
        rows.append([unit] + [mw(value) if value else "" for value in values] + [mw(sum(values))])
    columns = [sum(table[(unit, kind)] for unit in UNITS) for kind in KINDS]
    grand = sum(columns)
    rows.append(["total"] + [mw(value) for value in columns] + [mw(grand)])
    signed_off = run.figures["power_mw"]
    if f"{grand * 1e3:.3f}" != f"{signed_off:.3f}":
        raise InputError(f"the units add up to {grand * 1e3:.4f} mW, the sign-off to {signed_off:.4f} mW")
    header = ["Unit", "Clock tree buffers", "Clock gates", "Flops", "Logic", "SRAMs", "Total"]
    return list_table("Power by unit and kind (mW)", header, rows), table


def flop_fit(run, master):
    flops = [cell for cell, name in run.netlist.cells.items() if name == master]
    rates = numpy.array([[run.rate(f"{flop}.{pin}") for pin in ("CLK", "D", "Q")] + [1.0] for flop in flops])
    fits = {}
    for column, name in ((1, "internal"), (4, "total")):
        power = numpy.array([run.power[flop][column] for flop in flops])
        coefficients = numpy.linalg.lstsq(rates, power, rcond=None)[0]
        residual = power - rates @ coefficients
        fits[name] = dict(cycle=2 * coefficients[0], d=coefficients[1], q=coefficients[2], constant=coefficients[3],
                          r2=1 - (residual ** 2).sum() / ((power - power.mean()) ** 2).sum())
    return len(flops), fits


def gate_data(run, plan, watch):
    rows = []
    core = run.rate("clk_core") / 2
    for number, group in enumerate(plan.groups):
        if group["kind"] != "gate":
            continue
        gate = group["name"]
        sinks, cells = run.tree.below[gate]
        buffers = [cell for cell in cells if run.tree.node[cell]["kind"] == "buffer"]
        counts = watch[number]
        rows.append(dict(
            name=gate, unit=run.unit[gate], clock=run.tree.node[gate]["root"], level=run.tree.node[gate]["level"],
            buffers=len(buffers), flops=len(group["flops"]),
            enable_activity=run.rate(f"{gate}.GCLK") / run.rate(f"{gate}.CLK"),
            enable=counts["on"] / counts["cycles"], changed=counts["hit"] / counts["on"] if counts["on"] else 0.0,
            moved=counts["moved"] / counts["cycles"], enabled_cycles=counts["on"],
            gate_w=run.total(gate), buffers_w=sum(run.total(cell) for cell in buffers),
            flops_w=sum(run.total(flop) for flop in group["flops"]),
            subtree_clock_w=run.power[gate][2] + sum(run.total(cell) for cell in buffers),
        ))
    return rows


def gate_table(rows):
    grouped = collections.defaultdict(list)
    for row in rows:
        grouped[wildcard(row["name"].removesuffix(".u_cell"))].append(row)
    lines = []
    for name, members in grouped.items():
        enabled = sum(row["enabled_cycles"] for row in members)
        changed = sum(row["changed"] * row["enabled_cycles"] for row in members)
        power = sum(row["gate_w"] + row["buffers_w"] + row["flops_w"] for row in members)
        levels = sorted({row["level"] for row in members})
        lines.append((power, [
            f"``{name}``", str(len(members)), "-".join(map(str, (levels[0], levels[-1]) if len(levels) > 1 else levels)),
            str(sum(row["buffers"] for row in members)), str(sum(row["flops"] for row in members)),
            percent(sum(row["enable_activity"] for row in members) / len(members), 2),
            percent(changed / enabled, 1) if enabled else "never enabled",
            mw(power)]))
    lines.sort(key=lambda item: -item[0])
    header = ["Gates", "Count", "Level", "Buffers below", "Registers", "Enabled (%)",
              "Enabled cycles with a change (%)", "Gates, buffers and registers (mW)"]
    return list_table("Clock gates on the workload", header, [line for power, line in lines])


def ungated_data(run, plan, watch, kind):
    rows = []
    for number, group in enumerate(plan.groups):
        if group["kind"] != kind:
            continue
        clock = run.rate(group["root"]) / 2
        toggles = sum(run.rate(f"{flop}.Q") for flop in group["flops"]) / 2
        rows.append(dict(name=group["name"], unit=named_unit(group["flops"][0]), clock=group["root"],
                         flops=len(group["flops"]), toggle=toggles / clock / len(group["flops"]),
                         moved=watch[number]["moved"] / watch[number]["cycles"],
                         flops_w=sum(run.total(flop) for flop in group["flops"])))
    return rows


def ungated_table(rows):
    grouped = collections.defaultdict(list)
    for row in rows:
        grouped[(wildcard(row["name"]), row["clock"])].append(row)
    lines = []
    for (name, clock), members in grouped.items():
        flops = sum(row["flops"] for row in members)
        lines.append((sum(row["flops_w"] for row in members), [
            f"``{name}``", f"``{clock}``", str(flops),
            f"{sum(row['toggle'] * row['flops'] for row in members) / flops:.4f}",
            percent(sum(row["moved"] for row in members) / len(members), 2),
            mw(sum(row["flops_w"] for row in members))]))
    lines.sort(key=lambda item: -item[0])
    header = ["Registers", "Clock", "Count", "Q transitions a cycle", "Cycles with a change (%)", "Power (mW)"]
    return list_table("Registers behind no clock gate", header, [line for power, line in lines])


def write_register_file(path, gates, signals):
    lines = ["# generated by scripts/power_analysis.py from the sign-off run and the workload simulation, do not edit",
             "\t".join(["kind", "name", "unit", "clock", "level", "buffers_below", "registers", "enabled_layout",
                        "enabled_rtl", "changed_when_enabled", "changed", "q_transitions_per_cycle", "power_mw"])]
    for row in sorted(gates, key=lambda row: row["name"]):
        lines.append("\t".join(["gate", row["name"].removesuffix(".u_cell"), row["unit"], row["clock"], str(row["level"]),
                                str(row["buffers"]), str(row["flops"]), f"{row['enable_activity']:.5f}",
                                f"{row['enable']:.5f}", f"{row['changed']:.5f}", f"{row['moved']:.5f}", "",
                                mw(row["gate_w"] + row["buffers_w"] + row["flops_w"], 4)]))
    for row in sorted(signals, key=lambda row: row["name"]):
        lines.append("\t".join(["ungated", row["name"], row["unit"], row["clock"], "", "", str(row["flops"]), "", "",
                                "", f"{row['moved']:.5f}", f"{row['toggle']:.5f}", mw(row["flops_w"], 4)]))
    Path(path).write_text("\n".join(lines) + "\n")


def clock_nets(run, root):
    nets = {root: "above"}
    for cell, node in run.tree.node.items():
        if node["root"] == root:
            nets[node["net"]] = "above" if node["kind"] == "buffer" and run.tree.running(cell) else "below"
    return nets


def tree_tables(run, wire, root):
    tree = run.tree
    nodes = {cell: node for cell, node in tree.node.items() if node["root"] == root}
    buffers = [cell for cell, node in nodes.items() if node["kind"] == "buffer"]
    gates = [cell for cell, node in nodes.items() if node["kind"] == "gate"]
    sizes = sorted({run.netlist.cells[cell] for cell in buffers}, key=lambda name: int(name.rsplit("_", 1)[1]))
    clock = run.rate(root)
    full_rate = {cell for cell in buffers if run.rate(f"{cell}.A") >= 0.99 * clock}
    text = []

    # buffers by size and level
    rows = []
    for level in range(max(node["level"] for node in nodes.values()) + 1):
        at = [cell for cell in buffers if nodes[cell]["level"] == level]
        row = [str(level)] + [str(sum(run.netlist.cells[cell] == size for cell in at)) for size in sizes]
        row += [str(sum(nodes[cell]["level"] == level for cell in gates)),
                str(sum(tree.running(cell) for cell in at)), str(len(set(at) & full_rate))]
        rows.append(row)
    rows.append(["all"] + [str(sum(run.netlist.cells[cell] == size for cell in buffers)) for size in sizes]
                + [str(len(gates)), str(sum(tree.running(cell) for cell in buffers)), str(len(full_rate))])
    header = ["Level"] + [size.removeprefix("sg13g2_") for size in sizes] + ["Clock gates", "Buffers above every gate",
                                                                          "Buffers clocked in 99 % of cycles or more"]
    text.append(list_table(f"``{root}`` tree by level", header, rows))

    # sinks per leaf buffer
    leaves = [cell for cell in buffers
              if not any(tree.node[child]["kind"] == "buffer" for child in tree.children.get(cell, []))]
    counts = collections.Counter()
    bins = [(1, 1), (2, 4), (5, 8), (9, 12), (13, 16), (17, 24), (25, 1000)]
    for cell in leaves:
        sinks = len(tree.direct.get(cell, [])) + len(tree.children.get(cell, []))
        for low, high in bins:
            if low <= sinks <= high:
                counts[(low, high)] += 1
    rows = [[f"{low}" if low == high else (f"{low} to {high}" if high < 1000 else f"{low} or more"),
             str(counts[(low, high)])] for low, high in bins]
    all_sinks = sum(len(tree.direct.get(cell, [])) + len(tree.children.get(cell, [])) for cell in leaves)
    rows.append(["all", f"{len(leaves)} leaf buffers, {all_sinks} sinks, {all_sinks / len(leaves):.1f} each"])
    text.append(list_table(f"Sinks per leaf buffer of ``{root}``", ["Sinks", "Leaf buffers"], rows))

    # wire and power, above and below the gates
    length = {net: wire[net] for net in clock_nets(run, root)}
    running = [cell for cell in buffers if tree.running(cell)]
    gated = [cell for cell in buffers if not tree.running(cell)]
    rows = [
        ["buffers above every gate", str(len(running)), f"{sum(length[nodes[cell]['net']] for cell in running) + length[root]:,.0f}",
         mw(sum(run.total(cell) for cell in running))],
        ["clock gates", str(len(gates)), f"{sum(length[nodes[cell]['net']] for cell in gates):,.0f}",
         mw(sum(run.total(cell) for cell in gates))],
        ["buffers below a gate", str(len(gated)), f"{sum(length[nodes[cell]['net']] for cell in gated):,.0f}",
         mw(sum(run.total(cell) for cell in gated))],
        ["all", str(len(buffers) + len(gates)), f"{sum(length.values()):,.0f}",
         mw(sum(run.total(cell) for cell in buffers + gates))],
        ["buffers clocked in 99 % of cycles or more", str(len(full_rate)), f"{sum(length[nodes[cell]['net']] for cell in full_rate):,.0f}",
         mw(sum(run.total(cell) for cell in full_rate))],
    ]
    text.append(list_table(f"``{root}`` tree wire and power (the wire is the net each cell drives)",
                           ["Cells", "Count", "Wire (um)", "Power (mW)"], rows))

    # where the gates sit
    below = collections.Counter()
    for gate in gates:
        count = sum(tree.node[cell]["kind"] == "buffer" for cell in tree.below[gate][1])
        below[(nodes[gate]["level"], count)] += 1
    rows = []
    for level in sorted({level for level, count in below}):
        spread = [(count, number) for (at, count), number in sorted(below.items()) if at == level]
        rows.append([str(level), str(sum(number for count, number in spread)),
                     ", ".join(f"{number} x {count}" for count, number in spread)])
    text.append(list_table(f"``{root}`` gates by level and buffers below each (gates x buffers)",
                           ["Level", "Gates", "Buffers below"], rows))
    split = dict(
        running_w=sum(run.total(cell) for cell in running), gated_w=sum(run.total(cell) for cell in gated),
        gates_w=sum(run.total(cell) for cell in gates), full_rate_w=sum(run.total(cell) for cell in full_rate),
        internal_w=sum(run.power[cell][1] for cell in buffers), switching_w=sum(run.power[cell][2] for cell in buffers),
        leaves=len(leaves), sinks=all_sinks, buffers=len(buffers), running=len(running), wire=sum(length.values()))
    return "\n".join(text), split


SRAMS = [
    ("u_port0.u_sram.u_sram", "port0", [("sample writes", "write"), ("search reads", "search read"), ("finger reads", "finger read")]),
    ("u_port1.u_sram.u_sram", "port1", [("sample writes", "write"), ("search reads", "search read"), ("finger reads", "finger read")]),
    ("u_grid[0].u_grid_port.u_sram.u_sram", "grid0", [("energy writes", "energy write"), ("energy reads", "energy read"), ("peak reads", "peak read")]),
    ("u_grid[1].u_grid_port.u_sram.u_sram", "grid1", [("energy writes", "energy write"), ("energy reads", "energy read"), ("peak reads", "peak read")]),
]


def sram_tables(run, conditions, cycles):
    clock = run.rate("clk_core") / 2
    seconds = cycles / clock
    rows = []
    energy_rows = []
    figures = {}
    epoch_of = {name: epoch for name, expression, epoch in WatchPlan.CONDITIONS}
    spans = collections.defaultdict(int)
    for name, counts in conditions.items():
        spans[epoch_of[name]] = max([spans[epoch_of[name]]] + list(counts))
    for instance, prefix, kinds in SRAMS:
        cell = run.cells[run.netlist.cells[instance]]
        read = access_energy(cell, True, False)
        write = access_energy(cell, True, True)
        idle = access_energy(cell, False, False)
        accesses = sum(conditions[f"{prefix} access"].values())
        counted = 0
        joules = 0.0
        for label, condition in kinds:
            counts = conditions[f"{prefix} {condition}"]
            total = sum(counts.values())
            counted += total
            epochs = [str(counts.get(epoch, 0)) for epoch in range(1, spans[epoch_of[f"{prefix} {condition}"]] + 1)]
            energy = write if "write" in condition else read
            joules += total * energy
            rows.append([f"``{instance.split('.')[0]}``", label, str(counts.get(0, 0)), ", ".join(epochs),
                         f"{total:,}", f"{energy * 1e12:.1f}", mw(total * energy / seconds)])
        if counted != accesses:
            raise InputError(f"{instance}: {accesses} enabled cycles, {counted} accesses of a known kind")
        joules += (cycles - accesses) * idle
        duty = {pin: run.activity[f"{instance}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        timer = sum(when_probability(when, duty) * energy for when, energy in clock_energies(cell)) * clock
        energy_rows.append([f"``{instance.split('.')[0]}``", f"{accesses:,} ({percent(accesses / cycles, 2)} %)",
                            f"{read * 1e12:.1f} / {write * 1e12:.1f} / {idle * 1e12:.2f}",
                            mw(joules / seconds), mw(timer), mw(run.power[instance][1]), mw(run.total(instance))])
        figures[instance] = dict(accesses=accesses, counted_w=joules / seconds, timer_w=timer, duty=duty,
                                 read=read, write=write, idle=idle, total_w=run.total(instance))
    header = ["SRAM", "Access", "Before the first segment", "Per segment, peak search or finger attempt",
              "Total", "Energy (pJ)", "Power (mW)"]
    text = list_table("SRAM accesses on the workload", header, rows)
    header = ["SRAM", "Enabled cycles", "Read / write / idle clock energy (pJ)", "Clock pin from the counts (mW)",
              "Clock pin as the sign-off weighs it (mW)", "Sign-off internal (mW)", "Sign-off total (mW)"]
    text += "\n" + list_table("SRAM clock-pin power from the access counts and from pin duties", header, energy_rows)
    return text, figures


def estimates(run, gates, signals, conditions, cycles, fits, tree, srams):
    clock = run.rate("clk_core") / 2
    cycle = fits["sg13g2_sdfrbpq_1"]["internal"]["cycle"]
    pin = float(cell_pins(run.cells["sg13g2_sdfrbpq_1"])["CLK"][2]["capacitance"]) * 1e-12 * 1.2 ** 2
    by_pattern = collections.defaultdict(list)
    for row in gates:
        by_pattern[wildcard(row["name"].removesuffix(".u_cell"))].append(row)
    window = sum(conditions["stream or window valid"].values()) / cycles
    rows = []

    def enable_change(pattern, new):
        members = by_pattern[pattern]
        old = sum(row["enable_activity"] for row in members) / len(members)
        subtree = sum(row["subtree_clock_w"] for row in members)
        flops = sum(row["flops"] for row in members)
        saving = subtree * (1 - new / old) + flops * cycle * clock * (old - new)
        rows.append([f"``{pattern}`` enabled {percent(old, 2)} % to {percent(new, 2)} %",
                     f"{mw(subtree)} mW x (1 - {new:.3f} / {old:.3f}) + {flops} x {cycle * 1e15:.1f} fJ x "
                     f"{clock / 1e6:.2f} MHz x ({old:.3f} - {new:.3f})", mw(saving)])

    enable_change("u_lane[*].u_lane.u_input_gate", window)
    enable_change("u_search.u_window_gate", window)

    gate_cost = sum(run.power[row["name"]][1] for row in gates) / len(gates)
    wide = collections.defaultdict(list)
    for row in signals:
        if row["flops"] >= 4 and row["moved"] <= 0.1:
            wide[(row["name"].rsplit(".", 1)[0], row["clock"])].append(row)
    candidates = []
    for (instance, clock_name), members in wide.items():
        flops = sum(row["flops"] for row in members)
        moved = min(1.0, sum(row["moved"] for row in members))
        saving = flops * (cycle + pin) * clock * (1 - moved) - gate_cost
        names = ", ".join(row["name"].rsplit(".", 1)[1] for row in members)
        candidates.append((saving, [f"gate ``{instance}`` ({names}: {flops} registers, {clock_name})",
                                    f"{flops} x ({cycle * 1e15:.1f} + {pin * 1e15:.1f}) fJ x {clock / 1e6:.2f} MHz x "
                                    f"(1 - {moved:.3f}) - {gate_cost * 1e6:.1f} uW", mw(saving)]))
    rows += [row for saving, row in sorted(candidates, key=lambda item: -item[0]) if saving > 50e-6]

    d_power = collections.defaultdict(float)
    for cell, master in run.netlist.cells.items():
        if master.startswith("sg13g2_sdfrbpq"):
            gate = run.tree.sinks[cell]["gate"]
            if gate is not None:
                d_power[gate] += run.rate(f"{cell}.D") * fits[master]["internal"]["d"]
    held = collections.defaultdict(lambda: [0.0, 0.0])
    for row in gates:
        if row["enable"] < 0.1:
            pattern = wildcard(row["name"].removesuffix(".u_cell"))
            held[pattern][0] += d_power[row["name"]]
            held[pattern][1] += d_power[row["name"]] * (1 - row["enable"])
    for pattern, (total, idle) in sorted(held.items(), key=lambda item: -item[1][1])[:3]:
        rows.append([f"D inputs of ``{pattern}`` held while it is off",
                     f"{mw(total)} mW of D-pin power x the cycles it is off", mw(idle)])

    buffers = [cell for cell, node in run.tree.node.items() if node["root"] == "clk_core" and node["kind"] == "buffer"]
    energy = {}
    for master in ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"):
        clocked = [cell for cell in buffers if run.netlist.cells[cell] == master and run.rate(f"{cell}.A") > 0]
        energy[master] = sum(run.power[cell][1] for cell in clocked) / sum(run.rate(f"{cell}.A") for cell in clocked)
    largest = [cell for cell in buffers if run.netlist.cells[cell] == "sg13g2_buf_16" and not run.tree.running(cell)]
    internal = sum(run.power[cell][1] for cell in largest)
    for smaller in ("sg13g2_buf_8", "sg13g2_buf_4"):
        rows.append([f"{smaller.removeprefix('sg13g2_')} for the {len(largest)} buf_16 below the gates",
                     f"{mw(internal)} mW internal x (1 - {energy[smaller] * 1e15:.1f} / "
                     f"{energy['sg13g2_buf_16'] * 1e15:.1f} fJ a transition)",
                     mw(internal * (1 - energy[smaller] / energy["sg13g2_buf_16"]))])
    leaves = [cell for cell in buffers if not any(run.tree.node[child]["kind"] == "buffer"
                                                  for child in run.tree.children.get(cell, []))]
    leaf_internal = sum(run.power[cell][1] for cell in leaves)
    leaf_rate = sum(run.rate(f"{cell}.A") for cell in leaves)
    wider = tree["sinks"] / 16
    for master in ("sg13g2_buf_4", "sg13g2_buf_8"):
        after = wider * leaf_rate / len(leaves) * energy[master]
        rows.append([f"{len(leaves)} leaf buffers ({tree['sinks'] / tree['leaves']:.1f} sinks each) to "
                     f"{wider:.0f} {master.removeprefix('sg13g2_')} with 16 sinks",
                     f"{mw(leaf_internal)} mW - {wider:.0f} x {energy[master] * 1e15:.1f} fJ x "
                     f"{leaf_rate / len(leaves) / 1e6:.1f} M transitions/s", mw(leaf_internal - after)])

    idle_units = {"lanes", "broadcast and code generator"}
    share = 0.0
    for cell in buffers:
        if not run.tree.running(cell):
            continue
        sinks, cells = run.tree.below[cell]
        ends = [below for below in cells if run.tree.node[below]["kind"] == "gate" and run.tree.node[below]["gate"] is None]
        ends += [sink for sink in sinks if run.tree.sinks[sink]["gate"] is None]
        share += run.total(cell) * sum(run.unit[end] in idle_units for end in ends) / len(ends)
    search = sum(conditions["search running"].values()) / cycles
    idle_gates = [row for row in gates if row["unit"] in idle_units]
    gate_clock = sum(run.power[row["name"]][1] for row in idle_gates)
    rows.append(["one gate above the lane band, off while no segment runs",
                 f"({mw(share)} mW of running tree for lanes and broadcast + {mw(gate_clock)} mW in "
                 f"{len(idle_gates)} gates) x (1 - {search:.3f})", mw((share + gate_clock) * (1 - search))])

    seconds = cycles / clock
    idle = sum((cycles - figure["accesses"]) * figure["idle"] for figure in srams.values()) / seconds
    rows.append(["SRAM clocks gated in the cycles without an access",
                 " + ".join(f"{cycles - figure['accesses']:,} x {figure['idle'] * 1e12:.2f} pJ" for figure in srams.values())
                 + f" over {seconds * 1e3:.3f} ms", mw(idle)])
    grids = [instance for instance, prefix, kinds in SRAMS if prefix.startswith("grid")]
    once = sum(sum(conditions[f"{prefix} energy read"].values()) * (srams[instance]["read"] + srams[instance]["write"])
               for instance, prefix, kinds in SRAMS if instance in grids)
    strong = [cell for cell, master in run.netlist.cells.items() if master == "sg13g2_sdfrbpq_2"]
    clocked = sum(run.rate(f"{cell}.CLK") for cell in strong) / 2
    difference = fits["sg13g2_sdfrbpq_2"]["internal"]["cycle"] - cycle
    rows.append([f"sdfrbpq_1 for the {len(strong)} sdfrbpq_2",
                 f"{clocked / 1e6:,.0f} M clocked flop cycles/s x ({fits['sg13g2_sdfrbpq_2']['internal']['cycle'] * 1e15:.1f}"
                 f" - {cycle * 1e15:.1f}) fJ", mw(clocked * difference)])
    rows.append(["energy grid written once an offset a segment (both antennas summed first)",
                 "the energy reads x (read + write energy) over the run", mw(once / seconds)])
    return list_table("Estimated savings", ["Change", "Arithmetic", "Saving (mW)"], rows)


def write_watch(arguments):
    plusargs, case, source = workload_plusargs(arguments.config)
    run = SignoffRun(arguments.run, arguments.netlist)
    plan = WatchPlan(run.netlist, run.tree)
    arguments.out.mkdir(parents=True, exist_ok=True)
    plan.write(arguments.out / "power_watch.sv")
    (arguments.out / "workload.args").write_text(" ".join(plusargs) + "\n")
    print(f"power watch: {len(plan.groups)} register groups over {len(plan.signals)} rtl signals, "
          f"{arguments.out / 'power_watch.sv'}, workload {' '.join(plusargs)} ({source})")


def write_report(arguments):
    run = SignoffRun(arguments.run, arguments.netlist)
    plan = WatchPlan(run.netlist, run.tree)
    watch, conditions = read_watch(arguments.log, plan)
    plusargs, case, source = workload_plusargs(arguments.config)
    instants = bench_figures(arguments.log, case, arguments.period_ns)
    lanes = package_lanes(arguments.package)

    # the sign-off weighs power at the clock of its activity, which must be
    # the configuration's own grade
    clock = run.rate("clk_core") / 2
    if abs(clock * arguments.period_ns * 1e-9 - 1) > 0.01:
        raise InputError(f"the sign-off run's clk_core runs at {clock / 1e6:.3f} MHz, the configuration's period of "
                         f"{arguments.period_ns} ns is {1e3 / arguments.period_ns:.3f} MHz")
    cycles = next(counts["cycles"] for number, counts in watch.items() if plan.groups[number]["root"] == "clk_core")
    if abs(cycles / clock - run.figures["workload_ns"] * 1e-9) > 2 / clock:
        raise InputError(f"the simulation ran {cycles} clk_core cycles, the sign-off's workload "
                         f"{run.figures['workload_ns']:.0f} ns")
    sections = []

    nets = {**clock_nets(run, "clk_core"), **clock_nets(run, "clk_fab")}
    wire, diode_nets = read_layout(arguments.layout, nets, set(run.outside))
    text, table = unit_table(run, diode_nets)
    sections.append(text)
    gates = gate_data(run, plan, watch)
    sections.append(gate_table(gates))
    instances = ungated_data(run, plan, watch, "instance")
    signals = ungated_data(run, plan, watch, "signal")
    sections.append(ungated_table(instances))
    text, split = tree_tables(run, wire, "clk_core")
    sections.append(text)
    fab_text, fab_split = tree_tables(run, wire, "clk_fab")
    sections.append(fab_text)
    text, srams = sram_tables(run, conditions, cycles)
    sections.append(text)

    rows = []
    fits = {}
    for master in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"):
        count, fit = flop_fit(run, master)
        fits[master] = fit
        for name, values in fit.items():
            rows.append([master.removeprefix("sg13g2_"), str(count), name, f"{values['cycle'] * 1e15:.1f}",
                         f"{values['d'] * 1e15:.1f}", f"{values['q'] * 1e15:.1f}", f"{values['r2']:.3f}"])
    header = ["Flop", "Count", "Power fitted", "Clocked cycle (fJ)", "D transition (fJ)", "Q transition (fJ)", "R2"]
    sections.append(list_table("Flop power fitted on CLK, D and Q activity", header, rows))

    sections.append(estimates(run, gates, signals, conditions, cycles, fits, split, srams))

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "tables.rst").write_text("\n".join(sections))
    if arguments.registers:
        write_register_file(arguments.registers, gates, signals)

    # figures that the estimates use
    figures = dict(
        clock_hz=clock, cycles=cycles, instants=instants, lanes=lanes,
        conditions={name: dict(sorted(counts.items())) for name, counts in conditions.items()},
        tree=split, fab_tree=fab_split, srams=srams,
        fits={master: {name: {key: float(value) for key, value in fit.items()} for name, fit in values.items()}
              for master, values in fits.items()},
        units={f"{unit} / {kind}": value for (unit, kind), value in table.items()},
        gates={row["name"]: row for row in gates}, ungated={f"{row['name']} {row['clock']}": row for row in instances},
    )
    (arguments.out / "figures.json").write_text(json.dumps(figures, indent=1, default=float) + "\n")
    apart = max(abs(row["enable_activity"] - row["enable"]) * cycles for row in gates)
    print(f"power analysis: {run.figures['power_mw']:.3f} mW in {len(UNITS)} units, {len(gates)} clock gates "
          f"(layout and rtl enables at most {apart:.0f} cycles apart), "
          f"{sum(row['flops'] for row in instances)} registers behind no gate, tables in {arguments.out / 'tables.rst'}")


def main():
    parser = argparse.ArgumentParser(description="Splits the sign-off's workload power by unit, clock gate, clock tree level and SRAM access.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("watch", "report"):
        command = commands.add_parser(name)
        command.add_argument("--run", type=Path, required=True, help="folder of a sign-off run (report.json, power/, activity/)")
        command.add_argument("--netlist", type=Path, required=True, help="routed netlist")
        command.add_argument("--out", type=Path, required=True, help="folder for the monitor or the tables")
        command.add_argument("--config", type=Path, required=True, help="sign-off configuration, for its power workload")
    report = commands.choices["report"]
    report.add_argument("--period-ns", type=float, required=True, help="the configuration's clk_core period")
    report.add_argument("--package", type=Path, required=True, help="rtl package with the lane count")
    report.add_argument("--layout", type=Path, required=True, help="routed DEF")
    report.add_argument("--log", type=Path, required=True, help="log of the workload run with the monitor")
    report.add_argument("--registers", type=Path, help="file for the data of every gate and ungated register")
    arguments = parser.parse_args()
    try:
        (write_watch if arguments.command == "watch" else write_report)(arguments)
    except InputError as error:
        sys.exit(f"power analysis: {error}")


if __name__ == "__main__":
    main()
