#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from netlist import (REPEATERS, TIES, is_sequential, read_directions, read_functions, read_listing,
                     read_verilog, simulate)

MAX_FANOUT = 8
SPLIT_DISTANCE = 150.0
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")
TIE_MASTERS = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
DELAY_CELLS = re.compile(r"^sg13g2_dlygate")


def tcl_list(settings, name):
    match = re.search(r"^set " + name + r" \{([^}]*)\}", settings, re.M)
    if not match:
        raise ValueError(f"settings: no list {name}")
    return match.group(1).split()


def tcl_value(settings, name):
    match = re.search(r"^set " + name + r" (\S+)", settings, re.M)
    if not match:
        raise ValueError(f"settings: no value {name}")
    return match.group(1)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Patch:
    def __init__(self, start, new, directions, width):
        self.start = start
        self.new = new
        self.directions = directions
        self.mask = (1 << width) - 1
        self.cells = {}
        self.nets = []
        self.connect = []
        self.disconnect = []
        self.port_connect = []
        self.removed = []
        self.added_sinks = Counter()
        self.names = set(start.masters) | set(start.driver) | set(start.sinks)
        self.serial = 0
        self.dying = set()

    def fresh(self, stem):
        while True:
            self.serial += 1
            name = f"{stem}_{self.serial}"
            if name not in self.names:
                self.names.add(name)
                return name

    def add_net(self, name=None):
        if name is None or name in self.names:
            name = self.fresh("eco_net")
        self.names.add(name)
        self.nets.append(name)
        return name

    def add_cell(self, master, name=None):
        if name is None or name in self.names:
            name = self.fresh("eco_cell")
        self.names.add(name)
        self.cells[name] = {"master": master, "pins": {}, "at": None}
        return name

    def fanout(self, net):
        live = [sink for sink in self.start.sinks.get(net, []) if sink[0] not in self.dying]
        return len(live) + self.added_sinks[net]


def sweep(start, directions, disconnect, used):
    """Start cells that drive no load once the given pins are disconnected."""
    sinks_after = {net: list(pins) for net, pins in start.sinks.items()}
    for inst, pin in disconnect:
        net = start.pins[inst][pin]
        if (inst, pin) in sinks_after.get(net, []):
            sinks_after[net].remove((inst, pin))
    disconnected_outputs = {(i, p) for i, p in disconnect if directions.get(start.masters.get(i, ""), {}).get(p) == "OUTPUT"}
    dead = []
    queue = [inst for inst, _ in disconnected_outputs]
    for inst, pin in disconnect:
        net = start.pins[inst][pin]
        if net in start.driver and start.driver[net][0] != "port":
            queue.append(start.driver[net][0])
    removed = set()
    while queue:
        inst = queue.pop()
        if inst in removed or inst == "port" or is_sequential(start.masters[inst]):
            continue
        outputs = [(p, n) for p, n in start.pins[inst].items() if start.driver.get(n) == (inst, p)]
        live = False
        for pin, net in outputs:
            if (inst, pin) in disconnected_outputs:
                continue
            if sinks_after.get(net) or net in used:
                live = True
        if live or not outputs:
            continue
        removed.add(inst)
        dead.append(inst)
        for pin, net in start.pins[inst].items():
            if start.driver.get(net) == (inst, pin):
                continue
            if (inst, pin) in sinks_after.get(net, []):
                sinks_after[net].remove((inst, pin))
            if not sinks_after.get(net) and net not in used and net in start.driver:
                queue.append(start.driver[net][0])
    return dead


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist from a new synthesis")
    parser.add_argument("--start", required=True, help="listing of the routed start layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = open(args.settings).read()
    scan_swap = dict(zip(*[iter(tcl_list(settings, "scan_swap"))] * 2))
    scan_chains = int(tcl_value(settings, "scan_chains"))
    clock_gate = tcl_value(settings, "clock_gate")
    buffer_master = tcl_value(settings, "scan_tree_leaf")
    clock_buffer = "sg13g2_buf_8"

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    start = read_listing(args.start, directions)
    new = read_verilog(args.netlist, directions)
    width = args.patterns
    start_values = simulate(start, functions, width)
    new_values = simulate(new, functions, width)
    patch = Patch(start, new, directions, width)
    log = []

    def say(line):
        log.append(line)
        print(line)

    # start nets by value, for reuse. A value that is rare in random patterns
    # (a wide and, say) may match by chance, so such nets are never reused
    # and their cells are copied instead; constants come only from tie cells.
    floor = max(64, width // 512)

    def reliable(value):
        ones = bin(value).count("1")
        return floor <= ones <= width - floor

    def constant(net):
        driver = new.driver.get(net)
        return driver is not None and driver[0] != "port" and new.masters[driver[0]] in TIES


    def location_of(net):
        inst, _ = start.driver[net]
        if inst == "port":
            return None
        return start.location[inst]

    # changed registers: an input whose value differs from the start's, or a register the start lacks
    new_registers = []
    changed_pins = []
    for inst, master in sorted(new.masters.items()):
        if not is_sequential(master):
            continue
        if inst not in start.masters:
            new_registers.append(inst)
            continue
        for pin, net in new.pins[inst].items():
            if new.driver.get(net) == (inst, pin):
                continue
            start_net = start.pins[inst].get(pin)
            if start_net is None or start_values.get(start_net) != new_values[net]:
                changed_pins.append((inst, pin))
    changed_ports = []
    for port, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT" or SCAN_PORTS.match(port):
            continue
        if start_values.get(start.ports[port][1]) != new_values.get(net):
            changed_ports.append(port)
    say(f"registers added: {len(new_registers)}")
    say(f"register inputs changed: {len(changed_pins)} ({', '.join(sorted(set(p for _, p in changed_pins)))})")
    say(f"outputs changed: {len(changed_ports)}")
    for inst in new_registers:
        say(f"  added {inst} ({new.masters[inst]})")

    # start cells that die once every changed input is disconnected are
    # neither reused nor counted as loads
    dying = set(sweep(start, directions, changed_pins, set()))
    patch.dying = dying
    say(f"start cells that the changed inputs leave without loads: {len(dying)}")
    by_value = defaultdict(list)
    for net, value in start_values.items():
        if not reliable(value) or net not in start.driver or start.driver[net][0] in dying:
            continue
        by_value[value].append(net)

    # cells of the new netlist to copy: the cone behind every changed input
    # back to nets that the start already has
    copies = {}
    wanted = [new.pins[inst][pin] for inst, pin in changed_pins]
    wanted += [new.ports[port][1] for port in changed_ports]
    for inst in new_registers:
        copies[inst] = None
        wanted += [net for pin, net in new.pins[inst].items() if new.driver.get(net) != (inst, pin)]
    seen = set()
    while wanted:
        net = wanted.pop()
        if net in seen:
            continue
        seen.add(net)
        value = new_values[net]
        if constant(net) or value in by_value:
            continue
        inst, pin = new.driver[net]
        if inst == "port":
            raise ValueError(f"input {pin} has no net in the start layout")
        if inst in copies:
            continue
        if is_sequential(new.masters[inst]):
            raise ValueError(f"register {inst} of the new netlist is missing from the start")
        copies[inst] = None
        wanted += [n for p, n in new.pins[inst].items() if new.driver.get(n) != (inst, p)]
    logic_copies = [inst for inst in copies if not is_sequential(new.masters[inst])]
    say(f"logic cells copied from the new netlist: {len(logic_copies)}")
    say("  " + ", ".join(f"{m} {c}" for m, c in sorted(Counter(new.masters[i] for i in logic_copies).items())))

    # first positions: loads in the start layout, then the copies' own neighbours
    anchors = defaultdict(list)
    for inst, pin in changed_pins:
        anchors[new.driver[new.pins[inst][pin]][0]].append(start.location[inst])
    for port in changed_ports:
        driver = new.driver[new.ports[port][1]][0]
        anchors[driver].append(location_of(start.ports[port][1]) or (0.0, 0.0))
    where = {}
    for inst in copies:
        points = list(anchors.get(inst, []))
        for pin, net in new.pins[inst].items():
            if new.driver.get(net) == (inst, pin):
                continue
            value = new_values[net]
            for candidate in by_value.get(value, [])[:64]:
                found = location_of(candidate)
                if found:
                    points.append(found)
        where[inst] = centre(points) if points else None
    for _ in range(20):
        for inst in copies:
            points = list(anchors.get(inst, []))
            for pin, net in new.pins[inst].items():
                if new.driver.get(net) == (inst, pin):
                    points += [where[i] for i, _ in new.sinks.get(net, []) if i in copies and where.get(i)]
                    continue
                value = new_values[net]
                if net in new.driver and new.driver[net][0] in copies and where.get(new.driver[net][0]):
                    points.append(where[new.driver[net][0]])
                elif value in by_value and where.get(inst):
                    points.append(min((location_of(c) for c in by_value[value] if location_of(c)),
                                      key=lambda p: distance(p, where[inst]), default=where[inst]))
            if points:
                where[inst] = centre(points)
    for inst in copies:
        if where[inst] is None:
            raise ValueError(f"no position for {inst}")

    # new registers become scan flops; a clock gate with more loads than the
    # fanout limit drives them through clock buffers, a group each
    names = {}
    for inst in copies:
        master = new.masters[inst]
        if is_sequential(master):
            master = scan_swap.get(master, master)
            names[inst] = patch.add_cell(master, inst)
        else:
            names[inst] = patch.add_cell(master)
        patch.cells[names[inst]]["at"] = where[inst]
    gate_groups = {}
    for inst in copies:
        if new.masters[inst] != clock_gate:
            continue
        loads = [i for i, _ in new.sinks.get(new.pins[inst]["GCLK"], [])]
        if len(loads) <= MAX_FANOUT:
            continue
        count = math.ceil(len(loads) / MAX_FANOUT)
        loads.sort(key=lambda i: where[i])
        groups = [loads[k * len(loads) // count:(k + 1) * len(loads) // count] for k in range(count)]
        gate_groups[inst] = [(patch.add_cell(clock_buffer), group) for group in groups]
        for buffer, group in gate_groups[inst]:
            patch.cells[buffer]["at"] = centre(where[i] for i in group)
        patch.cells[names[inst]]["at"] = centre(patch.cells[b]["at"] for b, _ in gate_groups[inst])
        say(f"clock gate {inst}: {len(loads)} registers behind {count} clock buffers")

    # nets of the start chosen for new loads: the nearest one of equal value
    # whose driver has room under the fanout limit, not behind a delay cell.
    # Where every such net is full, or the nearest with room is far, the
    # start load nearest the new one moves behind a new buffer, which then
    # drives both.
    split_nets = defaultdict(list)

    # clock tree depth of each net, in buffers and gates from the clock port;
    # most register clock pins sit at one depth, which new registers match
    depth = {}
    for port, (direction, net) in start.ports.items():
        if direction != "INPUT" or net is None or start_values[net] not in (
                start_values.get(start.pins[i].get("CLK")) for i in start.masters
                if start.masters[i] in scan_swap.values()):
            continue
        queue = [(net, 0)]
        while queue:
            net, level = queue.pop()
            if net in depth:
                continue
            depth[net] = level
            for inst, pin in start.sinks.get(net, []):
                if inst == "port":
                    continue
                if REPEATERS.match(start.masters[inst]):
                    queue.append((start.pins[inst]["X"], level + 1))
                elif start.masters[inst] == clock_gate and pin == "CLK":
                    queue.append((start.pins[inst]["GCLK"], level + 1))
    register_depths = sorted(depth[start.pins[i]["CLK"]] for i in start.masters
                             if start.masters[i] in scan_swap.values() and start.pins[i].get("CLK") in depth)
    leaf_depth = register_depths[len(register_depths) // 2]
    say(f"register clock pins at tree depth {leaf_depth} (median of {len(register_depths)})")

    def clock_net(net, level):
        inst, _ = start.driver[net]
        if inst == "port" or not (REPEATERS.match(start.masters[inst]) or start.masters[inst] == clock_gate):
            return False
        return depth.get(net) == level

    def new_leaf(value, at):
        # a new leaf buffer under the nearest tree net with room, so that its
        # registers see about the arrival of the tree's own leaves
        parents = [(distance(location_of(net), at), net) for net in by_value.get(value, [])
                   if clock_net(net, leaf_depth - 1) and patch.fanout(net) < MAX_FANOUT]
        if not parents:
            return None
        net = min(parents)[1]
        buffer = patch.add_cell(clock_buffer)
        output = patch.add_net()
        patch.cells[buffer]["at"] = at
        patch.cells[buffer]["pins"].update({"A": net, "X": output})
        patch.added_sinks[net] += 1
        patch.added_sinks[output] += 1
        split_nets[value].append((output, at))
        say(f"new clock leaf {output} under {net}")
        return output

    # nets of the start chosen for new loads: the nearest one of equal value
    # whose driver has room under the fanout limit, not behind a delay cell.
    # Register clocks go on the clock tree's leaves, at the depth of most
    # register clock pins, and a new clock gate two levels above them, so that
    # its registers arrive with the others.
    def choose(value, at, kind="data"):
        candidates = []
        full = []
        for net in by_value.get(value, []):
            inst, _ = start.driver[net]
            if inst != "port" and DELAY_CELLS.match(start.masters[inst]):
                continue
            # a new gate drives its registers through one buffer
            if kind != "data" and not clock_net(net, leaf_depth if kind == "leaf" else leaf_depth - 2):
                continue
            place = location_of(net)
            if place is None:
                continue
            score = distance(place, at)
            if patch.fanout(net) >= MAX_FANOUT:
                full.append((score, net))
            else:
                candidates.append((score, net))
        for net, place in split_nets.get(value, []):
            if patch.fanout(net) < MAX_FANOUT:
                candidates.append((distance(place, at), net))
        if kind != "data":
            if candidates and (kind == "gate" or min(candidates)[0] <= SPLIT_DISTANCE):
                net = min(candidates)[1]
                patch.added_sinks[net] += 1
                return net
            if kind == "leaf":
                leaf = new_leaf(value, at)
                if leaf is not None:
                    return leaf
            if candidates:
                net = min(candidates)[1]
                patch.added_sinks[net] += 1
                return net
            return None

        # a far data net with room would lengthen its wire and slow its own
        # loads, so a nearer full one is split: the start load nearest the new
        # one moves behind a new buffer, which then drives both
        if candidates and (not full or min(candidates)[0] <= SPLIT_DISTANCE
                           or min(candidates)[0] <= min(full)[0]):
            net = min(candidates)[1]
            patch.added_sinks[net] += 1
            return net
        if not full:
            return None
        moved_sinks = {(i, p) for i, p, _ in patch.connect}
        for _, net in sorted(full):
            loads = [(p != "SCD", distance(start.location[i], at), i, p) for i, p in start.sinks[net]
                     if i != "port" and i not in patch.dying and not REPEATERS.match(start.masters[i])
                     and (i, p) not in moved_sinks and (i, p) not in patch.disconnect]
            if loads:
                break
        else:
            return None
        _, _, inst, pin = min(loads)
        buffer = patch.add_cell(buffer_master)
        output = patch.add_net()
        place = centre([at, start.location[inst]])
        patch.cells[buffer]["at"] = place
        patch.cells[buffer]["pins"].update({"A": net, "X": output})
        patch.disconnect.append((inst, pin))
        patch.connect.append((inst, pin, output))
        patch.added_sinks[output] += 2
        split_nets[value].append((output, place))
        say(f"net {net} is at the fanout limit: {inst}/{pin} moves behind a new buffer")
        return output

    ties = {}

    def tie(value, at):
        key = (value, round(at[0] / 50), round(at[1] / 50))
        if key in ties and patch.fanout(ties[key]) < MAX_FANOUT:
            patch.added_sinks[ties[key]] += 1
            return ties[key]
        master = TIE_MASTERS["0" if value == 0 else "1"]
        cell = patch.add_cell(master)
        patch.cells[cell]["at"] = at
        net = patch.add_net()
        patch.cells[cell]["pins"][TIE_PINS[master]] = net
        ties[key] = net
        patch.added_sinks[net] += 1
        return net

    new_net_names = {}

    def output_net(inst, pin):
        key = (inst, pin)
        if key not in new_net_names:
            net = new.pins[inst][pin]
            named = None if net.startswith("_") else net
            new_net_names[key] = patch.add_net(named)
            patch.cells[names[inst]]["pins"][pin] = new_net_names[key]
        return new_net_names[key]

    def resolve(net, at, kind="data"):

        value = new_values[net]
        if value in (0, patch.mask):
            return tie(value, at)
        if value in by_value:
            chosen = choose(value, at, kind)
            if chosen is not None:
                return chosen
        inst, pin = new.driver[net]
        if inst not in names:
            raise ValueError(f"no net of the start for {net} near {at}")
        return output_net(inst, pin)

    # changed register inputs: a start buffer tree that serves only the
    # changed inputs of one new net is taken over whole, other inputs move
    def tree_root(net):
        while True:
            inst, pin = start.driver[net]
            if inst == "port" or not (REPEATERS.match(start.masters[inst]) or DELAY_CELLS.match(start.masters[inst])):
                return net
            net = start.pins[inst]["A"]

    def tree_loads(net):
        loads = []
        for inst, pin in start.sinks.get(net, []):
            if inst != "port" and (REPEATERS.match(start.masters[inst]) or DELAY_CELLS.match(start.masters[inst])):
                loads += tree_loads(start.pins[inst]["X"])
            else:
                loads.append((inst, pin))
        return loads

    groups = defaultdict(list)
    for inst, pin in changed_pins:
        groups[new.pins[inst][pin]].append((inst, pin))
    taken_over = 0
    moved = []
    for net, pins in sorted(groups.items()):
        value = new_values[net]
        roots = {tree_root(start.pins[inst][pin]) for inst, pin in pins}
        if value not in by_value and not constant(net) and len(roots) == 1:
            root = roots.pop()
            if sorted(tree_loads(root)) == sorted(pins) and start.driver[root][0] != "port":
                driver_inst, driver_pin = new.driver[net]
                old_inst, old_pin = start.driver[root]
                patch.disconnect.append((old_inst, old_pin))
                patch.cells[names[driver_inst]]["pins"][driver_pin] = root
                new_net_names[(driver_inst, driver_pin)] = root
                taken_over += 1
                continue
        moved.append((net, pins))
    # inputs of every new cell
    for inst in copies:
        cell = names[inst]
        at = patch.cells[cell]["at"]
        for pin, net in new.pins[inst].items():
            if new.driver.get(net) == (inst, pin):
                continue
            if pin == "CLK" and new.driver.get(net, ("", ""))[0] in gate_groups:
                continue
            kind = "data"
            if pin == "CLK":
                kind = "gate" if new.masters[inst] == clock_gate else "leaf"
            patch.cells[cell]["pins"][pin] = resolve(net, at, kind)
        for pin, net in new.pins[inst].items():
            if new.driver.get(net) == (inst, pin):
                output_net(inst, pin)

    # clock buffers behind a new clock gate
    for inst, groups in gate_groups.items():
        gated = patch.cells[names[inst]]["pins"]["GCLK"]
        for buffer, group in groups:
            output = patch.add_net()
            patch.cells[buffer]["pins"].update({"A": gated, "X": output})
            for register in group:
                patch.cells[names[register]]["pins"]["CLK"] = output

    for net, pins in moved:
        for inst, pin in pins:
            target = resolve(net, start.location[inst])
            patch.disconnect.append((inst, pin))
            patch.connect.append((inst, pin, target))
    say(f"buffer trees taken over: {taken_over}")
    for port in changed_ports:
        patch.port_connect.append((port, resolve(new.ports[port][1], (0.0, 0.0))))

    # new nets above the fanout limit get buffers, grouped by place
    loads = defaultdict(list)
    for cell, data in patch.cells.items():
        for pin, net in data["pins"].items():
            if directions[data["master"]].get(pin) != "OUTPUT":
                loads[net].append((cell, pin, data["at"]))
    for inst, pin, net in patch.connect:
        loads[net].append((inst, pin, start.location[inst]))
    for net in list(patch.nets):
        sinks = loads.get(net, [])
        if len(sinks) <= MAX_FANOUT:
            continue
        count = math.ceil(len(sinks) / MAX_FANOUT)
        sinks.sort(key=lambda s: s[2])
        for index in range(count):
            group = sinks[index * len(sinks) // count:(index + 1) * len(sinks) // count]
            buffer = patch.add_cell(buffer_master)
            output = patch.add_net()
            patch.cells[buffer]["at"] = centre(s[2] for s in group)
            patch.cells[buffer]["pins"].update({"A": net, "X": output})
            for cell, pin, _ in group:
                if cell in patch.cells:
                    patch.cells[cell]["pins"][pin] = output
                else:
                    patch.connect.remove((cell, pin, net))
                    patch.connect.append((cell, pin, output))
        say(f"net {net}: {len(sinks)} loads behind {count} buffers")

    # scan: each new flop joins a chain next to its nearest flop of the same
    # clock, and the chains stay within one flop of each other
    def clock_root(net):
        for _ in range(64):
            inst, pin = start.driver[net]
            if inst == "port":
                return pin
            master = start.masters[inst]
            if master == clock_gate:
                net = start.pins[inst]["CLK"]
            elif REPEATERS.match(master) or master.startswith("sg13g2_inv"):
                net = start.pins[inst]["A"]
            else:
                return "unknown"
        return "unknown"

    # repair may have put buffers or inverter pairs on a scan connection
    def scan_loads(net, inverted=False):
        found = []
        for inst, pin in start.sinks.get(net, []):
            if inst == "port":
                if SCAN_PORTS.match(pin) and not inverted:
                    found.append((inst, pin))
            elif pin == "SCD" or (start.masters[inst].startswith("sg13g2_dll") and pin == "D"):
                if not inverted:
                    found.append((inst, pin))
            elif REPEATERS.match(start.masters[inst]) or DELAY_CELLS.match(start.masters[inst]):
                found += scan_loads(start.pins[inst]["X"], inverted)
            elif re.match(r"^sg13g2_inv_\d+$", start.masters[inst]):
                found += scan_loads(start.pins[inst]["Y"], not inverted)
        return found

    chains = []
    successor = {}
    for k in range(scan_chains):
        chain = []
        net = start.ports[f"scan_in[{k}]"][1]
        while True:
            steps = scan_loads(net)
            if len(steps) != 1:
                raise ValueError(f"chain {k}: {len(steps)} scan loads on {net}")
            inst, pin = steps[0]
            if chain:
                successor[chain[-1]] = (inst, pin)
            if inst == "port":
                break
            chain.append(inst)
            net = start.pins[inst]["Q"]
        chains.append(chain)
    flops = [[i for i in chain if start.masters[i] in scan_swap.values()] for chain in chains]
    say("chains before: " + " ".join(str(len(f)) for f in flops))

    new_flops = [inst for inst in new_registers if new.masters[inst] in scan_swap]
    total = sum(len(f) for f in flops) + len(new_flops)
    order = sorted(range(scan_chains), key=lambda k: len(flops[k]))
    target = {}
    for rank, k in enumerate(order):
        target[k] = total // scan_chains + (1 if rank >= scan_chains - total % scan_chains else 0)
    quota = {k: target[k] - len(flops[k]) for k in range(scan_chains)}
    if any(q < 0 for q in quota.values()):
        raise ValueError(f"chains cannot be balanced: quotas {quota}")
    domain = {}
    for k, chain in enumerate(flops):
        for inst in chain:
            domain[inst] = clock_root(start.pins[inst]["CLK"])
    inserted = defaultdict(list)
    added = Counter()
    for inst in sorted(new_flops, key=lambda i: where[i]):
        at = patch.cells[names[inst]]["at"]
        best = None
        for k in range(scan_chains):
            if quota[k] == 0:
                continue
            for flop in flops[k]:
                if domain[flop] != "clk_core" or successor[flop][0] == "port":
                    continue
                if patch.fanout(start.pins[flop]["Q"]) >= MAX_FANOUT:
                    continue
                if start.masters.get(successor[flop][0], "").startswith("sg13g2_dll"):
                    continue
                d = distance(start.location[flop], at)
                if best is None or d < best[0]:
                    best = (d, k, flop)
        _, k, flop = best
        quota[k] -= 1
        inserted[flop].append(inst)
        added[k] += 1
    for flop, members in inserted.items():
        previous_net = start.pins[flop]["Q"]
        for inst in members:
            cell = names[inst]
            patch.cells[cell]["pins"]["SCD"] = previous_net
            patch.added_sinks[previous_net] += 1
            previous_net = patch.cells[cell]["pins"]["Q"]
        next_inst, next_pin = successor[flop]
        patch.disconnect.append((next_inst, next_pin))
        patch.connect.append((next_inst, next_pin, previous_net))
    after = [len(flops[k]) + added[k] for k in range(scan_chains)]
    say("chains after: " + " ".join(str(n) for n in after))

    # scan enable from the nearest leaf of the scan enable tree
    scan_en_value = start_values[start.ports["scan_en"][1]]
    for inst in new_flops:
        cell = names[inst]
        net = choose(scan_en_value, patch.cells[cell]["at"])
        if net is None:
            raise ValueError(f"no scan enable net with room near {inst}")
        patch.cells[cell]["pins"]["SCE"] = net

    # start cells left without loads are removed, back to the first live net
    used = set(patch.added_sinks) | {n for _, _, n in patch.connect}
    dead = sweep(start, directions, patch.disconnect, used)
    patch.removed = dead
    say(f"start cells removed: {len(dead)}")
    say("  " + ", ".join(f"{m} {c}" for m, c in sorted(Counter(start.masters[i] for i in dead).items())))
    say(f"cells added: {len(patch.cells)}")
    say("  " + ", ".join(f"{m} {c}" for m, c in sorted(Counter(d['master'] for d in patch.cells.values()).items())))

    with open(args.changes, "w") as out:
        for net in patch.nets:
            out.write(f"net {net}\n")
        for cell, data in patch.cells.items():
            out.write(f"cell {cell} {data['master']} {data['at'][0]:.3f} {data['at'][1]:.3f}\n")
        for inst, pin in patch.disconnect:
            out.write(f"disconnect {inst} {pin}\n")
        for cell, data in patch.cells.items():
            for pin, net in sorted(data["pins"].items()):
                out.write(f"connect {cell} {pin} {net}\n")
        for inst, pin, net in patch.connect:
            if inst == "port":
                out.write(f"port {pin} {net}\n")
            else:
                out.write(f"connect {inst} {pin} {net}\n")
        for port, net in patch.port_connect:
            out.write(f"port {port} {net}\n")
        for inst in dead:
            out.write(f"remove {inst}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(log) + "\n")


if __name__ == "__main__":
    sys.exit(main())
