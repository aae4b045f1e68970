#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from random import Random

from netlist import (is_sequential, read_directions, read_functions, read_listing, read_verilog,
                     register_key, simulate)

WIDTH = 16384
MAX_FANOUT = 8
LONG_WIRE = 520.0
SYMBOL_RADIUS = 320.0
WEAK_DRIVERS = {"nor2": 150.0}
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SPARE = re.compile(r"^spare_(\w+?)_(\d+)_(inv_1|nand2_1|nor2_1|mux2_1|flop)$")
OUTPUT_PINS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "mux2": "X", "flop": "Q"}

# The change as gates of the spare kinds. Signals are anchors in the start
# layout (resolved below), outputs of earlier gates, or the cluster's tie
# nets (high, low).
#
# symmetric range: the bit is a shadow flop loaded with its word and a
# setting flop loaded at the commit, each clocked by its own parser gate, so
# that both need no enable logic
#   next     = address3_n ? shadow : word8
#   shadow  <= open ? setting : next        (shadow gate)
#   setting <= next                          (settings gate)
# symbol: a value of -128 or lower leaves as 0x81 with the bit set
#   low      = symbol[7:1] == 7'b1000000
#   symbol0' = symbol0 | (setting & low)
#   clipped' = clipped | (push & setting & low & !symbol0)
# The symbol's path to the queue has the least slack, so the range enters
# at the last gate but one and the mux's select is the late input.
PATCH = [
    # name, kind, inputs by pin
    ("next", "mux2", {"S": "address3_n", "A0": "word8", "A1": "shadow"}),
    ("shadow", "flop", {"D": "shadow_d"}),
    ("shadow_d", "mux2", {"S": "open", "A0": "next", "A1": "setting"}),
    ("setting", "flop", {"D": "next"}),
    ("setting_n", "inv", {"A": "setting"}),
    ("range", "inv", {"A": "setting_n"}),
    ("zero21", "nor2", {"A": "symbol1", "B": "symbol2"}),
    ("zero43", "nor2", {"A": "symbol3", "B": "symbol4"}),
    ("zero65", "nor2", {"A": "symbol5", "B": "symbol6"}),
    ("low_41_n", "nand2", {"A": "zero21", "B": "zero43"}),
    ("low_75_n", "nand2", {"A": "zero65", "B": "symbol7"}),
    ("low", "nor2", {"A": "low_41_n", "B": "low_75_n"}),
    ("raise_n", "nand2", {"A": "low", "B": "range"}),
    ("symbol0_new", "mux2", {"S": "raise_n", "A0": "high", "A1": "symbol0"}),
    ("kept_n", "nor2", {"A": "raise_n", "B": "symbol0"}),
    ("count_n", "nand2", {"A": "kept_n", "B": "push"}),
    ("clipped_new", "mux2", {"S": "count_n", "A0": "high", "A1": "clipped_d"}),
]

# registers of the new RTL that the patch flops become
REGISTERS = {
    "shadow": "u_cmd.u_parser.shadow[65]",
    "setting": "u_cmd.u_parser.settings[65]",
}

# nets that the patch drives in place of the start's
REPLACE = {
    "symbol0_new": "symbol0",
    "clipped_new": "clipped_d",
}

# clock gates whose branches clock the patch flops
CLOCKS = {
    "shadow": "u_cmd.u_parser.u_shadow_gate.u_cell",
    "setting": "u_cmd.u_parser.u_settings_gate.u_cell",
}

# a register whose reset net the patch flops share
RESET_REFERENCE = "u_cmd.u_parser.settings[0]"

COMBINE = "u_finger.u_combine"
SCALE = "u_finger.scale"
PARSER = "u_cmd.u_parser"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def find_register(netlist, name):
    found = [inst for inst in netlist.masters if register_key(inst) == name and is_sequential(netlist.masters[inst])]
    if len(found) != 1:
        raise SystemExit(f"eco: register {name} found {len(found)} times")
    return found[0]


def tree_root(netlist, net, cells=CLOCK_CELLS):
    """The net above a chain of buffers and inverters, with the number of inverters."""
    inverted = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, inverted
        inst, pin = driver
        master = netlist.masters[inst]
        if not cells.match(master):
            return net, inverted
        if "_inv_" in master:
            inverted ^= 1
        net = netlist.pins[inst]["A"]


class Patched:
    """The start netlist with the patch's connections, for simulation and checks."""

    def __init__(self, start):
        self.start = start
        self.masters = start.masters
        self.location = start.location
        self.ports = start.ports
        self.pins = {inst: dict(pins) for inst, pins in start.pins.items()}
        self.driver = dict(start.driver)
        self.sinks = {net: list(sinks) for net, sinks in start.sinks.items()}
        self.changes = []
        self.new_nets = []
        self.touched = set()

    def disconnect(self, inst, pin):
        net = self.pins[inst].pop(pin)
        self.touched.add(net)
        if self.driver.get(net) == (inst, pin):
            del self.driver[net]
        else:
            self.sinks[net].remove((inst, pin))
        self.changes.append(f"disconnect {inst} {pin}")
        return net

    def connect(self, inst, pin, net, output=False):
        if pin in self.pins[inst]:
            self.disconnect(inst, pin)
        self.pins[inst][pin] = net
        self.touched.add(net)
        if output:
            if net in self.driver:
                raise SystemExit(f"eco: {net} has a driver already")
            self.driver[net] = (inst, pin)
        else:
            self.sinks.setdefault(net, []).append((inst, pin))
        self.changes.append(f"connect {inst} {pin} {net}")

    def add_net(self, name):
        if name in self.driver or name in self.sinks:
            raise SystemExit(f"eco: net {name} exists")
        self.sinks[name] = []
        self.new_nets.append(name)
        self.changes.append(f"net {name}")

    def finish(self):
        pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="listing of the routed start layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--changes", required=True, help="connections for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bad", action="store_true",
                        help="a patch whose count misses the value -128, which the check must fail")
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    start = read_listing(args.start, directions)
    new = read_verilog(args.netlist, directions)

    # spares by cluster
    clusters = defaultdict(dict)
    for inst in start.masters:
        match = SPARE.match(inst)
        if match:
            area, index, kind = match.groups()
            clusters[f"spare_{area}_{index}"][kind.split("_")[0]] = inst
    if not clusters:
        raise SystemExit("eco: no spare cells in the start layout")
    free_spares = defaultdict(list)
    for cluster, cells in clusters.items():
        for kind, inst in cells.items():
            free_spares[kind].append(inst)
    say(f"spares: {len(clusters)} clusters, " + ", ".join(f"{len(v)} {k}" for k, v in sorted(free_spares.items())))

    # anchors: nets of the start layout that the patch reads or replaces
    start_values = simulate(start, functions, WIDTH)
    new_values = simulate(new, functions, WIDTH)
    mask = (1 << WIDTH) - 1
    by_value = defaultdict(list)
    for net, value in start_values.items():
        by_value[value].append(net)

    def pin_net(netlist, register, pin):
        return netlist.pins[find_register(netlist, register)][pin]

    def difference(register, pin, free_register):
        """Where the register's input depends on another register's output."""
        values = []
        for level in (0, mask):
            key = f"reg:{free_register}:Q"
            values.append(simulate(start, functions, WIDTH, overrides={key: level})[pin_net(start, register, pin)])
        return values[0] ^ values[1]

    anchors = {}
    anchor_values = {}

    def anchor(name, value, near, exclude=()):
        """The start net of the value (or its complement, marked), nearest the place."""
        candidates = [(net, False) for net in by_value.get(value, [])]
        candidates += [(net, True) for net in by_value.get(value ^ mask, [])]
        candidates = [c for c in candidates if c[0] not in exclude and start.driver.get(c[0], ("port",))[0] != "port"
                      and len(start.sinks.get(c[0], [])) < MAX_FANOUT - 1]
        if not candidates:
            raise SystemExit(f"eco: no net in the start layout carries {name}")

        def place(net):
            inst = start.driver[net][0]
            return start.location[inst]

        net, inverted = min(candidates, key=lambda c: (c[1], distance(place(c[0]), near)))
        anchors[name] = (net, inverted)
        anchor_values[name] = value
        say(f"anchor {name}: {'not ' if inverted else ''}{net} ({start.driver[net][0]}), "
            f"{len(candidates)} nets carry it or its complement")
        return net, inverted

    parser_place = start.location[CLOCKS["setting"]]
    combine_place = start.location[find_register(start, f"{COMBINE}.clipped")]

    settings0 = find_register(start, f"{PARSER}.settings[0]")
    shadow0 = find_register(start, f"{PARSER}.shadow[0]")

    # not address 3 where the scale's setting takes its shadow; the header's
    # open where the scale's shadow takes its setting
    anchor("address3_n", difference(f"{PARSER}.settings[0]", "D", register_key(shadow0)), parser_place)
    anchor("open", difference(f"{PARSER}.shadow[0]", "D", register_key(settings0)), parser_place)
    word8 = pin_net(start, f"{PARSER}.window[8]", "D")
    anchor("word8", start_values[word8], parser_place)

    # the combiner's symbol as the tail entry loads it, and its flags
    for bit in range(8):
        net = pin_net(start, f"{COMBINE}.g_entry[3].stored[{bit + 3}]", "D")
        source, inverted = tree_root(start, net)
        value = start_values[source] ^ (mask if inverted else 0)
        anchor(f"symbol{bit}", value, combine_place)
    anchor("push", start_values[pin_net(start, f"{COMBINE}.rounded_valid", "Q")], combine_place)
    clipped = find_register(start, f"{COMBINE}.clipped")
    anchors["clipped_d"] = (start.pins[clipped]["D"], False)
    say(f"anchor clipped_d: {start.pins[clipped]['D']} (the clipped flag's input)")
    # an inverted anchor on a mux select swaps the mux's data inputs
    patch = []
    for name, kind, inputs in PATCH:
        inputs = dict(inputs)
        if args.bad and name == "clipped_new":
            inputs["A0"] = "clipped_d"
        for pin, source in list(inputs.items()):
            if source not in anchors or not anchors[source][1]:
                continue
            if kind == "mux2" and pin == "S":
                inputs["A0"], inputs["A1"] = inputs["A1"], inputs["A0"]
                say(f"{name}: the select reads {source} inverted, so the data inputs swap")
            else:
                raise SystemExit(f"eco: {source} is found only inverted, and {name}/{pin} reads it true")
        patch.append((name, kind, inputs))

    # the net that the new symbol bit 0 replaces: the source of the tail
    # entry's input, whose every sink reads the symbol
    symbol0_source = anchors["symbol0"][0]
    symbol0_sinks = list(start.sinks[symbol0_source])
    say(f"symbol0 feeds {', '.join(f'{i}/{p}' for i, p in symbol0_sinks)}")

    # clock branches and core reset leaves that a patch flop can join
    def branches(gate):
        gate_net = start.pins[gate]["GCLK"]
        return [net for net in start.sinks if tree_root(start, net)[0] == gate_net
                and any(is_sequential(start.masters[i]) for i, p in start.sinks[net] if i != "port")]

    reset_net = start.pins[find_register(start, RESET_REFERENCE)]["RESET_B"]
    reset_root = tree_root(start, reset_net)[0]
    reset_leaves = [net for net in start.sinks if net != reset_root and tree_root(start, net)[0] == reset_root
                    and any(p == "RESET_B" for i, p in start.sinks[net])]
    say(f"core reset: {len(reset_leaves)} leaves under {reset_root}")
    flop_nets = {name: [net for net in branches(CLOCKS[name]) if len(start.sinks[net]) < MAX_FANOUT]
                 for name in REGISTERS}
    reset_leaves = [net for net in reset_leaves if len(start.sinks[net]) < MAX_FANOUT]

    def driver_place(net):
        return start.location[start.driver[net][0]]

    def nearest(nets, place):
        return min(nets, key=lambda net: distance(driver_place(net), place))

    # place the gates on spares
    kinds = {name: kind for name, kind, inputs in patch}
    readers = defaultdict(list)
    for name, kind, inputs in patch:
        for pin, source in inputs.items():
            readers[source].append(name)
    fixed_readers = {name: [start.location[inst] for inst, pin in
                            (symbol0_sinks if old == "symbol0" else [(clipped, "D")])]
                     for name, old in REPLACE.items()}

    # The symbol's gates lie on its path to the queue, which has the least
    # slack, so their places are judged by a delay estimate of that path.
    # The configuration has a whole cycle to spare and is judged by length.
    critical = set()
    for name, kind, inputs in patch:
        if any(source.startswith("symbol") or source in critical for source in inputs.values()):
            critical.add(name)
    early = {"push": -2.0, "range": -4.0}

    def slope(master):
        """ns per um of wire (at 0.1 fF per um) for a driver of the master's kind and size."""
        kind = master.replace("sg13g2_", "")
        size = int(kind.rsplit("_", 1)[1]) if kind.rsplit("_", 1)[-1].isdigit() else 1
        per_ff = (0.010 if kind.startswith("nor") else 0.008) / size
        return per_ff * 0.1

    def gate_delay(kind):
        return {"nor2": 0.25, "nand2": 0.2, "mux2": 0.35, "inv": 0.1}.get(kind, 0.3)

    def path_delay(assignment):
        place = {name: start.location[inst] for name, inst in assignment.items()}
        loads = defaultdict(float)
        for name, kind, inputs in patch:
            for source in inputs.values():
                if source in place:
                    loads[source] += distance(place[name], place[source])
        for name, there in fixed_readers.items():
            loads[name] += sum(distance(place[name], point) for point in there)
        arrival = {}
        worst = 0.0
        for name, kind, inputs in patch:
            if name not in critical:
                continue
            latest = 0.0
            for source in inputs.values():
                if source in ("high", "low"):
                    continue
                if source in arrival:
                    latest = max(latest, arrival[source])
                elif source in critical:
                    continue
                elif source in anchors:
                    net = anchors[source][0]
                    master = start.masters[start.driver[net][0]]
                    latest = max(latest, early.get(source, 0.0) + slope(master) * distance(place[name], driver_place(net)))
                else:
                    latest = max(latest, early.get(source, -4.0))
            arrival[name] = latest + gate_delay(kind) + slope(f"sg13g2_{kind}_1") * loads[name]
            worst = max(worst, arrival[name])
        return worst

    def wire_cost(length, driver_kind):
        weak = 2.0 if driver_kind == "nor2" else 1.0
        return weak * (length + max(0.0, length - 350.0) ** 2 / 50.0)

    def cost(assignment):
        total = 20000.0 * path_delay(assignment)
        for name, kind, inputs in patch:
            here = start.location[assignment[name]]
            for pin, source in inputs.items():
                if source in ("high", "low"):
                    continue
                if source in assignment:
                    there = start.location[assignment[source]]
                    driver_kind = kinds[source]
                else:
                    there = driver_place(anchors[source][0])
                    driver_kind = start.masters[start.driver[anchors[source][0]][0]].replace("sg13g2_", "").split("_")[0]
                length = distance(here, there)
                total += 0.1 * length if source in critical or source.startswith("symbol") \
                    else wire_cost(length, driver_kind)
            if kind == "flop":
                clock = distance(here, driver_place(nearest(flop_nets[name], here)))
                total += 10.0 * clock + max(0.0, clock - 100.0) ** 2
                total += distance(here, driver_place(nearest(reset_leaves, here)))
        return total

    def cluster(inst):
        for name, cells in clusters.items():
            if inst in cells.values():
                return name
        raise SystemExit(f"eco: {inst} is no spare")

    # first each gate on the free spare nearest the middle of its inputs
    # the symbol's gates only on spares near its drivers
    symbol_places = [driver_place(anchors[f"symbol{bit}"][0]) for bit in range(8)]
    symbol_middle = (sum(p[0] for p in symbol_places) / 8, sum(p[1] for p in symbol_places) / 8)
    pools = {kind: sorted(cells) for kind, cells in free_spares.items()}
    near = {kind: [inst for inst in cells if distance(start.location[inst], symbol_middle) <= SYMBOL_RADIUS]
            for kind, cells in pools.items()}
    choices = {name: near[kind] if name in critical else pools[kind] for name, kind, inputs in patch}
    for name, options in choices.items():
        if not options:
            raise SystemExit(f"eco: no spare {kinds[name]} within {SYMBOL_RADIUS:.0f} um of the symbol for {name}")
    assigned = {}
    for name, kind, inputs in patch:
        points = []
        for source in inputs.values():
            if source in assigned:
                points.append(start.location[assigned[source]])
            elif source in anchors:
                points.append(driver_place(anchors[source][0]))
        points += fixed_readers.get(name, [])
        if kind == "flop":
            points.append(start.location[CLOCKS[name]])
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        options = [inst for inst in choices[name] if inst not in assigned.values()]
        if not options:
            raise SystemExit(f"eco: no spare {kind} left for {name}")
        assigned[name] = min(options, key=lambda inst: distance(start.location[inst], middle))

    # annealed from there with three fixed seeds, so that runs repeat, and
    # the best polished by moves and swaps of single gates
    def neighbour(current, random):
        name, kind, inputs = patch[random.randrange(len(patch))]
        trial = dict(current)
        if random.random() < 0.8:
            inst = random.choice(choices[name])
            other = next((n for n, i in current.items() if i == inst), None)
            if other is not None:
                trial[other] = current[name]
            trial[name] = inst
            return trial
        source = cluster(current[name])
        target = random.choice(list(clusters))
        for moved, inst in current.items():
            if cluster(inst) != source or kinds[moved] not in clusters[target]:
                continue
            spare = clusters[target][kinds[moved]]
            other = next((n for n, i in trial.items() if i == spare), None)
            if other is not None:
                trial[other] = trial[moved]
            trial[moved] = spare
        if any(inst not in choices[name] for name, inst in trial.items()):
            return current
        return trial

    def anneal(seed, start_assignment, trials=20000):
        random = Random(seed)
        current = dict(start_assignment)
        current_cost = cost(current)
        best_assignment, best_cost = dict(current), current_cost
        for step in range(trials):
            temperature = 300.0 * (1.0 - step / trials) + 0.5
            trial = neighbour(current, random)
            value = cost(trial)
            if value < current_cost or random.random() < math.exp((current_cost - value) / temperature):
                current, current_cost = trial, value
                if value < best_cost:
                    best_assignment, best_cost = dict(trial), value
        return best_cost, best_assignment

    best, assigned = min((anneal(seed, assigned) for seed in (2, 3, 4)), key=lambda result: result[0])
    improved = True
    while improved:
        improved = False
        for name, kind, inputs in patch:
            for inst in choices[name]:
                trial = dict(assigned)
                other = next((n for n, i in assigned.items() if i == inst), None)
                if other is not None:
                    trial[other] = assigned[name]
                trial[name] = inst
                value = cost(trial)
                if value < best - 1e-6:
                    assigned, best = trial, value
                    improved = True
    for name, kind, inputs in patch:
        free_spares[kind].remove(assigned[name])
    say(f"placement cost {best:.0f}, estimated delay of the symbol's gates {path_delay(assigned):.2f} ns")
    # the patched netlist
    patched = Patched(start)
    outputs = {}
    for name, kind, inputs in patch:
        inst = assigned[name]
        output_pin = OUTPUT_PINS[kind]
        if kind == "flop":
            outputs[name] = start.pins[inst]["Q"]
        else:
            net = f"eco_{name}"
            patched.add_net(net)
            patched.connect(inst, output_pin, net, output=True)
            outputs[name] = net

    def signal(name, inst):
        if name in outputs:
            return outputs[name]
        if name in ("high", "low"):
            return f"{cluster(inst)}_{name}"
        return anchors[name][0]

    for name, kind, inputs in patch:
        inst = assigned[name]
        for pin, source in inputs.items():
            patched.connect(inst, pin, signal(source, inst))

    # patch flops: the nearest branch of their gate's clock and core reset leaf
    for name, register in REGISTERS.items():
        inst = assigned[name]
        place = start.location[inst]
        leaves = [net for net in flop_nets[name] if len(patched.sinks[net]) < MAX_FANOUT]
        if not leaves:
            raise SystemExit(f"eco: no branch of {CLOCKS[name]} has room for {inst}")

        def leaf_distance(net):
            return distance(start.location[start.driver[net][0]], place)

        clock = min(leaves, key=leaf_distance)
        patched.connect(inst, "CLK", clock)
        say(f"{inst} becomes {register}: clock {clock} ({leaf_distance(clock):.0f} um from its driver)")
        reset = min([net for net in reset_leaves if len(patched.sinks[net]) < MAX_FANOUT], key=leaf_distance)
        patched.connect(inst, "RESET_B", reset)
        say(f"{inst}: reset {reset} ({leaf_distance(reset):.0f} um from its driver)")

    # the replaced nets' readers move to the patch
    for name, old in REPLACE.items():
        old_net = anchors[old][0]
        if old == "symbol0":
            readers = symbol0_sinks
        else:
            readers = [(clipped, "D")]
        for inst, pin in readers:
            patched.connect(inst, pin, outputs[name])

    # compare with the new synthesis: every register input and output port,
    # on random patterns and on patterns whose scaled symbol lies at -129,
    # -128 or -127, which random register values almost never give
    aliases = {assigned[name]: register for name, register in REGISTERS.items()}
    for name, register in REGISTERS.items():
        if not any(register_key(inst) == register for inst in new.masters):
            raise SystemExit(f"eco: the new synthesis has no register {register}")
    new_registers = {register_key(inst): inst for inst in new.masters if is_sequential(new.masters[inst])}
    start_registers = {register_key(aliases.get(inst, inst)): inst
                       for inst in patched.masters if is_sequential(patched.masters[inst])}
    failures = []

    def compare(overrides, label):
        patched_values = simulate(patched, functions, WIDTH, aliases=aliases, overrides=overrides)
        new_values = simulate(new, functions, WIDTH, overrides=overrides)
        compared = 0
        differ = []
        for key, new_inst in sorted(new_registers.items()):
            start_inst = start_registers.get(key)
            if start_inst is None:
                differ.append(f"register {key} is missing in the patched layout")
                continue
            for pin, net in new.pins[new_inst].items():
                if new.driver.get(net) == (new_inst, pin) or pin in ("CLK", "RESET_B", "SET_B", "SCD", "SCE"):
                    continue
                start_net = patched.pins[start_inst].get(pin)
                if start_net is None:
                    differ.append(f"{key}/{pin} is not connected in the patched layout")
                    continue
                compared += 1
                if patched_values[start_net] != new_values[net]:
                    differ.append(f"{key}/{pin} differs")
        for port, (direction, net) in new.ports.items():
            if direction != "OUTPUT" or SCAN_PORTS.match(port):
                continue
            compared += 1
            if patched_values[patched.ports[port][1]] != new_values[net]:
                differ.append(f"output {port} differs")
        say(f"compared {compared} register inputs and outputs with the new synthesis on {WIDTH} {label}: "
            f"{len(differ)} differ")
        for line in differ[:40]:
            say(f"  {line}")
        failures.extend(differ)
        return patched_values

    patched_values = compare({}, "random patterns")
    for name, kind, inputs in patch:
        if kind == "flop":
            continue
        value = patched_values[outputs[name]]
        same = by_value.get(value, []) + by_value.get(value ^ mask, [])
        if same:
            say(f"existing nets carry {name} or its complement on random patterns: {', '.join(same[:4])}")

    pattern = Random(3)
    columns = {bit: 0 for bit in range(39)}
    scales = {bit: 0 for bit in range(5)}
    for index in range(WIDTH):
        scale = pattern.randrange(0, 24)
        offset = pattern.randrange(1 << scale) if scale else 0
        value = ((pattern.choice((-129, -128, -127)) << scale) + offset) & ((1 << 39) - 1)
        for bit in range(39):
            columns[bit] |= ((value >> bit) & 1) << index
        for bit in range(5):
            scales[bit] |= ((scale >> bit) & 1) << index
    directed = {f"reg:{COMBINE}.rounded[{bit}]:Q": column for bit, column in columns.items()}
    directed.update({f"reg:{SCALE}[{bit}]:Q": column for bit, column in scales.items()})
    for key in directed:
        if register_key(key[4:-2]) not in start_registers:
            raise SystemExit(f"eco: no register {key[4:-2]} for the directed patterns")
    directed_values = compare(directed, "patterns at the lower bound")
    for name in ("symbol0_new", "clipped_new"):
        value = directed_values[outputs[name]]
        if value in (0, mask) or value == directed_values[anchors[REPLACE[name]][0]]:
            failures.append(f"the directed patterns do not move {name}")

    # the flops' clocks and resets against the new synthesis
    for name, register in REGISTERS.items():
        new_inst = new_registers[register]
        new_gate = new.driver[tree_root(new, new.pins[new_inst]["CLK"])[0]][0]
        start_gate = patched.driver[tree_root(patched, patched.pins[assigned[name]]["CLK"])[0]][0]
        if new_gate != start_gate:
            failures.append(f"{register} is clocked by {new_gate} in the new synthesis, {start_gate} here")
        if tree_root(patched, patched.pins[assigned[name]]["RESET_B"])[0] != reset_root:
            failures.append(f"{register} is reset from another net than {RESET_REFERENCE}")

    # wire estimate of every net the patch touches
    say("")
    say("net                                   driver                      loads  span (um)")
    long_nets = []
    for net in sorted(patched.touched):
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        points = [patched.location[driver[0]]] + [patched.location[i] for i, p in patched.sinks.get(net, []) if i != "port"]
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        master = patched.masters[driver[0]]
        loads = len(patched.sinks.get(net, []))
        say(f"{net[:37]:37s} {master[:27]:27s} {loads:5d} {span:9.0f}")
        kind = master.replace("sg13g2_", "").rsplit("_", 1)[0]
        if span > WEAK_DRIVERS.get(kind, LONG_WIRE) and not net.endswith(("_low", "_high")):
            long_nets.append(f"{net} ({master}, {span:.0f} um)")
        if loads > MAX_FANOUT:
            failures.append(f"{net} drives {loads} loads")
    for net in long_nets:
        say(f"long for its driver: {net}")

    say("")
    say("gate                 spare                        cluster")
    for name, kind, inputs in patch:
        say(f"{name:20s} {assigned[name]:28s} {cluster(assigned[name])}")
    used = sorted({cluster(inst) for inst in assigned.values()})
    say(f"{len(assigned)} spare cells in {len(used)} clusters used, "
        + ", ".join(f"{len(v)} {k}" for k, v in sorted(free_spares.items())) + " left")

    open(args.report, "w").write("\n".join(lines) + "\n")
    if failures:
        for line in failures:
            print(f"eco: {line}", file=sys.stderr)
        raise SystemExit(f"eco: the patched layout differs from the new synthesis ({len(failures)} faults)")
    with open(args.changes, "w") as file:
        for line in patched.changes:
            file.write(line + "\n")
    print(f"eco: {len(patched.changes)} changes written to {args.changes}")


if __name__ == "__main__":
    main()
