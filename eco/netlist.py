import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from design_data import Lef


SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_dl(?!ygate)|sg13g2_s?lgcp|RM_IHPSG13)")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
REPEATERS = re.compile(r"^sg13g2_buf_\d+$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def read_directions(lef_paths):
    """Pin directions of every master, from the LEF reader of the floorplan scripts."""
    lef = Lef(lef_paths)
    return {master: dict(data["pins"]) for master, data in lef.masters.items()}


class Netlist:
    """A flat gate-level netlist: cells with their pin connections, and ports."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.location = {}
        self.status = {}
        self.driver = {}
        self.sinks = {}

    def add_pin(self, inst, pin, net, direction):
        self.pins[inst][pin] = net
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.sinks.setdefault(net, []).append((inst, pin))

    def finish(self):
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.sinks.setdefault(net, []).append(("port", name))


def read_verilog(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()

    declared = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M)
    for kind, msb, lsb, names in declared:
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if msb:
                step = 1 if int(msb) >= int(lsb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    netlist.ports[f"{name}[{bit}]"] = (kind.upper(), f"{name}[{bit}]")
            else:
                netlist.ports[name] = (kind.upper(), name)

    cell = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for match in cell.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        netlist.masters[name] = master
        netlist.pins[name] = {}
        for pin, net in connection.findall(body):
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                pairs = [(pin, plain(net))]
            for bit_pin, bit_net in pairs:
                if bit_net in ("1'b0", "1'b1"):
                    raise ValueError(f"{path}: constant on {name}/{bit_pin}; the netlist is expected to use tie cells")
                direction = directions.get(master, {}).get(bit_pin)
                if direction is None:
                    raise ValueError(f"{path}: no direction for {master}/{bit_pin}")
                netlist.add_pin(name, bit_pin, bit_net, direction)
    netlist.finish()
    return netlist


def read_listing(path, directions):
    netlist = Netlist()
    for line in open(path):
        words = line.split()
        if words[0] == "port":
            netlist.ports[words[1]] = (words[2], None if words[3] == "-" else words[3])
        elif words[0] == "inst":
            name = words[1]
            netlist.masters[name] = words[2]
            netlist.pins[name] = {}
            netlist.location[name] = (float(words[3]), float(words[4]))
            netlist.status[name] = words[5]
        elif words[0] == "pin":
            inst, pin, io, net = words[1:5]
            netlist.add_pin(inst, pin, net, "OUTPUT" if io == "OUTPUT" else "INPUT")
        elif words[0] == "net":
            continue
        else:
            raise ValueError(f"{path}: unknown line {line.strip()}")
    netlist.finish()
    return netlist


def read_functions(lib_path):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(lib_path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin and not is_sequential(cell):
            functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            value = alternation()
            position += 1
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"pins[{token!r}]"

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = "&" if tokens[position] == "*" else "^"
            position += 1
            value = f"({value} {operator} {primary()})"
        return value

    def alternation():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            value = f"({value} | {conjunction()})"
        return value

    code = alternation()
    if position != len(tokens):
        raise ValueError(f"cannot read function {expression}")
    return code


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$", 1)[0]


def simulate(netlist, functions, width, seed="eco", aliases=None, overrides=None):
    """Random-pattern values of every net, with registers, macros and ports as free inputs.

    Registers draw their values by name without the kind suffix, so that two
    netlists of one design draw alike; aliases name a register as another
    (a spare flop as the register it becomes), and overrides set a free value.
    """
    import random

    mask = (1 << width) - 1
    compiled = {}
    values = {}
    aliases = aliases or {}
    overrides = overrides or {}

    def free(name):
        if name in overrides:
            return overrides[name] & mask
        return random.Random(seed + ":" + name).getrandbits(width)

    def source(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return free("open:" + net)
        inst, pin = driver
        if inst == "port":
            return free("port:" + pin)
        master = netlist.masters[inst]
        if master in TIES:
            return 0 if TIES[master] == "0" else mask
        if is_sequential(master):
            return free(f"reg:{register_key(aliases.get(inst, inst))}:{pin}")
        return None

    for start in list(netlist.driver) + list(netlist.sinks):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = source(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            master = netlist.masters[inst]
            inputs = {p: n for p, n in netlist.pins[inst].items() if netlist.driver.get(n) != (inst, p)}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                if len(stack) > 200000:
                    raise ValueError(f"combinational loop near {net}")
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in compiled:
                if master not in functions or pin not in functions[master]:
                    raise ValueError(f"no function for {master}/{pin}")
                compiled[key] = eval("lambda pins, mask: " + functions[master][pin])
            values[net] = compiled[key]({p: values[n] for p, n in inputs.items()}, mask)
            stack.pop()
    return values
