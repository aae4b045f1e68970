#!/usr/bin/env python3
"""List the spare cells of a routed DEF by cluster, with the clock gate of each flop, as reStructuredText."""

import argparse
import collections
import re
import sys

# areas of the first spare plan
OLD_AREAS = ("lane", "channel", "finger")
# output pins of the kit's cells, which drive their nets
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# names that synthesis, repair and the clock tree give their nets
GENERATED_NET = re.compile(r"^(_\d+_|net\d+|clknet_\S*)$")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        raise ValueError(f"{path}: UNITS, COMPONENTS or NETS not found")
    scale = int(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        name, master, x, y = match.groups()
        cells[name] = (master, int(x) / scale, int(y) / scale)
    loads = {}
    connections = {}
    for block in nets.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            loads[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
            connections[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", block, 1)[0])
    return cells, loads, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--flops", action="store_true",
                        help="list the domain, gate distance and reset of every flop, as a new-style cluster does")
    args = parser.parse_args()
    cells, loads, connections = read_def(args.def_file)

    clusters = collections.defaultdict(dict)
    for name, (master, x, y) in cells.items():
        cluster = re.match(r"spare_([a-z][a-z0-9]*)_(\d+)_(.+)$", name)
        if cluster:
            clusters[(int(cluster.group(2)), cluster.group(1))][cluster.group(3)] = (master, x, y)
    if not clusters:
        print(f"no spare cells found in {args.def_file}")
        return 1

    # the clock gate of each spare flop, up through the buffers of its branch
    net_of = {}
    driver = {}
    for net, pins in loads.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net
            if pin in ("X", "GCLK"):
                driver[net] = (cell, pin)

    def gate_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            cell, pin = driver.get(net, (None, None))
            if pin == "GCLK":
                return cell
            if pin != "X":
                return None
            net = net_of.get((cell, "A"))
        return None

    # every pin of each cell, the driver of each net and the port on it
    pins_of = collections.defaultdict(list)
    net_driver = {}
    port_on = {}
    for net, pins in connections.items():
        for cell, pin in pins:
            if cell == "PIN":
                port_on[net] = pin
                continue
            pins_of[cell].append((pin, net))
            if pin in OUTPUTS:
                net_driver[net] = (cell, pin)

    # clock port behind the gate, through the buffers, inverters and gates above it
    def domain_of(gate):
        net = net_of.get((gate, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_on:
                return port_on[net]
            cell, pin = net_driver.get(net, (None, None))
            if pin == "GCLK":
                net = net_of.get((cell, "CLK"))
            elif pin in ("X", "Y"):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    # A reset that comes from the registers' tree is named by the first net
    # with a name of the RTL or a port above the flop, because the leaves
    # that repair adds carry made-up names.
    def reset_of(flop):
        net = net_of.get((flop, "RESET_B"))
        cell, pin = net_driver.get(net, (None, None))
        if pin in ("L_HI", "L_LO"):
            return f"``{cell}``"
        queue = [net]
        seen = set()
        while queue and len(seen) < 256:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in port_on or not GENERATED_NET.match(net):
                return f"``{net.replace(chr(92), '')}``"
            cell, _ = net_driver.get(net, (None, None))
            if cell is not None:
                queue += [input_net for pin, input_net in pins_of[cell] if pin not in OUTPUTS]
        return None

    # a cluster of an area of its own, with two cells of a kind, or with its
    # flop's reset taken from the registers' tree
    def new_style(area, members):
        if area not in OLD_AREAS or "tie_high" not in members:
            return True
        return any(kind != master.replace("sg13g2_", "") for kind, (master, _, _) in members.items()
                   if kind not in ("flop", "tie_high", "tie_low"))

    # a gate is used where its output has a load, a flop where it no longer
    # holds its own output
    def used(cell, master):
        if master.endswith("sdfrbpq_1"):
            return net_of.get((cell, "D")) != net_of.get((cell, "Q"))
        if "tie" in master:
            return False
        output = "X" if "mux2" in master else "Y"
        return len(loads.get(net_of.get((cell, output)), [])) > 1

    lines = [
        ".. generated by scripts/spare_listing.py from the routed DEF; do not edit",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Area",
        "     - Flop at (um)",
        "     - Free",
        "     - Used",
        "     - Clock of the flop",
    ]
    flop_lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Clock gate",
        "     - Domain",
        "     - To the gate (um)",
        "     - Reset from",
    ]
    newer = 0
    counts = collections.defaultdict(lambda: [0, 0])
    areas = []
    for (index, area), members in sorted(clusters.items()):
        flop = members.get("flop")
        if flop is None:
            print(f"cluster {area} {index} has no flop")
            return 1
        if area not in areas:
            areas.append(area)
        name = f"spare_{area}_{index}"
        gate = gate_of(f"{name}_flop")
        if gate is None:
            print(f"{name}_flop is behind no clock gate")
            return 1
        domain = domain_of(gate)
        reset = reset_of(f"{name}_flop")
        if domain is None or reset is None:
            print(f"{name}_flop: " + ("clock domain not traced to a port" if domain is None else "reset source not found"))
            return 1
        gate_x, gate_y = cells[gate][1:]
        flop_lines += [f"   * - ``{name}``", f"     - ``{gate.replace(chr(92), '')}``", f"     - ``{domain}``",
                       f"     - {abs(flop[1] - gate_x) + abs(flop[2] - gate_y):.1f}", f"     - {reset}"]
        newer += new_style(area, members)
        free = []
        taken = []
        for kind, (master, _, _) in sorted(members.items()):
            short = master.replace("sg13g2_", "")
            if "tie" in short:
                continue
            if used(f"{name}_{kind}", master):
                taken.append(short)
                counts[(short, area)][1] += 1
            else:
                free.append(short)
                counts[(short, area)][0] += 1
        lines += [f"   * - ``{name}``", f"     - {area}", f"     - {flop[1]:.2f}, {flop[2]:.2f}",
                  f"     - {', '.join(free) or '-'}", f"     - {', '.join(taken) or '-'}",
                  f"     - ``{gate.replace(chr(92), '')}``"]

    summary = [
        "Spare cells by kind and area, free and used, from the routed DEF:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cell",
    ] + [f"     - {area} free / used" for area in areas] + ["     - Free in all"]
    for kind in sorted({kind for kind, _ in counts}):
        summary.append(f"   * - {kind}")
        for area in areas:
            free, taken = counts[(kind, area)]
            summary.append(f"     - {free} / {taken}")
        summary.append(f"     - {sum(counts[(kind, area)][0] for area in areas)}")
    tied = all("tie_high" in members for members in clusters.values())
    title = ("Clusters, each with a tie-low and a tie-high cell:" if tied else
             "Clusters, each with a tie-low cell, and a tie-high cell where the flop's reset is tied off:")
    lines = lines[:2] + summary + ["", title, ""] + lines[2:]
    if newer or args.flops:
        lines += ["", "Spare flops, each with the port its clock comes from, the distance from its clock gate",
                  "(x plus y) and the tie cell or register reset that holds its reset:", ""] + flop_lines

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"spares: {len(clusters)} clusters in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
