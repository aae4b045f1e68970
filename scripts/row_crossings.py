#!/usr/bin/env python3
"""Nets that cross the lower edge of the SRAM row through its openings, against the tracks there."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

from design_data import DesignError, Lef  # noqa: E402
from tcl_file import TclError, read_sets, read_settings, split_list  # noqa: E402

CHANNEL_REGION = "sample_channel"
VERTICAL_LAYERS = ("Metal2", "Metal4")
HORIZONTAL_LAYERS = ("Metal1", "Metal3", "Metal5")
STRAP_LAYER = "Metal5"
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
LATCH_CLOCK_PINS = {"GATE", "GATE_N"}
LATCH_MASTERS = re.compile(r"^sg13g2_dl[hl]")
RESET_PINS = {"RESET_B", "SET_B"}
CLOCK_NAMES = re.compile(r"(^|[._])clk")
RESET_NAMES = re.compile(r"(^|[._])rst")
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES"}
PLACED = {"PLACED", "FIXED", "COVER"}
SWAPPED = {"E", "W", "FE", "FW"}
ROW = "row"
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap|antenna)")
HEADERS = SECTIONS | {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                      "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}


class RowError(Exception):
    pass


# def reading

class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.straps = []
        self.routed = False
        self._read()

    def _statements(self):
        """Statements of the file as (section, first line, words)."""
        section = None
        words = []
        first = 0
        try:
            file = open(self.path)
        except OSError as error:
            raise RowError(f"cannot read {self.path}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                if section is None:
                    line = line.split("#", 1)[0]
                for word in line.split():
                    if not words:
                        first = number
                    words.append(word)
                    if words[0] == "END":
                        if len(words) < 2:
                            continue
                        if section is not None and words[1] == section:
                            section = None
                        elif section is None and words[1] == "DESIGN":
                            yield None, number, words
                        else:
                            raise RowError(f"{self.path}:{number}: END {words[1]} inside {section or 'the design'}")
                        words = []
                    elif (section is not None and words[0] != "-") or (section is None and words[0] not in HEADERS):
                        raise RowError(f"{self.path}:{number}: cannot read '{line.strip()[:60]}'")
                    elif word == ";":
                        if section is None and words[0] in SECTIONS:
                            section = words[0]
                        else:
                            yield section, first, words
                        words = []
        if section is not None or words:
            raise RowError(f"{self.path}: the file ends inside {section or words[0]}")

    def _read(self):
        ended = False
        for section, number, words in self._statements():
            try:
                if section is None and words[0] == "END":
                    ended = True
                elif section is None:
                    self._header(words)
                elif section == "COMPONENTS":
                    self._component(words)
                elif section == "PINS":
                    self._pin(words)
                elif section == "NETS":
                    self._net(words)
                elif section == "SPECIALNETS":
                    self._special_net(words)
                elif section == "REGIONS":
                    self._region(words)
            except (IndexError, ValueError) as error:
                raise RowError(f"{self.path}:{number}: cannot read '{' '.join(words)[:60]}' ({error})")
        if not ended:
            raise RowError(f"{self.path}: no END DESIGN")
        if self.dbu is None or self.die is None:
            raise RowError(f"{self.path}: no UNITS or DIEAREA")

    def _header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:-1]:
                self.tracks[(layer, axis)] = [start + index * step for index in range(count)]

    def _component(self, words):
        name, master = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in PLACED:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError("no location")
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, location)

    def _pin(self, words):
        name = words[1]
        location = None
        for index, word in enumerate(words):
            if word in PLACED:
                location = (int(words[index + 2]), int(words[index + 3]))
        self.pins[name] = location

    def _net(self, words):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if close != index + 3:
                raise ValueError("a connection is not '( instance pin )'")
            terminals.append((words[index + 1], words[index + 2]))
            index = close + 1
        use = None
        segments = []
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError(f"unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self._wiring(words, index, segments)
                self.routed = True
            else:
                while index < len(words) - 1 and words[index] != "+":
                    index += 1
        self.nets[name] = {"terminals": terminals, "use": use, "segments": segments}

    @staticmethod
    def _wiring(words, index, segments):
        """Wire segments as (layer, x0, y0, x1, y1) from a routing statement; vias and patches are points."""
        while index < len(words) - 1 and words[index] != "+":
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            points = []
            while index < len(words) - 1 and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        raise ValueError("a point is not '( x y )'")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif words[index] == "RECT":
                    index += 6
                else:
                    index += 1
            if not points:
                raise ValueError(f"no points on {layer}")
            if len(points) == 1:
                points.append(points[0])
            for start, end in zip(points, points[1:]):
                segments.append((layer, start[0], start[1], end[0], end[1]))
        return index

    def _special_net(self, words):
        shape = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and re.fullmatch(r"\d+", words[index + 2]):
                self._strap(shape)
                shape = [words[index + 1], int(words[index + 2])]
                index += 3
            elif word == "(" and shape is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                x = shape[-1][0] if values[0] == "*" else int(values[0])
                y = shape[-1][1] if values[1] == "*" else int(values[1])
                shape.append((x, y))
                index = close + 1
            elif word == "+" and words[index + 1] not in ("SHAPE", "MASK"):
                self._strap(shape)
                shape = None
                index += 1
            else:
                index += 1
        self._strap(shape)

    def _strap(self, shape):
        if shape is None or shape[0] != STRAP_LAYER or shape[1] == 0 or len(shape) != 4:
            return
        (x0, y0), (x1, y1) = shape[2:]
        if y0 == y1:
            self.straps.append((y0, shape[1], min(x0, x1), max(x0, x1)))

    def _region(self, words):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        self.regions[words[1]] = tuple(numbers[:4])


def read_layers(path):
    """Direction, pitch, width and the widest-run spacing of each routing layer in a tech LEF."""
    layers = {}
    layer = None
    table = False
    try:
        file = open(path)
    except OSError as error:
        raise RowError(f"cannot read {path}: {error.strerror}")
    for line in file:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "rows": []}
        elif layer and words[:2] == ["END", layer["name"]]:
            if layer.get("type") == "ROUTING":
                layers[layer["name"]] = layer
            layer = None
            table = False
        elif layer and words[0] in ("TYPE", "DIRECTION"):
            layer[words[0].lower()] = words[1]
        elif layer and words[0] in ("PITCH", "WIDTH") and not table:
            layer[words[0].lower()] = float(words[1])
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH":
            layer["rows"].append([float(word) for word in words[1:] if word != ";"])
            table = words[-1] != ";"
        elif layer and words[0] == "SPACING" and not layer["rows"]:
            layer["rows"].append([0.0, float(words[1])])
    file.close()
    for name in VERTICAL_LAYERS + HORIZONTAL_LAYERS:
        if name not in layers or "pitch" not in layers[name] or "direction" not in layers[name]:
            raise RowError(f"{path}: no routing layer {name} with a direction and a pitch")
    return layers


def strap_spacing(layer, width):
    rows = [row for row in layer["rows"] if row[0] <= width]
    if not rows:
        raise RowError(f"no spacing for {layer['name']}")
    return rows[-1][-1]


# floorplan

def read_plan(path):
    try:
        plan = read_sets(path)
        core = [float(value) for value in split_list(plan["plan_core"])]
        srams = []
        for entry in split_list(plan["plan_srams"]):
            label, name, x, y, orientation = split_list(entry)
            srams.append({"label": label, "name": name, "x": float(x), "y": float(y)})
        halos = {}
        for entry in split_list(plan["plan_halos"]):
            name, box = split_list(entry)
            halos[name] = [float(value) for value in split_list(box)]
        regions = {}
        for entry in split_list(plan["plan_regions"]):
            name, kind, box, members = split_list(entry)
            regions[name] = {"box": [int(value) for value in split_list(box)], "members": split_list(members)}
    except OSError as error:
        raise RowError(f"cannot read {path}: {error.strerror}")
    except KeyError as error:
        raise RowError(f"{path}: no {error}")
    except (TclError, ValueError) as error:
        raise RowError(f"{path}: {error}")
    if CHANNEL_REGION not in regions:
        raise RowError(f"{path}: no {CHANNEL_REGION} region, so the plan has no channel")
    if len(srams) < 2:
        raise RowError(f"{path}: fewer than two srams in the row")
    for sram in srams:
        if sram["name"] not in halos:
            raise RowError(f"{path}: no halo for {sram['name']}")
        sram["halo"] = halos[sram["name"]]
    return core, srams, regions


def openings_of(core, srams, lef, layout):
    """Openings between the halos, west to east, with the placement column and the routing span in dbu."""
    dbu = layout.dbu
    for sram in srams:
        master, location = layout.components.get(sram["name"], (None, None))
        if master is None or location is None:
            raise RowError(f"{layout.path}: sram {sram['name']} of the plan is not placed in the DEF")
        if (location[0], location[1]) != (round(sram["x"] * dbu), round(sram["y"] * dbu)):
            raise RowError(f"{layout.path}: sram {sram['name']} is at {location[:2]}, the plan has "
                           f"({sram['x']}, {sram['y']})")
        width, height = lef.master_size(master)
        if location[2] in SWAPPED:
            width, height = height, width
        sram["body"] = [round(sram["x"] * dbu), round(sram["y"] * dbu),
                        round((sram["x"] + width) * dbu), round((sram["y"] + height) * dbu)]
        sram["halo_dbu"] = [round(value * dbu) for value in sram["halo"]]
    srams = sorted(srams, key=lambda sram: sram["body"][0])
    edge = min(sram["halo_dbu"][1] for sram in srams)
    top = round(core[3] * dbu)
    openings = []

    def add(label, halo_west, halo_east, body_west, body_east):
        if halo_east > halo_west:
            openings.append({"label": label, "column": (halo_west, halo_east), "span": (body_west, body_east)})

    add(f"core edge/{srams[0]['label']}", round(core[0] * dbu), srams[0]["halo_dbu"][0],
        round(core[0] * dbu), srams[0]["body"][0])
    for west, east in zip(srams, srams[1:]):
        add(f"{west['label']}/{east['label']}", west["halo_dbu"][2], east["halo_dbu"][0],
            west["body"][2], east["body"][0])
    add(f"{srams[-1]['label']}/core edge", srams[-1]["halo_dbu"][2], round(core[2] * dbu),
        srams[-1]["body"][2], round(core[2] * dbu))
    return srams, openings, edge, top


def opening_at(openings, x):
    for index, opening in enumerate(openings):
        if opening["column"][0] <= x <= opening["column"][1]:
            return index
    return None


# terminals

def cell_centre(lef, master, location):
    width, height = lef.master_size(master)
    if location[2] in SWAPPED:
        width, height = height, width
    return location[0] + lef.to_dbu(width / 2), location[1] + lef.to_dbu(height / 2)


def net_kind(name, net, layout):
    if net["use"] == "CLOCK":
        return "clock"
    kinds = set()
    for instance, pin in net["terminals"]:
        if instance == "PIN":
            continue
        master = layout.components.get(instance, (None, None))[0] or ""
        if pin in CLOCK_PINS or (pin in LATCH_CLOCK_PINS and LATCH_MASTERS.match(master)):
            kinds.add("clock")
        elif pin in RESET_PINS:
            kinds.add("reset")
    if "clock" in kinds or CLOCK_NAMES.search(name):
        return "clock"
    if "reset" in kinds or RESET_NAMES.search(name):
        return "reset"
    return "signal"


def count_crossings(layout, lef, openings, edge, channel, members, srams):
    """Per opening: the nets with terminals in it and south of the row, and the wiring that passes.

    A terminal is an opening's index, ROW for an sram pin or a pin over an sram, or None south of the edge.
    An sram pin faces south at the sram's lower edge, above the row edge, so a net from an opening to
    the srams alone can run along the halo and need not cross. A routed net goes through an opening
    when it has wires both between the sram bodies above their lower edge and south of the row edge,
    because the router also crosses the row edge under a halo and turns into the opening above it.
    """
    blocks = {sram["name"] for sram in srams}
    floor = min(sram["body"][1] for sram in srams)
    placed_cells = [name for name, (master, location) in layout.components.items()
                    if location is not None and name not in blocks]
    unplaced = len(layout.components) - len(blocks) - len(placed_cells)
    before_placement = not placed_cells
    if not before_placement and unplaced:
        raise RowError(f"{layout.path}: {unplaced} cells are not placed, though {len(placed_cells)} are")

    # place of every terminal
    where = {}
    stray = []
    for name, (master, location) in layout.components.items():
        if name in blocks:
            where[name] = ROW
        elif before_placement:
            where[name] = channel if name in members else None
        else:
            # a cell that straddles the edge has its pins within reach from below
            x = cell_centre(lef, master, location)[0]
            if location[1] < edge:
                where[name] = None
            else:
                where[name] = opening_at(openings, x)
                if where[name] is None:
                    where[name] = ROW
                    stray.append(name)
    pin_where = {}
    for name, location in layout.pins.items():
        if location is None:
            raise RowError(f"{layout.path}: pin {name} is not placed")
        if location[1] < edge:
            pin_where[name] = None
        else:
            index = opening_at(openings, location[0])
            pin_where[name] = ROW if index is None else index

    results = [{"nets": {}, "pass": set(), "wired": set(), "layers": {}} for _ in openings]
    over = {sram["label"]: set() for sram in srams}
    for name, net in layout.nets.items():
        places = []
        for instance, pin in net["terminals"]:
            if instance == "PIN":
                if pin not in pin_where:
                    raise RowError(f"{layout.path}: net {name} reaches pin {pin}, which is not in PINS")
                places.append(pin_where[pin])
            elif instance in where:
                places.append(where[instance])
            else:
                raise RowError(f"{layout.path}: net {name} reaches {instance}, which is not in COMPONENTS")
        inside = {place for place in places if place not in (None, ROW)}
        if None in places:
            for index in inside:
                results[index]["nets"][name] = net_kind(name, net, layout)

        # wiring between the srams, and south of the row
        below = False
        columns = {}
        for layer, x0, y0, x1, y1 in net["segments"]:
            low, high = min(y0, y1), max(y0, y1)
            west, east = min(x0, x1), max(x0, x1)
            below = below or low < edge
            if high <= floor:
                continue
            for sram in srams:
                body = sram["body"]
                if layer == STRAP_LAYER and west < body[2] and east > body[0] and low > body[1] and high < body[3]:
                    over[sram["label"]].add(name)
            for index, opening in enumerate(openings):
                span = opening["span"]
                if east >= span[0] and west <= span[1]:
                    layers = columns.setdefault(index, set())
                    if west == east and low < floor:
                        layers.add(layer)
        for index, layers in columns.items():
            if index not in inside:
                results[index]["pass"].add(name)
            if below:
                results[index]["wired"].add(name)
                for layer in layers:
                    results[index]["layers"].setdefault(layer, set()).add(name)
    return results, over, before_placement, stray


# capacity

def capacity(layout, layers, adjustments, openings, edge, top):
    rows = []
    for opening in openings:
        span = opening["span"]
        row = {}
        for name in VERTICAL_LAYERS + HORIZONTAL_LAYERS:
            vertical = layers[name]["direction"] == "VERTICAL"
            key = (name, "X" if vertical else "Y")
            if key not in layout.tracks:
                raise RowError(f"{layout.path}: no TRACKS {key[1]} for {name}")
            low, high = span if vertical else (edge, top)
            count = sum(1 for track in layout.tracks[key] if low < track < high)
            row[name] = (count, math.floor(count * (1 - adjustments.get(name, 0.0))))
        rows.append(row)
    return rows


def strap_places(layout, settings, sram, layer):
    """Strap centres and widths over an sram, in dbu, from the DEF or else from the grid settings."""
    body = sram["body"]
    found = [(y, width) for y, width, west, east in layout.straps
             if body[1] <= y <= body[3] and west < body[2] and east > body[0]]
    if found:
        return found, "SPECIALNETS"
    try:
        width = round(float(settings["sram_strap_width"]) * layout.dbu)
        pitch = round(float(settings["sram_strap_pitch"]) * layout.dbu)
    except KeyError as error:
        raise RowError(f"no Metal5 straps in {layout.path} and no setting {error} to stand in for them")
    # one VDD and one VSS strap per pitch, the first a quarter pitch up, as the grid stage sets them
    places = []
    y = body[1] + pitch // 4
    while y <= body[3]:
        places.append((y, width))
        y += pitch // 2
    return places, "settings"


def free_strap_tracks(layout, layers, settings, adjustments, sram):
    layer = layers[STRAP_LAYER]
    straps, source = strap_places(layout, settings, sram, layer)
    wire = round(layer.get("width", 0.0) * layout.dbu)
    body = sram["body"]
    free = 0
    for track in layout.tracks[(STRAP_LAYER, "Y")]:
        if not body[1] < track < body[3]:
            continue
        blocked = any(abs(track - y) < width / 2 + strap_spacing(layer, width / layout.dbu) * layout.dbu + wire / 2
                      for y, width in straps)
        free += not blocked
    return free, math.floor(free * (1 - adjustments.get(STRAP_LAYER, 0.0))), len(straps), source


# report

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def layout_rows(args, lef, layers, settings, adjustments, core, plan_srams, regions, def_path):
    layout = Layout(def_path)
    srams, openings, edge, top = openings_of(core, [dict(sram) for sram in plan_srams], lef, layout)

    # the channel is the opening that holds the fence
    fence = regions[CHANNEL_REGION]["box"]
    channel = opening_at(openings, fence[0])
    if channel is None or opening_at(openings, fence[2]) != channel or fence[1] < edge:
        raise RowError(f"{args.plan}: the {CHANNEL_REGION} fence {fence} is not inside an opening of the "
                       f"sram row above y {edge}")
    if CHANNEL_REGION in layout.regions and list(layout.regions[CHANNEL_REGION]) != fence:
        raise RowError(f"{def_path}: the {CHANNEL_REGION} fence is {list(layout.regions[CHANNEL_REGION])}, "
                       f"the plan has {fence}")
    members = set(regions[CHANNEL_REGION]["members"])
    missing = sorted(name for name in members if name not in layout.components)
    if missing:
        raise RowError(f"{def_path}: {len(missing)} members of the {CHANNEL_REGION} fence are not in the DEF, "
                       f"such as {missing[0]}")

    results, over, before_placement, stray = count_crossings(layout, lef, openings, edge, channel, members, srams)
    tracks = capacity(layout, layers, adjustments, openings, edge, top)
    stage = "pins placed" if before_placement else ("routed" if layout.routed else "placed")
    name = Path(def_path).name

    rows = []
    for index, opening in enumerate(openings):
        nets = results[index]["nets"]
        kinds = list(nets.values())
        vertical = sum(tracks[index][layer][1] for layer in VERTICAL_LAYERS)
        horizontal = "/".join(str(tracks[index][layer][1]) for layer in HORIZONTAL_LAYERS)
        label = opening["label"] + (" (channel)" if index == channel else "")
        width = (opening["span"][1] - opening["span"][0]) / layout.dbu
        wired = str(len(results[index]["wired"])) if layout.routed else "no wires"
        passing = str(len(results[index]["pass"])) if layout.routed else "no wires"
        rows.append([f"{name} ({stage})", label, f"{width:.2f}", len(nets), kinds.count("signal"),
                     kinds.count("clock"), kinds.count("reset"), wired, passing, vertical,
                     f"{len(nets) / vertical:.2f}" if vertical else "no tracks", horizontal])

    notes = [f"{name}: row edge at y {edge / layout.dbu:.2f} um"]
    for sram in srams:
        free, usable, straps, source = free_strap_tracks(layout, layers, settings, adjustments, sram)
        routed = f", {len(over[sram['label']])} nets routed over it" if layout.routed else ""
        notes.append(f"{name}: Metal5 over {sram['label']} has {straps} straps ({source}), {free} free tracks, "
                     f"{usable} after the adjustment{routed}")
    intruders = []
    blocks = {sram["name"] for sram in srams}
    for cell, (master, location) in layout.components.items():
        if location is None or cell in members or cell in blocks or FILL_MASTERS.match(master):
            continue
        x, y = cell_centre(lef, master, location)
        if fence[0] <= x <= fence[2] and fence[1] <= y <= fence[3]:
            intruders.append(cell)
    if intruders:
        notes.append(f"{name}: {len(intruders)} cells that are not members of the {CHANNEL_REGION} fence "
                     f"are placed inside it, such as {sorted(intruders)[0]}")
    if stray:
        notes.append(f"{name}: {len(stray)} cells are placed over the row outside the openings, such as {stray[0]}")
    for index, opening in enumerate(openings):
        if layout.routed:
            counts = ", ".join(f"{layer} {len(names)}" for layer, names in sorted(results[index]["layers"].items()))
            notes.append(f"{name}: layers up into {opening['label']}: {counts or 'none'}")
        if args.list:
            for net, kind in sorted(results[index]["nets"].items()):
                notes.append(f"{name}: {opening['label']} {kind} {net}")
            for net in sorted(results[index]["pass"]):
                notes.append(f"{name}: {opening['label']} passes {net}")
    return rows, notes


def report(args):
    lef = Lef(args.lef)
    layers = read_layers(args.lef[0])
    try:
        settings = read_settings(args.settings)
        words = split_list(settings["layer_adjustments"])
        adjustments = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    except OSError as error:
        raise RowError(f"cannot read {error.filename}: {error.strerror}")
    except KeyError as error:
        raise RowError(f"{', '.join(args.settings)}: no setting {error}")
    except (TclError, ValueError) as error:
        raise RowError(str(error))
    core, srams, regions = read_plan(args.plan)

    header = ["Layout", "Opening", "Width (um)", "Nets", "Signal", "Clock", "Reset", "Routed through",
              "Pass along", "Tracks Metal2 + Metal4", "Nets per track", "Tracks Metal1/3/5"]
    rows = []
    notes = []
    for def_path in args.layout:
        more_rows, more_notes = layout_rows(args, lef, layers, settings, adjustments, core, srams, regions, def_path)
        rows += more_rows
        notes += more_notes
    return table(header, rows) + "\n\n" + "\n".join(notes) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="floorplan plan with the srams, halos and regions")
    parser.add_argument("--def", dest="layout", required=True, action="append",
                        help="DEF with the pins placed, or placed or routed, repeated")
    parser.add_argument("--lef", required=True, action="append",
                        help="LEF file, repeated; the first is the tech LEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings with the layer adjustments, a later file overriding an earlier one")
    parser.add_argument("--list", action="store_true", help="also list the nets of each opening")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    try:
        text = report(args)
    except (RowError, DesignError) as error:
        print(f"row_crossings: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"row_crossings: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
