#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from design_data import DesignError, Lef, Netlist  # noqa: E402
from tcl_file import TclError, read_sets, split_list  # noqa: E402
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_analysis import InputError, need  # noqa: E402

STAGES = ("1_floorplan 2_scan 3_pins 4_grid 5_place 6_stitch 7_placed 8_cts 9_shift "
          "10_groute 11_route 11_eco 12_final")
STAGE_WORK = {
    "1_floorplan": "synthesis and floorplan",
    "5_place": "global placement",
    "6_stitch": "scan stitching",
    "7_placed": "repair after placement",
    "8_cts": "clock tree and repair",
    "9_shift": "shift-mode hold",
    "10_groute": "repair on global routes",
    "11_route": "detailed routing",
    "11_eco": "repair on the routed layout",
    "12_final": "fill",
}

FILL = re.compile(r"sg13g2_(fill|decap)_")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
TIE = re.compile(r"sg13g2_tie")
ANTENNA = re.compile(r"sg13g2_antenna")
REPAIR = re.compile(r"(rebuffer|split|fanout|load_slew|remap)\d+$")
REPEATER = re.compile(r"(rebuffer|split|fanout|load_slew)\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_mode_port\d*$")
CLOCK_TREE = re.compile(r"clkbuf_|clk_core_root|clk_core_trunk_|clk_fab_delay")
CLOCK_LEAF = re.compile(r"clkbuf_leaf_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$_")

# the scan pins carry the chains across units and the large nets (resets, ties)
# span many, so neither takes part in the vote
SCAN_PINS = {"SCD", "SCE"}
VOTE_NET_PINS = 64
LONG_NET = 300.0

KINDS = (
    ("logic", "logic from synthesis"),
    ("flops", "registers at their synthesized size"),
    ("scan", "registers, scan swap growth"),
    ("resized", "registers, resized by repair"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree buffers (``clkbuf_*``)"),
    ("clock_trunk", "clock root, trunks and ``clk_fab`` delay buffers"),
    ("repair", "timing repair cells"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("scan_enable", "scan-enable tree"),
    ("lockup", "lockup latches"),
    ("spares", "spare cells"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("other", "other cells"),
)


def plain(name):
    return name.replace("\\", "")


# layout

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ (?:SOURCE \w+|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+"
                       r"|UNPLACED|WEIGHT \d+|REGION \S+))*) ;$")
PIN_PAIR = re.compile(r"\( (\S+) (\S+) \)")


def sections(path, wanted):
    """Lines of each wanted DEF section, numbered, and the header values."""
    found = {}
    header = {}
    current = None
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            if current is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in wanted:
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                    current = words[0]
                    found[current] = {"count": int(words[1]), "lines": []}
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["dbu"] = int(words[3])
            elif line.startswith(f"END {current}"):
                current = None
                if set(wanted) <= set(found):
                    break
            else:
                found[current]["lines"].append((number, line))
    missing = [name for name in wanted if name not in found]
    if missing:
        raise InputError(f"{path}: no {' or '.join(missing)} section")
    if current is not None:
        raise InputError(f"{path}: the {current} section does not end")
    return found, header


def statements(path, lines):
    text = []
    start = None
    for number, line in lines:
        if not line.strip():
            continue
        if start is None:
            start = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield start, " ".join(text)
            text = []
            start = None
    if text:
        raise InputError(f"{path}:{start}: statement without its ';'")


def read_components(path, lines, count, placed):
    components = {}
    for number, text in statements(path, lines):
        text = re.sub(r"\s+", " ", text)
        match = COMPONENT.fullmatch(text)
        if not match:
            raise InputError(f"{path}:{number}: cannot read component {text[:80]!r}")
        name = plain(match.group(1))
        if name in components:
            raise InputError(f"{path}:{number}: component {name} appears twice")
        where = PLACEMENT.search(match.group(3))
        if placed and not where:
            raise InputError(f"{path}:{number}: component {name} is not placed")
        location = (int(where.group(2)), int(where.group(3)), where.group(4)) if where else None
        components[name] = (match.group(2), location)
    if len(components) != count:
        raise InputError(f"{path}: COMPONENTS {count} declared, {len(components)} read")
    return components


def read_pins(path, lines, count):
    pins = {}
    for number, text in statements(path, lines):
        match = re.match(r"- (\S+) \+ NET (\S+)", re.sub(r"\s+", " ", text))
        if not match:
            raise InputError(f"{path}:{number}: cannot read pin {text[:80]!r}")
        where = PLACEMENT.search(re.sub(r"\s+", " ", text))
        pins[plain(match.group(1))] = (int(where.group(2)), int(where.group(3))) if where else None
    if len(pins) != count:
        raise InputError(f"{path}: PINS {count} declared, {len(pins)} read")
    return pins


def read_nets(path, lines, count):
    """Connections of each net, from the part of its statement ahead of the wiring."""
    nets = {}
    name = None
    wiring = False
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            if name is not None:
                raise InputError(f"{path}:{number}: net {name} ends without ';'")
            words = text.split(None, 2)
            name = plain(words[1])
            if name in nets:
                raise InputError(f"{path}:{number}: net {name} appears twice")
            nets[name] = []
            wiring = False
            text = words[2] if len(words) > 2 else ""
        elif name is None:
            raise InputError(f"{path}:{number}: cannot read {text[:80]!r} outside a net")
        elif text.startswith("+") or text.startswith("NEW"):
            wiring = True
        elif not text.startswith("(") or wiring:
            raise InputError(f"{path}:{number}: cannot read {text[:80]!r} in net {name}")
        if not wiring:
            head = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
            pairs = PIN_PAIR.findall(head[0])
            rest = PIN_PAIR.sub("", head[0]).strip()
            if rest not in ("", ";"):
                raise InputError(f"{path}:{number}: cannot read {rest[:80]!r} in net {name}")
            nets[name] += [(plain(instance), pin) for instance, pin in pairs]
            wiring = len(head) > 1
        if text.endswith(";"):
            name = None
    if name is not None:
        raise InputError(f"{path}: net {name} ends without ';'")
    if len(nets) != count:
        raise InputError(f"{path}: NETS {count} declared, {len(nets)} read")
    return nets


class Layout:
    def __init__(self, path, lef):
        found, header = sections(path, ("COMPONENTS", "PINS", "NETS"))
        if "dbu" not in header:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.path = path
        self.dbu = header["dbu"]
        self.components = read_components(path, found["COMPONENTS"]["lines"], found["COMPONENTS"]["count"], True)
        self.ports = read_pins(path, found["PINS"]["lines"], found["PINS"]["count"])
        self.nets = read_nets(path, found["NETS"]["lines"], found["NETS"]["count"])

        # footprints in microns
        self.box = {}
        self.area = {}
        for name, (master, (x, y, orientation)) in self.components.items():
            width, height = lef.master_size(master)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = x / self.dbu, y / self.dbu
            self.box[name] = (x0, y0, x0 + width, y0 + height)
            self.area[name] = width * height

        # nets of every cell pin, and which pins drive
        self.cell_nets = defaultdict(list)
        self.driver = {}
        for net, pairs in self.nets.items():
            for instance, pin in pairs:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise InputError(f"{path}: net {net} reaches the unknown port {pin}")
                    continue
                if instance not in self.components:
                    raise InputError(f"{path}: net {net} reaches the unknown instance {instance}")
                master = self.components[instance][0]
                self.cell_nets[instance].append((pin, net))
                if lef.direction(master, pin) == "OUTPUT":
                    self.driver[instance] = self.driver.get(instance, []) + [net]

    def centre(self, name):
        x0, y0, x1, y1 = self.box[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def pin_points(self, net, skip=()):
        points = []
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                if self.ports[pin] is not None:
                    points.append(tuple(value / self.dbu for value in self.ports[pin]))
            elif instance not in skip:
                points.append(self.centre(instance))
        return points


def stage_of_cells(folder, stages, final):
    """Stage after which each cell of the final layout exists without a break."""
    present = []
    for stage in stages:
        path = Path(folder) / f"{stage}.def"
        found, _ = sections(path, ("COMPONENTS",))
        components = read_components(path, found["COMPONENTS"]["lines"], found["COMPONENTS"]["count"], False)
        present.append(set(components))

    # repair reuses the names of the cells it removed, so a cell counts from the stage
    # after which its name is never missing
    born = {}
    for name in final:
        stage = "after the stages"
        for index in range(len(stages) - 1, -1, -1):
            if name not in present[index]:
                break
            stage = stages[index]
        born[name] = stage
    return born


# kinds

def swap_map(settings):
    words = split_list(settings["scan_swap"], "scan_swap")
    return dict(zip(words[0::2], words[1::2]))


def kind_of(name, master, lef, synthesized):
    if FILL.match(master):
        return "fill"
    if lef.is_block(master):
        return "sram"
    if name.startswith("spare_"):
        return "spares"
    if ANTENNA.match(master):
        return "antenna"
    if TIE.match(master):
        return "tie"
    if CLOCK_TREE.match(name):
        return "clock_tree" if name.startswith("clkbuf_") else "clock_trunk"
    if name.startswith("scan_en_buffer_"):
        return "scan_enable"
    if LATCH.match(master):
        return "lockup"
    if PORT_BUFFER.match(name):
        return "port"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if CLOCK_GATE.match(master):
        return "clock_gates"
    if FLOP.match(master) and name in synthesized:
        return "flops"
    if name in synthesized:
        return "logic"
    if SYNTHESIS_NAME.search(name):
        raise InputError(f"cell {name} of the layout is not in the netlist, which must be the layout's own synthesis")
    return "other"


def kind_areas(layout, lef, netlist, swap):
    synthesized = set(netlist.masters)
    kinds = {}
    table = defaultdict(lambda: [0, 0.0])
    extra = Counter()
    for name, (master, _) in layout.components.items():
        kind = kind_of(name, master, lef, synthesized)
        kinds[name] = kind
        area = lef.master_area(master)
        if kind == "flops":
            # the register's area at synthesis, the swap's growth and the repair's resizing
            original = netlist.masters[name]
            plain_area = lef.master_area(original)
            scan_area = lef.master_area(swap.get(original, original))
            table["flops"][0] += 1
            table["flops"][1] += plain_area
            table["scan"][1] += scan_area - plain_area
            table["resized"][1] += area - scan_area
            if area != scan_area:
                table["resized"][0] += 1
            continue
        table[kind][0] += 1
        table[kind][1] += area
        if kind == "logic":
            extra["logic_at_synthesis"] += lef.master_area(netlist.masters[name])
    table["scan"][0] = table["flops"][0]
    for name, master in netlist.masters.items():
        if name not in layout.components:
            extra["removed"] += 1
            extra["removed_area"] += lef.master_area(master)
    return kinds, table, extra


def percent(part, whole):
    return f"{100 * part / whole:.1f}"


def count(value):
    return f"{value:,}"


def um2(value):
    return f"{value:,.0f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def kind_table(table, signoff):
    cells = sum(table[kind][1] for kind, _ in KINDS)
    rows = []
    for kind, label in KINDS:
        number, area = table[kind]
        if not number and not area:
            continue
        rows.append([label, count(number), um2(area), percent(area, cells)])
    rows.append(["standard cells", count(sum(table[kind][0] for kind, _ in KINDS if kind not in ("scan", "resized"))),
                 um2(cells), "100.0"])
    rows.append(["fill cells (not in the cell area)", count(table["fill"][0]), um2(table["fill"][1]), ""])
    rows.append(["SRAMs", count(table["sram"][0]), um2(table["sram"][1]), ""])
    text = list_table("Cell area by kind, release 2.1", ["Kind", "Cells", "Area (um2)", "Share of cells (%)"], rows)

    # which sum the sign-off's figure is
    variants = {
        "every standard cell": cells,
        "without antenna diodes": cells - table["antenna"][1],
        "without tie cells": cells - table["tie"][1],
        "without spare cells": cells - table["spares"][1],
        "with fill cells": cells + table["fill"][1],
    }
    lines = []
    for label, value in variants.items():
        line = f"{label}: {value:,.1f} um2"
        if signoff:
            line += f", {100 * (value / signoff - 1):+.3f}% from the sign-off's {signoff:,.0f} um2"
        lines.append(line)
    matched = None
    if signoff:
        matched = min(variants, key=lambda label: abs(variants[label] - signoff))
        if abs(variants[matched] / signoff - 1) > 0.001:
            raise InputError(f"no sum of the cells is within 0.1% of the sign-off's {signoff:,.0f} um2")
    return text, lines, matched, cells


def repair_table(layout, kinds, born, stages):
    table = defaultdict(lambda: [0, 0.0])
    prefixes = []
    for name, kind in kinds.items():
        if kind not in ("repair", "hold"):
            continue
        prefix = REPAIR.match(name).group(1) if kind == "repair" else "hold"
        if prefix not in prefixes:
            prefixes.append(prefix)
        table[(prefix, born[name])][0] += 1
        table[(prefix, born[name])][1] += layout.area[name]
    prefixes.sort()
    used = [stage for stage in list(stages) + ["after the stages"]
            if any(table[(prefix, stage)][0] for prefix in prefixes)]
    rows = []
    for stage in used:
        row = [f"``{stage}`` ({STAGE_WORK.get(stage, 'in no stage DEF')})"]
        for prefix in prefixes:
            number, area = table[(prefix, stage)]
            row.append(f"{number} / {um2(area)}" if number else "")
        number = sum(table[(prefix, stage)][0] for prefix in prefixes)
        area = sum(table[(prefix, stage)][1] for prefix in prefixes)
        row.append(f"{number} / {um2(area)}")
        rows.append(row)
    header = ["Stage that added the cell"] + [f"``{prefix}*``" for prefix in prefixes] + ["All"]
    return list_table("Repair and hold cells by the stage that added them (cells / um2)", header, rows)


# units

def name_unit(name):
    head = re.split(r"(?<!\\)\.", name, maxsplit=1)
    if len(head) == 1:
        return None
    head = head[0]
    if re.fullmatch(r"u_lane\[\d+\]", head):
        return "u_lane[*]"
    if re.fullmatch(r"u_port\d+", head):
        return "u_port*"
    if re.fullmatch(r"u_grid\[\d+\]", head):
        return "u_grid*"
    return head


def assign_units(layout, kinds):
    """Unit of every cell: from its name, else by a vote of its neighbours, in rounds."""
    unit = {}
    how = {}
    for name, kind in kinds.items():
        if kind in ("fill", "sram"):
            continue
        if kind in ("clock_tree", "clock_trunk"):
            unit[name], how[name] = "clock tree", "kind"
        elif kind in ("port", "scan_enable"):
            unit[name], how[name] = "port buffers and scan-enable tree", "kind"
        elif kind == "spares":
            unit[name], how[name] = "spare cells", "kind"
        elif name_unit(name):
            unit[name], how[name] = name_unit(name), "name"

    # neighbours over the data nets, leaving out the large nets
    neighbours = defaultdict(set)
    for net, pairs in layout.nets.items():
        cells = [instance for instance, pin in pairs if instance != "PIN" and pin not in SCAN_PINS]
        if len(pairs) > VOTE_NET_PINS:
            continue
        for cell in cells:
            neighbours[cell].update(other for other in cells if other != cell)

    waiting = [name for name in kinds if name not in unit and kinds[name] not in ("fill", "sram")]
    rounds = []
    while waiting:
        decided = {}
        for name in waiting:
            votes = Counter(unit[other] for other in neighbours[name]
                            if other in unit and how[other] in ("name", "vote"))
            if votes:
                best = max(votes.values())
                decided[name] = sorted(choice for choice, value in votes.items() if value == best)[0]
        if not decided:
            break
        for name, choice in decided.items():
            unit[name], how[name] = choice, "vote"
        rounds.append(sum(layout.area[name] for name in decided))
        waiting = [name for name in waiting if name not in decided]
    for name in waiting:
        unit[name], how[name] = "top-level", "none"
    return unit, how, rounds


UNIT_ORDER = ("u_lane[*]", "u_finger", "u_cmd", "u_link", "u_search", "u_search_code", "u_port*", "u_peak",
              "u_grid*", "u_energy", "u_capture", "u_finger_code", "u_core_reset", "u_fab_reset", "top-level",
              "spare cells", "clock tree", "port buffers and scan-enable tree")


def unit_table(layout, unit, how):
    named = defaultdict(float)
    voted = defaultdict(float)
    cells = Counter()
    lanes = defaultdict(float)
    for name, choice in unit.items():
        if how[name] == "vote":
            voted[choice] += layout.area[name]
        else:
            named[choice] += layout.area[name]
        cells[choice] += 1
        match = re.match(r"u_lane\\?\[(\d+)\\?\]", name)
        if match and how[name] == "name":
            lanes[int(match.group(1))] += layout.area[name]
    unknown = set(unit.values()) - set(UNIT_ORDER)
    order = list(UNIT_ORDER) + sorted(unknown)
    total = sum(named.values()) + sum(voted.values())
    rows = []
    for choice in order:
        if not cells[choice]:
            continue
        area = named[choice] + voted[choice]
        rows.append([choice.replace("*", r"\*"), count(cells[choice]), um2(named[choice]), um2(voted[choice]),
                     um2(area), percent(area, total)])
        if choice == "u_lane[*]":
            lane_count = len(lanes)
            rows.append([f"one lane (mean of {lane_count})", count(round(cells[choice] / lane_count)),
                         um2(named[choice] / lane_count), um2(voted[choice] / lane_count),
                         um2(area / lane_count), percent(area / lane_count, total)])
    rows.append(["total", count(sum(cells.values())), um2(sum(named.values())), um2(sum(voted.values())),
                 um2(total), "100.0"])
    header = ["Unit", "Cells", "By name or kind (um2)", "By connectivity (um2)", "Area (um2)", "Share (%)"]
    text = list_table("Cell area by unit, release 2.1", header, rows)
    return text, sum(voted.values()), total


# parts that follow the outline

def repeater_trees(layout, kinds):
    parent = {}

    def find(net):
        while parent.setdefault(net, net) != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    repeaters = [name for name, kind in kinds.items() if kind == "repair" and REPEATER.match(name)]
    for name in repeaters:
        nets = [net for pin, net in layout.cell_nets[name]]
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])
    members = defaultdict(set)
    for name in repeaters:
        for pin, net in layout.cell_nets[name]:
            members[find(net)].add(net)
    skip = set(repeaters)
    span = {}
    for root, nets in members.items():
        points = [point for net in nets for point in layout.pin_points(net, skip)]
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        span[root] = (max(xs) - min(xs), max(ys) - min(ys)) if points else (0.0, 0.0)
    return {name: span[find(layout.cell_nets[name][0][1])] for name in repeaters}, len(members)


def net_span(layout, name):
    points = []
    for net in layout.driver.get(name, []):
        points += layout.pin_points(net)
    points.append(layout.centre(name))
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return max(xs) - min(xs), max(ys) - min(ys)


def outline_table(layout, kinds, shrink):
    spans, trees = repeater_trees(layout, kinds)
    groups = defaultdict(lambda: [0, 0.0, 0.0])

    def add(group, name, axis):
        groups[group][0] += 1
        groups[group][1] += layout.area[name]
        if axis and shrink:
            groups[group][2] += layout.area[name] * shrink[axis]

    for name, (dx, dy) in spans.items():
        if max(dx, dy) > LONG_NET:
            axis = "x" if dx >= dy else "y"
            add(f"repeaters on nets over {LONG_NET:.0f} um, along {axis}", name, axis)
        else:
            add(f"repeaters on nets of {LONG_NET:.0f} um or less", name, None)
    for name, kind in kinds.items():
        if kind in ("clock_tree", "clock_trunk"):
            if kind == "clock_trunk" and name.startswith("clk_fab_delay"):
                add("``clk_fab`` delay buffers", name, None)
            elif CLOCK_LEAF.match(name):
                add("clock leaf buffers", name, None)
            else:
                dx, dy = net_span(layout, name)
                add(f"clock buffers above the leaves, along {'x' if dx >= dy else 'y'}", name,
                    "x" if dx >= dy else "y")
        elif kind == "port":
            add("port buffers", name, None)
        elif kind == "scan_enable":
            add("scan-enable tree", name, None)
        elif kind == "repair" and not REPEATER.match(name):
            add("remapped gates (``remap*``)", name, None)
    order = sorted(groups, key=lambda group: (not group.startswith("repeaters"), group))
    rows = [[label, count(groups[label][0]), um2(groups[label][1]),
             um2(groups[label][2]) if shrink else "not projected"] for label in order]
    rows.append(["total", count(sum(value[0] for value in groups.values())),
                 um2(sum(value[1] for value in groups.values())),
                 um2(sum(value[2] for value in groups.values())) if shrink else ""])
    header = ["Cells", "Count", "Area (um2)", "Saving in the second plan's core (um2)"]
    return list_table("Buffers that follow the outline", header, rows), trees


# regions of a floorplan plan

def read_plan(path, dbu):
    try:
        values = read_sets(need(path))
        core = [float(value) for value in split_list(values["plan_core"])]
        srams = [split_list(item) for item in split_list(values["plan_srams"])]
        halos = [split_list(item) for item in split_list(values["plan_halos"])]
        regions = [split_list(item) for item in split_list(values["plan_regions"])]
    except KeyError as error:
        raise InputError(f"{path}: no {error} in the plan")
    label = {entry[1]: entry[0] for entry in srams}
    halo_boxes = []
    for name, box in halos:
        if name not in label:
            raise InputError(f"{path}: halo of {name}, which is not in plan_srams")
        halo_boxes.append((label[name], tuple(float(value) for value in split_list(box))))
    halo_boxes.sort(key=lambda item: item[1][0])
    boxes = {name: tuple(int(value) / dbu for value in split_list(box)) for name, kind, box, *_ in regions}
    if "sample_channel" not in boxes:
        raise InputError(f"{path}: no sample_channel region")
    lanes = [box for name, box in boxes.items() if re.fullmatch(r"lane_\d+", name)]
    if not lanes:
        raise InputError(f"{path}: no lane regions")

    x0, y0, x1, y1 = core
    row_bottom = min(box[1] for _, box in halo_boxes)
    band = (min(box[0] for box in lanes), min(box[1] for box in lanes),
            max(box[2] for box in lanes), max(box[3] for box in lanes))
    if abs(sum(box_area(box) for box in lanes) - box_area(band)) > 1.0:
        raise InputError(f"{path}: the lane regions do not tile one band")
    channel_x = (boxes["sample_channel"][0] + boxes["sample_channel"][2]) / 2

    result = {"SRAM row (macros and halos)": [box for _, box in halo_boxes]}
    for (west, west_box), (east, east_box) in zip(halo_boxes, halo_boxes[1:]):
        if east_box[0] - west_box[2] <= 0:
            continue
        box = (west_box[2], row_bottom, east_box[0], y1)
        if box[0] < channel_x < box[2]:
            result["sample channel"] = [box]
        else:
            result[f"gap {west}/{east}"] = [box]
    result["staging band"] = [(band[0], band[3], band[2], row_bottom)]
    result["lane band"] = [band]
    result["west column"] = [(x0, y0, band[0], row_bottom)]
    result["south"] = [(band[0], y0, x1, band[1])]

    total = sum(box_area(box) for boxes_of in result.values() for box in boxes_of)
    if abs(total - box_area(core)) > 1.0:
        raise InputError(f"{path}: the regions cover {total:,.1f} um2 of a {box_area(core):,.1f} um2 core")
    return result, core


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return box_area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def region_cells(layout, kinds, regions):
    area = defaultdict(float)
    buffers = defaultdict(float)
    total = 0.0
    for name, kind in kinds.items():
        if kind in ("fill", "sram"):
            continue
        inside = 0.0
        for region, boxes in regions.items():
            for box in boxes:
                part = overlap(layout.box[name], box)
                area[region] += part
                if kind in ("repair", "hold", "scan_enable"):
                    buffers[(region, kind)] += part
                inside += part
        if abs(inside - layout.area[name]) > 1e-6:
            raise InputError(f"cell {name} lies {layout.area[name] - inside:.2f} um2 outside the core")
        total += layout.area[name]
    return area, buffers, total


def region_table(layout, kinds, regions, second):
    area, buffers, total = region_cells(layout, kinds, regions)
    srams = sum(layout.area[name] for name, kind in kinds.items() if kind == "sram")
    rows = []
    for region, boxes in regions.items():
        size = sum(box_area(box) for box in boxes)
        free = size - (srams if region.startswith("SRAM row") else 0.0)
        row = [region, um2(size), um2(area[region]), percent(area[region], free),
               um2(buffers[(region, "repair")] + buffers[(region, "hold")]),
               um2(buffers[(region, "scan_enable")])]
        if second:
            other = sum(box_area(box) for box in second.get(region, []))
            if not other:
                raise InputError(f"the second plan has no region {region}")
            other_free = other - (srams if region.startswith("SRAM row") else 0.0)
            row += [um2(other), percent(area[region], other_free)]
        rows.append(row)
    core_area = sum(box_area(box) for boxes in regions.values() for box in boxes)
    row = ["core", um2(core_area), um2(total), percent(total, core_area - srams), "", ""]
    if second:
        other = sum(box_area(box) for boxes in second.values() for box in boxes)
        row += [um2(other), percent(total, other - srams)]
    rows.append(row)
    header = ["Region", "Area (um2)", "Cells (um2)", "Density (%)", "Repair and hold buffers (um2)",
              "Scan-enable tree (um2)"]
    if second:
        header += ["Area in the second plan (um2)", "Density there (%)"]
    return list_table("Cell area by region, release 2.1, split by footprint overlap", header, rows), total


# outline

def outline_rows(rows_list, cells, srams):
    rows = []
    for rows_count in rows_list:
        core_height = 3.78 * rows_count
        die_height = core_height + 45.36
        die_width = 4 * die_height
        core_width = math.floor(round((die_width - 40.32) / 0.48, 6)) * 0.48
        die_width = core_width + 40.32
        die_area = die_width * die_height
        core_area = core_width * core_height
        rows.append([str(rows_count), f"{core_width:,.2f} x {core_height:,.2f}", um2(core_area),
                     f"{die_width:,.2f} x {die_height:,.2f}",
                     um2(die_area) + ("" if die_area <= 2_000_000 else ", over 2,000,000"),
                     f"{die_width / die_height:.4f}", percent(cells + srams, core_area)])
    header = ["Rows", "Core (um)", "Core area (um2)", "Die (um)", "Die area (um2)", "Aspect", "Utilization (%)"]
    return list_table("4:1 outlines at release 2.1's cell and SRAM area", header, rows)


def main():
    parser = argparse.ArgumentParser(description="Area budget of the block from its routed layout.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--stages", required=True, help="folder of the stage DEFs")
    parser.add_argument("--stage-names", default=STAGES, help="stage DEFs in flow order")
    parser.add_argument("--lef", required=True, action="append", help="LEF file, repeated")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="flow settings with the scan swap")
    parser.add_argument("--plan", required=True, help="floorplan plan of the layout")
    parser.add_argument("--second-plan", help="floorplan plan to project into")
    parser.add_argument("--signoff-area", type=float, help="sign-off's standard-cell area to reproduce (um2)")
    parser.add_argument("--rows", default="174 175 176", help="row counts of the outline table")
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()

    try:
        lef = Lef([str(need(path)) for path in arguments.lef])
        settings = read_sets(str(need(arguments.settings)))
        for key in ("design", "scan_swap"):
            if key not in settings:
                raise InputError(f"no setting {key} in {arguments.settings}")
        netlist = Netlist(str(need(arguments.netlist)), settings["design"])
        layout = Layout(arguments.layout, lef)
        stages = arguments.stage_names.split()
        born = stage_of_cells(arguments.stages, stages, layout.components)
        regions, core = read_plan(arguments.plan, lef.dbu)
        second, second_core = read_plan(arguments.second_plan, lef.dbu) if arguments.second_plan else (None, None)

        kinds, table, extra = kind_areas(layout, lef, netlist, swap_map(settings))
        sections_text = []
        text, variants, matched, cells = kind_table(table, arguments.signoff_area)
        sections_text.append(text)
        sections_text.append(repair_table(layout, kinds, born, stages))

        unit, how, rounds = assign_units(layout, kinds)
        text, voted, total = unit_table(layout, unit, how)
        if abs(total - cells) > 1e-3:
            raise InputError(f"the units hold {total:,.1f} um2, the kinds {cells:,.1f} um2")
        sections_text.append(text)

        shrink = None
        if second_core:
            shrink = {"x": 1 - (second_core[2] - second_core[0]) / (core[2] - core[0]),
                      "y": 1 - (second_core[3] - second_core[1]) / (core[3] - core[1])}
        text, trees = outline_table(layout, kinds, shrink)
        sections_text.append(text)

        text, region_total = region_table(layout, kinds, regions, second)
        if abs(region_total - cells) > 1e-3:
            raise InputError(f"the regions hold {region_total:,.1f} um2, the kinds {cells:,.1f} um2")
        sections_text.append(text)
        sections_text.append(outline_rows([int(value) for value in arguments.rows.split()], cells, table["sram"][1]))
    except (DesignError, InputError, TclError) as error:
        sys.exit(f"area budget: {error}")

    output = "\n".join(sections_text)
    print(output)
    for line in variants:
        print(f"area budget: {line}")
    print(f"area budget: {table['logic'][0]} logic cells, {extra['logic_at_synthesis']:,.0f} um2 at synthesis "
          f"and {table['logic'][1]:,.0f} um2 as placed")
    print(f"area budget: {extra['removed']} cells of the netlist are not in the layout, "
          f"{extra['removed_area']:,.0f} um2 at synthesis")
    print(f"area budget: {voted:,.0f} um2 of cells take their unit by connectivity, in {len(rounds)} rounds "
          f"({', '.join(f'{area:,.0f}' for area in rounds[:3])} um2 in the first three)")
    print(f"area budget: {trees} repeater trees")
    if shrink:
        print(f"area budget: smaller core {100 * shrink['x']:.1f}% narrower, {100 * shrink['y']:.1f}% shorter")
    print(f"area budget: {cells:,.0f} um2 of standard cells in {len(kinds)} components"
          + (f", the sign-off's figure is the sum of {matched}" if matched else ""))
    if arguments.out:
        Path(arguments.out).write_text(output)


if __name__ == "__main__":
    main()
