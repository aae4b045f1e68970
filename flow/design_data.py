"""Readers for the flat netlist, the LEF masters and the Liberty timing arcs."""

import re
from collections import defaultdict

from tcl_file import tcl_round

# arcs that a signal passes through, as the timer's fan-out search follows them
THROUGH_ARCS = {
    "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_disable",
    "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable_rise", "three_state_disable_fall",
}
CHECK_ARC = re.compile(r"^(setup|hold|recovery|removal|skew|nochange|non_seq)_")
PIN_GROUPS = {"pin", "bus", "bundle"}


class DesignError(Exception):
    pass


def db_name(name):
    """The name that the layout database gives an instance of the netlist."""
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


class Lef:
    def __init__(self, paths):
        self.dbu = None
        self.sites = {}
        self.masters = {}
        for path in paths:
            self._read(path)
        if self.dbu is None:
            raise DesignError("no DATABASE MICRONS in the LEF files")

    def _read(self, path):
        site = None
        master = None
        pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[:2] == ["DATABASE", "MICRONS"]:
                self.dbu = int(float(words[2]))
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO":
                master = words[1]
                self.masters[master] = {"size": None, "class": None, "pins": {}}
            elif master and pin is None and words[0] == "CLASS":
                self.masters[master]["class"] = words[1].rstrip(";")
            elif master and pin is None and words[0] == "SIZE":
                self.masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                self.masters[master]["pins"][pin] = "INPUT"
            elif master and pin and words[0] == "DIRECTION":
                self.masters[master]["pins"][pin] = words[1].rstrip(";")
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
            elif master and words[:2] == ["END", master]:
                if self.masters[master]["size"] is None:
                    raise DesignError(f"{path}:{number}: master {master} has no SIZE")
                master = None

    def to_dbu(self, microns):
        return tcl_round(microns * self.dbu)

    def site_size(self, name):
        """Site width and height in microns, on the database grid."""
        if name not in self.sites:
            raise DesignError(f"site {name} is not in the LEF files")
        return tuple(self.to_dbu(value) / self.dbu for value in self.sites[name])

    def master_size(self, name):
        """Master width and height in microns, on the database grid."""
        if name not in self.masters:
            raise DesignError(f"master {name} is not in the LEF files")
        return tuple(self.to_dbu(value) / self.dbu for value in self.masters[name]["size"])

    def master_area(self, name):
        width, height = self.master_size(name)
        return width * height

    def is_block(self, name):
        return self.masters[name]["class"] == "BLOCK"

    def direction(self, master, pin):
        pins = self.masters[master]["pins"]
        if pin in pins:
            return pins[pin]
        base = pin.split("[", 1)[0]
        for name, direction in pins.items():
            if name.split("[", 1)[0] == base:
                return direction
        raise DesignError(f"pin {pin} is not on master {master} in the LEF files")


class Liberty:
    """Per cell: the arcs through it and its timing-check pins."""

    TOKEN = re.compile(r"""
        (?P<open>(?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{)
      | (?P<close>\})
      | (?P<attribute>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)[ \t]*(?:;|(?=\n)))
      | (?P<complex>\w+\s*\((?:"[^"]*"|[^)"])*\)\s*;)
      | (?P<space>\s+)
    """, re.X)

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    @staticmethod
    def _in_pin(stack):
        """True where the innermost groups are a cell's own pins, not those of its test cell."""
        return len(stack) >= 3 and stack[1] == "cell" and all(group in PIN_GROUPS for group in stack[2:])

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\\\r?\n", " ", text)
        stack = []
        cell = None
        pins = []
        timing = None
        position = 0
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise DesignError(f"{path}: cannot read line {line}")
            position = match.end()

            if match.group("open"):
                group = match.group("group")
                argument = match.group("argument").strip().strip('"')
                stack.append(group)
                if len(stack) == 2 and group == "cell":
                    cell = {"through": defaultdict(set), "checks": set()}
                    self.cells[argument] = cell
                elif group in PIN_GROUPS and self._in_pin(stack):
                    pins.append([name.strip().strip('"') for name in argument.split(",")])
                elif group == "timing" and self._in_pin(stack[:-1]):
                    timing = {"related_pin": [], "timing_type": "combinational"}

            elif match.group("close"):
                if not stack:
                    raise DesignError(f"{path}: unbalanced braces")
                if stack[-1] in PIN_GROUPS and self._in_pin(stack):
                    pins.pop()
                elif stack[-1] == "timing" and timing is not None:
                    for related in timing["related_pin"]:
                        for pin in pins[-1]:
                            if timing["timing_type"] in THROUGH_ARCS:
                                cell["through"][related].add(pin)
                            elif CHECK_ARC.match(timing["timing_type"]):
                                cell["checks"].add(pin)
                    timing = None
                elif len(stack) == 2 and stack[-1] == "cell":
                    cell = None
                stack.pop()

            elif match.group("attribute") and timing is not None:
                name = match.group("name")
                value = match.group("value").strip().strip('"')
                if name == "related_pin":
                    timing["related_pin"] = value.split()
                elif name == "timing_type":
                    timing["timing_type"] = value

        if stack:
            raise DesignError(f"{path}: unbalanced braces at the end")

    def cell(self, master):
        if master not in self.cells:
            raise DesignError(f"cell {master} is not in the Liberty files")
        return self.cells[master]


class Netlist:
    """A flat structural Verilog module: ports, instances in file order, and connections."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

    def __init__(self, path, top=None):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.name = None
        self.port_bits = {}
        self.ranges = {}
        self.instances = []
        self.masters = {}
        self.connections = {}
        self.aliases = {}
        self._module(top)

    def _next(self):
        if self.position >= len(self.tokens):
            raise DesignError(f"{self.path}: the netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, expected):
        token = self._next()
        if token != expected:
            raise DesignError(f"{self.path}: expected {expected!r}, found {token!r}")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def _plain(token):
        return token[1:] if token.startswith("\\") else token

    def _range(self):
        if self._peek() != "[":
            return None
        self._next()
        high = int(self._next())
        self._expect(":")
        low = int(self._next())
        self._expect("]")
        return high, low

    def _bits(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _expression(self):
        """Net bits of one connection, most significant first; None for a constant."""
        token = self._next()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                token = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    raise DesignError(f"{self.path}: unexpected {token!r} in a concatenation")
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        name = self._plain(token)
        if self._peek() == "[":
            self._next()
            high = int(self._next())
            if self._peek() == ":":
                self._next()
                low = int(self._next())
                self._expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self._expect("]")
            return [f"{name}[{high}]"]
        return self._bits(name)

    def _module(self, top):
        while True:
            token = self._next()
            if token != "module":
                continue
            name = self._plain(self._next())
            if top is None or name == top:
                break
            while self._next() != "endmodule":
                pass
        self.name = name
        while self._next() != ";":
            pass
        while True:
            token = self._next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self._declaration(token)
            elif token in ("wire", "tri", "supply0", "supply1"):
                self._range()
                while self._next() != ";":
                    pass
            elif token == "assign":
                self._assign()
            else:
                self._instance(token)

    def _declaration(self, direction):
        if self._peek() == "wire":
            self._next()
        bus = self._range()
        while True:
            name = self._plain(self._next())
            self.ranges[name] = bus
            for bit in self._bits(name):
                self.port_bits[bit] = direction
            token = self._next()
            if token == ";":
                return
            if token != ",":
                raise DesignError(f"{self.path}: unexpected {token!r} in the port declarations")

    def _assign(self):
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise DesignError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def _instance(self, master):
        if self._peek() == "#":
            self._next()
            self._expect("(")
            depth = 1
            while depth:
                token = self._next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self._plain(self._next())
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()
            self._expect("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        if name in self.masters:
            raise DesignError(f"{self.path}: instance {name} appears twice")
        self.instances.append(name)
        self.masters[name] = master
        self.connections[name] = pins

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def loads(self, lef):
        """Input pins on each net, in instance order."""
        loads = defaultdict(list)
        for name in self.instances:
            master = self.masters[name]
            for pin, bit in self.connections[name].items():
                if bit is not None and lef.direction(master, pin) in ("INPUT", "INOUT"):
                    loads[self.net(bit)].append((name, pin))
        return loads


def fanout_endpoints(netlist, lef, liberty, start_bits):
    """Instances whose timing-check or dead-end pins the start bits reach.

    The search follows nets and the combinational arcs of the Liberty, and
    stops at a pin with a timing check. Unlike the timer's fan-out search it
    propagates no constants, so it also follows a path that case analysis or
    a tie cell disables.
    """
    loads = netlist.loads(lef)
    port_nets = {netlist.net(bit) for bit in netlist.port_bits}
    found = set()
    seen = set()
    queue = [netlist.net(bit) for bit in start_bits]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = liberty.cell(netlist.masters[name])
            base = pin.split("[", 1)[0]
            if pin in cell["checks"] or base in cell["checks"]:
                found.add(name)
                continue
            outputs = cell["through"].get(pin, set()) | cell["through"].get(base, set())
            if not outputs:
                found.add(name)
            for output in outputs:
                bits = [bit for out_pin, bit in netlist.connections[name].items()
                        if out_pin.split("[", 1)[0] == output.split("[", 1)[0] and bit is not None]
                if not bits:
                    found.add(name)
                for bit in bits:
                    driven = netlist.net(bit)
                    if not loads.get(driven) and driven not in port_nets:
                        found.add(name)
                    queue.append(driven)
    return [name for name in netlist.instances if name in found]
