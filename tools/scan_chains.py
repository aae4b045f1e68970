#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+")
LOCKUP = re.compile(r"sg13g2_dll\w+")
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, text):
        self.alias = {}
        self.cells = {}
        self.loads = defaultdict(list)
        body = text.split(");", 1)[1]

        for left, right in ASSIGN.findall(body):
            self.join(net_name(left), net_name(right))

        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: self.find(net_name(net)) for pin, net in PIN.findall(pins) if net}
            self.cells[net_name(name)] = (master, connections)
            for pin, net in connections.items():
                if pin not in OUTPUTS:
                    self.loads[net].append((net_name(name), pin))

        self.outputs = defaultdict(list)
        for match in re.finditer(r"\bscan_out\[(\d+)\]", text):
            self.outputs[self.find(match.group(0))].append(int(match.group(1)))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    # scan inputs and output ports that a net reaches through repeaters
    def next_stage(self, net):
        found = []
        inverted = {}
        todo = [(net, False)]
        while todo:
            net, inversion = todo.pop()
            for port in set(self.outputs.get(net, [])):
                found.append(("port", port, inversion))
            for name, pin in self.loads[net]:
                master, connections = self.cells[name]
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", name, inversion))
                elif LOCKUP.fullmatch(master) and pin == "D":
                    found.append(("latch", name, inversion))
                elif REPEATER.fullmatch(master) and name not in inverted:
                    output = connections.get("X", connections.get("Y"))
                    inverted[name] = inversion ^ master.startswith("sg13g2_inv")
                    if output:
                        todo.append((output, inverted[name]))
        return found


def trace(netlist, index):
    net = netlist.find(f"scan_in[{index}]")
    flops = []
    latches = 0
    inversion = False
    seen = set()
    while True:
        stages = netlist.next_stage(net)
        if len(stages) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            what = "reaches nothing" if not stages else f"forks into {len(stages)} branches"
            raise ValueError(f"chain {index} {what} after {where} ({len(flops)} flops)")
        kind, name, flipped = stages[0]
        inversion ^= flipped
        if kind == "port":
            return flops, latches, name, inversion
        if name in seen:
            raise ValueError(f"chain {index} loops back to {name}")
        seen.add(name)
        if kind == "flop":
            flops.append(name)
        else:
            latches += 1
        net = netlist.cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {index} stops at {name}, whose Q is open")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write +chainK=LENGTH lines here")
    arguments = parser.parse_args()

    netlist = Netlist(open(arguments.netlist).read())
    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.fullmatch(master))

    lengths = {}
    stitched = set()
    failed = False
    for index in range(arguments.chains):
        try:
            flops, latches, port, inversion = trace(netlist, index)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        lengths[index] = len(flops)
        stitched.update(flops)
        notes = []
        if latches:
            notes.append(f"{latches} lockup latch" + ("es" if latches > 1 else ""))
        if port != index:
            notes.append(f"ends at scan_out[{port}]")
        if inversion:
            notes.append("inverting")
        print(f"chain {index}: {len(flops)} flops" + (f" ({', '.join(notes)})" if notes else ""))

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            file.writelines(f"+chain{index}={length}\n" for index, length in lengths.items())

    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = longest - shortest
        print(f"lengths {shortest} to {longest}, {len(stitched)} of {scan_flops} scan flops on a chain")
        if spread > 1:
            print(f"FAIL chain lengths differ by {spread} flops, more than one")
            failed = True
    if not failed and len(stitched) != scan_flops:
        print(f"FAIL {scan_flops - len(stitched)} scan flops are on no chain")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
