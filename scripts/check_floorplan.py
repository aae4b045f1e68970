#!/usr/bin/env python3
"""Hold a placed layout to the floorplan and scan rules of the specification."""

import argparse
import ast
import fnmatch
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# interface groups and their edges, from the specification's floorplan
PIN_SIDES = [
    (["smp_*", "clk_core", "rst_core_n"], "north", "channel"),
    (["sym_*"], "south", "centre"),
    (["cmd_*", "rpt_*", "clk_fab", "rst_fab_n"], "west", None),
    (["scan_*"], "east", None),
]

SCAN_MASTERS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP_MASTER = "sg13g2_dllrq_1"
# repairs put buffers and pairs of inverters into scan and clock nets
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_GATE_MASTER = "sg13g2_slgcp_1"

# goal figures that the outline alone gives
OUTLINE_FIGURES = ("die_width_um", "die_height_um", "die_area_um2", "core_width_um", "core_height_um")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split()[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end]
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu, count_y))
            self.site_width = step_x / self.dbu

        self.components = {}
        for item in section(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[unescape(words[1])] = {"master": words[2], "place": location}

        self.pins = {}
        for item in section(text, "PINS"):
            name = unescape(item.split()[1])
            use = re.search(r"\+ USE (\w+)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            net = re.search(r"\+ NET (\S+)", item)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "place": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "net": unescape(net.group(1)) if net else None,
            }

        self.blockages = []
        for item in section(text, "BLOCKAGES"):
            if "PLACEMENT" not in item:
                continue
            owner = re.search(r"\+ COMPONENT (\S+)", item)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                box = tuple(int(value) / self.dbu for value in rect.groups())
                self.blockages.append((unescape(owner.group(1)) if owner else None, box))

        self.nets = {}
        for item in section(text, "NETS"):
            name = unescape(item.split()[1])
            # connections only: routed wiring after the first '+' also holds ( x y ) points
            connections = item.split(" + ", 1)[0].split("\n+", 1)[0]
            self.nets[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        return min(b - a for a, b in zip(heights, heights[1:]))

    def core(self):
        # the floorplan leaves equal margins on opposite sides
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        return (x0, y0, self.die[2] - (x0 - self.die[0]), self.die[3] - (y0 - self.die[1]))


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def sram_row(settings):
    words = settings["sram_row"].split()
    entries = []
    while words:
        if words[0] == "channel":
            entries.append("channel")
            words = words[1:]
        else:
            label, master, pattern = words[:3]
            entries.append((label, master, pattern.strip("{}").replace("\\", "")))
            words = words[3:]
    return entries


def check_settings(settings, limits, failures):
    top = limits["routing"]["top_layer"]
    allowed = ROUTING_LAYERS[: ROUTING_LAYERS.index(top) + 1]
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        failures.check(low in allowed and high in allowed,
                       f"{key} {settings[key]} leaves Metal1 to {top}")
        failures.check(high == top, f"{key} {settings[key]} does not end on {top}")


def check_floorplan(layout, masters, settings, failures):
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components.values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    target = float(settings["utilization"])
    print(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.3f}")
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.3f} at floorplan, not within {UTILIZATION_TOLERANCE} of {target}")
    for key, length in (("core_width", core[2] - core[0]), ("core_height", core[3] - core[1])):
        failures.check(abs(length - float(settings[key])) < 0.005,
                       f"{key} {length:.2f} um, not the frozen {settings[key]} um")

    # the outline between the downconverter and the decoder is the die, ring included
    ratio = float(settings["aspect_ratio"])
    site = layout.site_width
    row = layout.row_height()
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.4f}:1")
    failures.check(abs(die_width - ratio * die_height) <= site + 0.005,
                   f"die_aspect {die_width:.2f} x {die_height:.2f} um is {die_width / die_height:.4f}:1, "
                   f"not {ratio:g}:1 within one site")

    # the settings must give the same die, so that the frozen outline itself is 4:1
    margin = float(settings["core_margin"])
    frozen_width = float(settings["core_width"]) + 2 * math.ceil(margin / site - 1e-9) * site
    frozen_height = float(settings["core_height"]) + 2 * math.ceil(margin / row - 1e-9) * row
    failures.check(abs(frozen_width - ratio * frozen_height) <= site + 0.005,
                   f"die_aspect of the frozen outline {frozen_width:.2f} x {frozen_height:.2f} um is "
                   f"{frozen_width / frozen_height:.4f}:1, not {ratio:g}:1 within one site")


def read_goals(path, seen=()):
    """The [[goal]] entries of a sign-off configuration and of every file it includes."""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    goals = []
    for include in [includes] if isinstance(includes, str) else includes:
        goals += read_goals(include, seen + (path,))
    return goals + [(path, goal) for goal in config.get("goal", [])]


def outline_formula(goal):
    """The goal's figure as an expression of outline figures alone, or None."""
    text = goal.get("value", goal["figure"])
    tree = ast.parse(text, mode="eval")
    allowed = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Add, ast.Sub, ast.Mult, ast.Div,
               ast.USub, ast.UAdd, ast.Constant, ast.Name, ast.Load)
    for node in ast.walk(tree):
        if not isinstance(node, allowed):
            return None
        if isinstance(node, ast.Name) and node.id not in OUTLINE_FIGURES:
            return None
        if isinstance(node, ast.Constant) and not isinstance(node.value, (int, float)):
            return None
    return compile(tree, text, "eval")


def outline_figures(die_width, die_height, core_width, core_height):
    return {"die_width_um": die_width, "die_height_um": die_height, "die_area_um2": die_width * die_height,
            "core_width_um": core_width, "core_height_um": core_height}


def check_goals(goals, layout, settings, failures):
    # the placed outline, and the die that the settings' core and margins give
    core = layout.core()
    site = layout.site_width
    row = layout.row_height()
    margin = float(settings["core_margin"])
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    outlines = {
        "placed layout": outline_figures(layout.die[2] - layout.die[0], layout.die[3] - layout.die[1],
                                         core[2] - core[0], core[3] - core[1]),
        "settings' outline": outline_figures(core_width + 2 * math.ceil(margin / site - 1e-9) * site,
                                             core_height + 2 * math.ceil(margin / row - 1e-9) * row,
                                             core_width, core_height),
    }

    left = []
    for path, goal in goals:
        formula = outline_formula(goal)
        if formula is None:
            left.append(goal["figure"])
            continue
        for name, figures in outlines.items():
            value = eval(formula, {"__builtins__": {}}, figures)
            text = f"{value:,.0f}" if abs(value) >= 1000 else f"{value:.4f}"
            print(f"goal: {goal['figure']} of the {name} {text}")
            if "max" in goal:
                failures.check(value <= goal["max"],
                               f"goal {goal['figure']} of the {name} is {text}, over its max {goal['max']:,} ({path})")
            if "min" in goal:
                failures.check(value >= goal["min"],
                               f"goal {goal['figure']} of the {name} is {text}, under its min {goal['min']:,} ({path})")
    if left:
        print(f"note: {len(left)} goals left to the sign-off ({', '.join(left)})")


def check_macros(layout, masters, settings, failures):
    core = layout.core()
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in layout.components.items() if c["master"].startswith("RM_IHPSG13_")}
    placed = sorted(macros, key=lambda name: macros[name]["place"][0] if macros[name]["place"] else 0)
    boxes = {}
    for name in placed:
        component = macros[name]
        if not failures.check(component["place"] is not None, f"{name} is not placed"):
            return
        failures.check(component["place"][2] == "N", f"{name} is in {component['place'][2]}, not R0")
        boxes[name] = box_of(component, masters)
        failures.check(abs(boxes[name][3] - core[3]) < 0.01, f"{name} is not against the north edge")

    expected = [entry for entry in sram_row(settings) if entry != "channel"]
    failures.check(len(placed) == len(expected), f"{len(placed)} srams, not {len(expected)}")
    for name, (label, master, pattern) in zip(placed, expected):
        failures.check(macros[name]["master"] == master and fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")),
                       f"{label} should be {master} {pattern}, found {name}")

    entries = sram_row(settings)
    at = entries.index("channel")
    if at > 0 and at < len(placed):
        west, east = placed[at - 1], placed[at]
        width = boxes[east][0] - boxes[west][2]
        failures.check(width >= float(settings["channel_width"]) - 0.5,
                       f"sample channel {width:.1f} um wide, under {settings['channel_width']}")

    # halos: a placement blockage around each sram and no cell in it
    for name, box in boxes.items():
        halo_box = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                    min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        failures.check(any(covers(block, halo_box) for _, block in layout.blockages),
                       f"{name} has no {halo} um placement halo")
        intruders = [other for other, component in layout.components.items()
                     if other not in macros and component["place"]
                     and overlaps(box_of(component, masters), halo_box)]
        failures.check(not intruders, f"{len(intruders)} cells in the halo of {name}, such as {intruders[:3]}")
    return boxes


def edge_of(layout, point):
    distances = {
        "west": abs(point[0] - layout.die[0]),
        "east": abs(point[0] - layout.die[2]),
        "south": abs(point[1] - layout.die[1]),
        "north": abs(point[1] - layout.die[3]),
    }
    return min(distances, key=distances.get)


def check_pins(layout, boxes, settings, failures):
    entries = sram_row(settings)
    at = entries.index("channel")
    placed = sorted(boxes, key=lambda name: boxes[name][0])
    channel = (boxes[placed[at - 1]][2], boxes[placed[at]][0]) if 0 < at < len(placed) else None
    centre = (layout.die[0] + layout.die[2]) / 2
    width = layout.die[2] - layout.die[0]
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not failures.check(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        rule = next((rule for rule in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in rule[0])), None)
        if not failures.check(rule is not None, f"pin {name} belongs to no interface group"):
            continue
        _, side, segment = rule
        edge = edge_of(layout, pin["place"])
        failures.check(edge == side, f"pin {name} is on the {edge} edge, not {side}")
        x = pin["place"][0]
        if segment == "channel" and channel:
            failures.check(channel[0] <= x <= channel[1], f"pin {name} at x {x:.1f} is outside the channel")
        if segment == "centre":
            failures.check(abs(x - centre) <= width / 8, f"pin {name} at x {x:.1f} is far from the centre")


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.loads = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, pins in layout.nets.items():
            for comp, pin in pins:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    if layout.pins[pin]["direction"] == "OUTPUT":
                        self.loads[net].append((comp, pin))
                    else:
                        self.driver[net] = (comp, pin)
                    continue
                master = masters[layout.components[comp]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.layout.components[comp]["master"]

    def scan_successors(self, net):
        """Scan inputs, latch inputs and scan outputs behind a net, through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.loads[current]:
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((comp, pin))
                    continue
                master = self.master(comp)
                if SCAN_MASTERS.match(master) and pin == "SCD":
                    found.append((comp, pin))
                elif master == LOCKUP_MASTER and pin == "D":
                    found.append((comp, pin))
                elif BUFFER_MASTERS.match(master):
                    out = self.net_of.get((comp, "X")) or self.net_of.get((comp, "Y"))
                    if out:
                        queue.append(out)
        return found

    def clock_source(self, comp):
        net = self.net_of.get((comp, "CLK")) or self.net_of.get((comp, "GATE_N"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return "unknown"
            driver, pin = self.driver[net]
            if driver == "PIN":
                return pin
            master = self.master(driver)
            if master == CLOCK_GATE_MASTER:
                net = self.net_of.get((driver, "CLK"))
            elif BUFFER_MASTERS.match(master):
                net = self.net_of.get((driver, "A"))
            else:
                return "unknown"
        return "unknown"


def check_scan(layout, masters, settings, failures):
    netlist = Netlist(layout, masters)
    count = int(settings["scan_chains"])
    first_stage = settings["sync_first_stage"]
    scan_flops = {name for name, c in layout.components.items() if SCAN_MASTERS.match(c["master"])}
    plain_flops = [name for name, c in layout.components.items() if re.match(r"^sg13g2_dfrbpq?_\d+$", c["master"])]
    failures.check(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")

    visited = set()
    lengths = []
    for k in range(count):
        port = f"scan_in[{k}]"
        net = layout.pins.get(port, {}).get("net")
        if not failures.check(net is not None, f"{port} is not connected"):
            continue
        chain = []
        end = None
        while True:
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                failures.check(False, f"chain {k} forks or stops after {len(chain)} flops ({len(successors)} successors)")
                break
            comp, pin = successors[0]
            if comp == "PIN":
                end = pin
                break
            if comp in visited:
                failures.check(False, f"chain {k} runs into {comp} twice")
                break
            visited.add(comp)
            if netlist.master(comp) == LOCKUP_MASTER:
                chain.append(("latch", comp))
            else:
                chain.append(("flop", comp))
            net = netlist.net_of.get((comp, "Q"))
            if net is None:
                failures.check(False, f"chain {k} stops at {comp}, whose output is open")
                break
        flops = [comp for kind, comp in chain if kind == "flop"]
        lengths.append(len(flops))
        failures.check(end == f"scan_out[{k}]", f"chain {k} from {port} ends at {end}, not scan_out[{k}]")
        if flops:
            failures.check(not fnmatch.fnmatchcase(flops[-1], first_stage),
                           f"chain {k} ends on the synchronizer stage {flops[-1]}")

        # a lockup latch wherever the chain passes from one clock to another
        previous = None
        for index, (kind, comp) in enumerate(chain):
            if kind == "latch":
                continue
            domain = netlist.clock_source(comp)
            if previous and previous[1] != domain:
                failures.check(chain[index - 1][0] == "latch",
                               f"chain {k} passes from {previous[1]} to {domain} at {comp} without a lockup latch")
            previous = (comp, domain)

    print(f"scan: chains of {lengths} flops")
    failures.check(len(lengths) == count, f"{len(lengths)} scan chains, not {count}")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= 1, f"scan chains of {min(lengths)} to {max(lengths)} flops")
    missed = scan_flops - visited
    failures.check(not missed, f"{len(missed)} scan flops in no chain, such as {sorted(missed)[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with its scan flops")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched layout")
    parser.add_argument("--goals", action="append", default=[],
                        help="sign-off configuration whose outline goals are checked here")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_dir = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_dir, name) for name in sorted(os.listdir(sram_dir)) if name.endswith(".lef")]
    masters = read_lef(lefs)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    goals = [entry for path in args.goals for entry in read_goals(path)]

    failures = Failures()
    check_settings(settings, limits, failures)
    check_floorplan(Def(args.floorplan), masters, settings, failures)
    placed = Def(args.placed)
    if args.goals:
        check_goals(goals, placed, settings, failures)
    boxes = check_macros(placed, masters, settings, failures)
    if boxes:
        check_pins(placed, boxes, settings, failures)
    check_scan(placed, masters, settings, failures)

    for message in failures.items:
        print(f"FAIL {message}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
