#!/usr/bin/env python3
"""Die, copies, top pins, supply trunks and nets of the three-copy test top."""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from tcl_file import TclError, read_settings, split_list, write_sets  # noqa: E402

EDGES = ("north", "south", "west", "east")
MIRRORED_EDGE = {"north": "north", "south": "south", "west": "east", "east": "west"}


class PlanError(Exception):
    pass


def microns(value):
    """A length in nm as microns, without trailing zeros."""
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def nm(text, where):
    value = float(text) * 1000
    if abs(value - round(value)) > 1e-6:
        raise PlanError(f"{where}: {text} um is below 1 nm")
    return int(round(value))


def ceil_to(value, step):
    return -(-value // step) * step


def read_tech(path):
    """Routing and cut layers of the technology LEF, in nm."""
    tech = {"layers": {}, "vias": {}, "grid": None}
    layer = None
    via = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if via is not None:
            if words[:2] == ["END", via["name"]]:
                tech["vias"][via["name"]] = via
                via = None
            elif words[0] == "LAYER":
                via["layer"] = words[1]
            elif words[0] == "RECT":
                via["rects"].append((via["layer"], *(nm(word, f"{path}:{number}") for word in words[1:5])))
            continue
        if words[0] == "MANUFACTURINGGRID":
            tech["grid"] = nm(words[1], f"{path}:{number}")
        elif words[0] == "LAYER" and len(words) == 2 and layer is None and not line.startswith(" "):
            layer = {"name": words[1]}
        elif layer is not None and words[:2] == ["END", layer["name"]]:
            tech["layers"][layer["name"]] = layer
            layer = None
        elif layer is not None and words[0] in ("TYPE", "DIRECTION") and len(words) == 2:
            layer[words[0].lower()] = words[1]
        elif layer is not None and words[0] in ("PITCH", "OFFSET", "WIDTH") and len(words) == 2:
            layer[words[0].lower()] = nm(words[1], f"{path}:{number}")
        elif layer is not None and words[0] == "SPACING" and len(words) == 2:
            layer["spacing"] = nm(words[1], f"{path}:{number}")
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = {"name": words[1], "layer": None, "rects": []}
    if tech["grid"] is None:
        raise PlanError(f"{path}: no MANUFACTURINGGRID")
    return tech


def read_block(path, master):
    """Size, signal pins and supply pin shapes of the block's abstract, in nm."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}$", text, re.S | re.M)
    if not macro:
        raise PlanError(f"{path}: no macro {master}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise PlanError(f"{path}: macro {master} has no SIZE")
    block = {"width": nm(size.group(1), path), "height": nm(size.group(2), path), "pins": {}, "supplies": {}}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        rects = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise PlanError(f"{path}: unread shape of pin {name}: {line.strip()}")
                rects.append((layer, *(nm(word, f"{path} pin {name}") for word in words[1:])))
        if not rects or not direction:
            raise PlanError(f"{path}: pin {name} has no shape or no direction")
        if use and use.group(1) in ("POWER", "GROUND"):
            block["supplies"][name] = rects
        else:
            if len(rects) != 1:
                raise PlanError(f"{path}: signal pin {name} has {len(rects)} shapes")
            block["pins"][name] = {"direction": direction.group(1).lower(), "shape": rects[0]}
    if not block["pins"] or sorted(block["supplies"]) != ["VDD", "VSS"]:
        raise PlanError(f"{path}: macro {master} needs signal pins and the supply pins VDD and VSS")
    return block


def read_pin_order(path):
    """Edge of every port of the pin order, buses expanded."""
    edges = {}
    for number, line in enumerate(open(path), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in EDGES:
            raise PlanError(f"{path}:{number}: expected an edge, a segment and a port")
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", words[2])
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            ports = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports = [words[2]]
        for port in ports:
            edges[port] = words[0]
    return edges


def read_platform_tracks(path):
    tracks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "make_tracks" or len(words) != 10:
            raise PlanError(f"{path}:{number}: unread line: {line.strip()}")
        options = dict(zip(words[2::2], words[3::2]))
        try:
            tracks[words[1]] = {axis: (nm(options[f"-{axis}_offset"], path), nm(options[f"-{axis}_pitch"], path))
                                for axis in ("x", "y")}
        except KeyError as error:
            raise PlanError(f"{path}:{number}: no option {error}")
    return tracks


def pin_edge(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touches = [edge for edge, test in (("north", y1 == height), ("south", y0 == 0),
                                       ("west", x0 == 0), ("east", x1 == width)) if test]
    if len(touches) != 1:
        raise PlanError(f"pin shape {shape} does not lie on exactly one edge")
    return touches[0]


def layer_range(tech, text):
    names = [name for name, layer in tech["layers"].items() if layer.get("type") == "ROUTING"]
    low, high = text.split("-")
    if low not in names or high not in names:
        raise PlanError(f"unknown layers in {text}")
    return names[names.index(low):names.index(high) + 1]


def plan(settings, tech, block, order, platform_tracks, names):
    """The placement of the copies named north to south, each with its orientation."""
    grid = tech["grid"]
    width = block["width"]
    height = block["height"]
    pitch_x = nm(settings["track_pitch_x"], "track_pitch_x")
    pitch_y = nm(settings["track_pitch_y"], "track_pitch_y")
    clearance = int(settings["clearance_tracks"]) * pitch_y
    exit_pitch = int(settings["exit_pitch_tracks"]) * pitch_y
    share = float(settings["track_share"])
    layers = layer_range(tech, settings["top_signal_layers"])
    horizontal = [name for name in layers if tech["layers"][name].get("direction") == "HORIZONTAL"]
    trunk_layer = tech["layers"][settings["trunk_layer"]]
    trunk_width = nm(settings["trunk_width"], "trunk_width")
    trunk_spacing = trunk_layer["spacing"]
    via = tech["vias"].get(settings["trunk_via"])
    if via is None:
        raise PlanError(f"the technology LEF has no via {settings['trunk_via']}")
    cut_layer = next(tech["layers"][rect[0]] for rect in via["rects"] if tech["layers"][rect[0]].get("type") == "CUT")
    via_metal = max(rect[3] - rect[1] for rect in via["rects"] if rect[0] != cut_layer["name"])
    via_pitch = cut_layer["width"] + cut_layer["spacing"]
    figures = []

    # the block as the hand-off gives it
    for name, pin in block["pins"].items():
        edge = pin_edge(pin["shape"], width, height)
        pin["edge"] = edge
        if order.get(name) != edge:
            raise PlanError(f"pin {name} lies on the {edge} edge of the abstract, the pin order has {order.get(name)}")
    missing = sorted(set(order) - set(block["pins"]))
    if missing:
        raise PlanError(f"the pin order lists pins that the abstract lacks: {' '.join(missing)}")
    for name, length, pitch in (("width", width, pitch_x), ("height", height, pitch_y)):
        if length % pitch:
            raise PlanError(f"the block's {name} of {microns(length)} um is off the {microns(pitch)} um tracks, "
                            "so a mirrored copy would leave them")
    pin_length = {pin["edge"]: (pin["shape"][4] - pin["shape"][2] if pin["edge"] in ("north", "south")
                                else pin["shape"][3] - pin["shape"][1]) for pin in block["pins"].values()}
    # exit pins of the channels take the shape of the block's own side pins
    side_shape = next(pin["shape"] for pin in block["pins"].values() if pin["edge"] in ("west", "east"))
    side_layer = side_shape[0]
    side_size = (side_shape[3] - side_shape[1], side_shape[4] - side_shape[2])
    figures.append(f"block {microns(width)} x {microns(height)} um, {len(block['pins'])} signal pins, "
                   f"tracks every {microns(pitch_x)} um in x and {microns(pitch_y)} um in y")

    # side margins: VSS trunk, VDD trunk, each a trunk spacing from the die edge, the other and the copies
    side = ceil_to(3 * trunk_spacing + 2 * trunk_width, pitch_x)
    figures.append(f"side margin {microns(side)} um: two {settings['trunk_layer']} trunks of {microns(trunk_width)} um "
                   f"and three spacings of {microns(trunk_spacing)} um, up to the {microns(pitch_x)} um tracks")
    end_margin = ceil_to(clearance + max(pin_length["north"], pin_length["south"]), pitch_y)
    figures.append(f"north and south margins {microns(end_margin)} um: a top pin of "
                   f"{microns(max(pin_length['north'], pin_length['south']))} um and {settings['clearance_tracks']} "
                   f"tracks of {microns(pitch_y)} um to the copy")
    die_width = 2 * side + width

    # copies and their pins across the die; their heights follow from the channels
    copies = []
    for name, orientation in names:
        copy = {"name": name, "orientation": orientation, "x": side, "pins": {}}
        for pin_name, pin in block["pins"].items():
            layer, x0, y0, x1, y1 = pin["shape"]
            if orientation == "MY":
                x0, x1 = width - x1, width - x0
                edge = MIRRORED_EDGE[pin["edge"]]
            elif orientation == "R0":
                edge = pin["edge"]
            else:
                raise PlanError(f"copy {name} is turned to {orientation}")
            copy["pins"][pin_name] = {"name": pin_name, "direction": pin["direction"], "layer": layer,
                                      "edge": edge, "x": side + (x0 + x1) // 2, "y_local": (y0 + y1) // 2,
                                      "size": (x1 - x0, y1 - y0)}
        copies.append(copy)

    # Each output on the upper copy's south edge drives a sample input of the
    # lower copy. The inputs are the run along the lower copy's north edge that
    # is nearest the outputs, and outputs and inputs pair off in order along the
    # edges, so that no two of these nets cross.
    channels = []
    link_pattern = settings["link_inputs"]
    link_spacing = nm(settings["link_spacing"], "link_spacing")
    link_tracks = ceil_to(max(tech["layers"][name]["width"] for name in horizontal) + link_spacing, pitch_y) // pitch_y
    for upper, lower in zip(copies, copies[1:]):
        drivers = sorted((pin for pin in upper["pins"].values()
                          if pin["edge"] == "south" and pin["direction"] == "output"), key=lambda pin: pin["x"])
        candidates = sorted((pin for pin in lower["pins"].values() if pin["edge"] == "north"
                             and pin["direction"] == "input" and fnmatch.fnmatchcase(pin["name"], link_pattern)),
                            key=lambda pin: pin["x"])
        if len(candidates) < len(drivers):
            raise PlanError(f"{lower['name']} has {len(candidates)} inputs {link_pattern} on its north edge "
                            f"for the {len(drivers)} outputs of {upper['name']}")
        start = min(range(len(candidates) - len(drivers) + 1),
                    key=lambda first: sum(abs(driver["x"] - sink["x"])
                                          for driver, sink in zip(drivers, candidates[first:first + len(drivers)])))
        links = list(zip(drivers, candidates[start:start + len(drivers)]))
        linked = {id(pin) for pair in links for pin in pair}
        nets = [(upper, pin, "down") for pin in upper["pins"].values() if pin["edge"] == "south" and id(pin) not in linked]
        nets += [(lower, pin, "up") for pin in lower["pins"].values() if pin["edge"] == "north" and id(pin) not in linked]
        exits = {"west": [], "east": []}
        ties = []
        for net in nets:
            west, east = net[1]["x"], die_width - net[1]["x"]
            if west == east:
                ties.append(net)
            else:
                exits["west" if west < east else "east"].append(net)
        for net in ties:
            exits["west" if len(exits["west"]) < len(exits["east"]) else "east"].append(net)
        along = 0
        for x in [0, die_width] + [net[1]["x"] for net in nets] + [pin["x"] for pair in links for pin in pair]:
            count = sum(1 for net in exits["west"] if net[1]["x"] >= x)
            count += sum(1 for net in exits["east"] if net[1]["x"] <= x)
            count += link_tracks * sum(1 for driver, sink in links
                                       if min(driver["x"], sink["x"]) <= x <= max(driver["x"], sink["x"]))
            along = max(along, count)
        routing_tracks = math.ceil(along / (len(horizontal) * share))
        exit_span = max(len(exits["west"]), len(exits["east"])) * exit_pitch
        span = max(routing_tracks * pitch_y, exit_span)
        channel_height = ceil_to(2 * clearance + span, pitch_y)
        name = f"{upper['name']}-{lower['name']}"
        channels.append({"name": name, "upper": upper, "lower": lower, "exits": exits, "links": links,
                         "height": channel_height})
        figures.append(
            f"channel {name} {microns(channel_height)} um: {len(links)} nets from copy to copy "
            f"({links[0][0]['name']} to {links[0][1]['name']} and on), each {link_tracks} tracks wide at a spacing of "
            f"{microns(link_spacing)} um, {len(nets)} to the sides, {len(exits['west'])} west and "
            f"{len(exits['east'])} east, at most {along} tracks along it; {routing_tracks} tracks on "
            f"{' and '.join(horizontal)} at a share of {share} ({microns(routing_tracks * pitch_y)} um) against exit "
            f"pins every {settings['exit_pitch_tracks']} tracks ({microns(exit_span)} um), and {settings['clearance_tracks']} "
            f"tracks of {microns(pitch_y)} um to each copy")

    # heights of the copies and channels, south to north
    y = end_margin
    for index, copy in enumerate(reversed(copies)):
        copy["y"] = y
        for pin in copy["pins"].values():
            pin["y"] = y + pin["y_local"]
        y += height
        if index < len(channels):
            channel = channels[len(channels) - 1 - index]
            channel["y0"] = y
            y += channel["height"]
            channel["y1"] = y
    die_height = y + end_margin
    die = (0, 0, die_width, die_height)
    figures.append(f"die {microns(die_width)} x {microns(die_height)} um, {die_width * die_height / 1e6:.0f} um2")

    # top pins: straight out, or at a channel's end
    top_pins = []
    nets = []

    def net_name(copy, pin):
        return f"{copy['name'].replace('u_', '', 1)}_{pin['name']}"

    def connect(copy, pin, route, top_edge, top_x, top_y, layer, size):
        port = net_name(copy, pin)
        top_pins.append({"port": port, "layer": layer, "x": top_x, "y": top_y, "size": size, "edge": top_edge})
        nets.append({"net": port, "kind": "port", "copy": copy["name"], "pin": pin["name"],
                     "direction": pin["direction"], "copy_edge": pin["edge"], "route": route,
                     "copy_x": pin["x"], "copy_y": pin["y"], "far": port, "far_edge": top_edge,
                     "far_x": top_x, "far_y": top_y, "length": abs(top_x - pin["x"]) + abs(top_y - pin["y"])})

    channel_pins = set()
    for channel in channels:
        for driver, sink in channel["links"]:
            upper, lower = channel["upper"], channel["lower"]
            nets.append({"net": net_name(upper, driver), "kind": "link", "copy": upper["name"], "pin": driver["name"],
                         "direction": driver["direction"], "copy_edge": driver["edge"],
                         "route": f"link {channel['name']}", "copy_x": driver["x"], "copy_y": driver["y"],
                         "far": f"{lower['name']}/{sink['name']}", "far_edge": sink["edge"], "far_x": sink["x"],
                         "far_y": sink["y"], "length": abs(sink["x"] - driver["x"]) + abs(sink["y"] - driver["y"])})
            channel_pins.add((upper["name"], driver["name"]))
            channel_pins.add((lower["name"], sink["name"]))
        for side_name, routed in channel["exits"].items():
            rising = [net for net in routed if net[2] == "up"]
            falling = [net for net in routed if net[2] == "down"]
            west = side_name == "west"
            rising.sort(key=lambda net: net[1]["x"], reverse=not west)
            falling.sort(key=lambda net: net[1]["x"], reverse=west)
            ordered = rising + falling
            span = (len(ordered) - 1) * exit_pitch if ordered else 0
            first = channel["y0"] + (channel["height"] - span) // 2 // pitch_y * pitch_y
            if ordered and (first < channel["y0"] + clearance or first + span > channel["y1"] - clearance):
                raise PlanError(f"the exits of channel {channel['name']} leave its clearance")
            for index, (copy, pin, _) in enumerate(ordered):
                top_x = side_size[0] // 2 if west else die_width - side_size[0] // 2
                connect(copy, pin, f"channel {channel['name']} {side_name}", side_name, top_x,
                        first + index * exit_pitch, side_layer, side_size)
                channel_pins.add((copy["name"], pin["name"]))
    for index, copy in enumerate(copies):
        for pin in copy["pins"].values():
            if (copy["name"], pin["name"]) in channel_pins:
                continue
            edge = pin["edge"]
            if edge == "north" and index != 0 or edge == "south" and index != len(copies) - 1:
                raise PlanError(f"pin {pin['name']} of {copy['name']} faces another copy but is in no channel")
            if edge == "north":
                top = (pin["x"], die_height - pin["size"][1] // 2)
            elif edge == "south":
                top = (pin["x"], pin["size"][1] // 2)
            elif edge == "west":
                top = (pin["size"][0] // 2, pin["y"])
            else:
                top = (die_width - pin["size"][0] // 2, pin["y"])
            connect(copy, pin, "straight", edge, top[0], top[1], pin["layer"], pin["size"])

    edges = {edge: sum(1 for pin in top_pins if pin["edge"] == edge) for edge in EDGES}
    figures.append("top pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in edges.items()))

    # every pin centre on a track of its layer, every place on the manufacturing grid
    def on_track(layer, x, y, tracks):
        if layer not in tracks:
            return False
        direction = tech["layers"][layer]["direction"]
        axis, value = ("x", x) if direction == "VERTICAL" else ("y", y)
        offset, pitch = tracks[layer][axis]
        return (value - offset) % pitch == 0

    top_tracks = {name: {"x": (0, pitch_x), "y": (0, pitch_y)} for name in layer_range(tech, settings["track_layers"])}
    places = [(f"{copy['name']}/{pin['name']}", pin["layer"], pin["x"], pin["y"])
              for copy in copies for pin in copy["pins"].values()]
    places += [(f"port {pin['port']}", pin["layer"], pin["x"], pin["y"]) for pin in top_pins]
    off_track = [place for place in places if not on_track(place[1], place[2], place[3], top_tracks)]
    if off_track:
        raise PlanError(f"{len(off_track)} pin centres off the tracks, such as {off_track[0][0]} on {off_track[0][1]} "
                        f"at {microns(off_track[0][2])} {microns(off_track[0][3])}")
    for copy in copies:
        if copy["x"] % grid or copy["y"] % grid:
            raise PlanError(f"{copy['name']} at {microns(copy['x'])} {microns(copy['y'])} is off the manufacturing grid")
    figures.append(f"pins on tracks: {len(places)} pin centres, every one on a track of its layer")
    for layer in sorted({place[1] for place in places}):
        direction = tech["layers"][layer]["direction"]
        axis = "x" if direction == "VERTICAL" else "y"
        lef_pitch = tech["layers"][layer]["pitch"]
        mine = top_tracks[layer][axis]
        theirs = platform_tracks.get(layer, {}).get(axis)
        count = sum(1 for place in places if place[1] == layer)
        on_theirs = sum(1 for place in places if place[1] == layer and on_track(layer, place[2], place[3], platform_tracks))
        figures.append(f"tracks of {layer} ({direction.lower()}, technology LEF pitch {microns(lef_pitch)} um): top "
                       f"{axis} offset {microns(mine[0])} pitch {microns(mine[1])}, {count} of {count} pins on them; "
                       f"platform file {axis} offset {microns(theirs[0]) if theirs else '-'} pitch "
                       f"{microns(theirs[1]) if theirs else '-'}, {on_theirs} of {count} pins on them")
        if theirs and theirs[1] != lef_pitch:
            figures.append(f"note: the platform's track file steps {layer} by {microns(theirs[1])} um in {axis}, "
                           f"against the technology LEF's {microns(lef_pitch)} um; the top keeps the block's tracks")

    # supplies: trunks the height of the die, stubs from the trunk into the strip at each end of each pin shape
    trunks = {}
    for side_name in ("west", "east"):
        for position, net in enumerate(("VSS", "VDD")):
            inner = trunk_spacing + position * (trunk_width + trunk_spacing)
            x0 = inner if side_name == "west" else die_width - inner - trunk_width
            trunks[(side_name, net)] = (x0, 0, x0 + trunk_width, die_height)
    if trunks[("west", "VDD")][2] + trunk_spacing > side:
        raise PlanError("the trunks do not fit the side margin")
    stubs = []
    vias = []
    for copy in copies:
        for net, shapes in block["supplies"].items():
            for layer, x0, y0, x1, y1 in shapes:
                if layer != settings["stub_layer"] or x1 - x0 <= y1 - y0:
                    raise PlanError(f"supply pin shape of {net} on {layer} is not a horizontal {settings['stub_layer']} strap")
                if copy["orientation"] == "MY":
                    x0, x1 = width - x1, width - x0
                x0 += copy["x"]
                x1 += copy["x"]
                y0 += copy["y"]
                y1 += copy["y"]
                overlap = y1 - y0
                for side_name in ("west", "east"):
                    trunk = trunks[(side_name, net)]
                    if side_name == "west":
                        stub = (trunk[0], y0, x0 + overlap, y1)
                    else:
                        stub = (x1 - overlap, y0, trunk[2], y1)
                    stubs.append((copy["name"], net, side_name, stub))
                    rows = max(1, (y1 - y0 - via_metal) // via_pitch + 1)
                    columns = max(1, (trunk_width - via_metal) // via_pitch + 1)
                    for row in range(rows):
                        for column in range(columns):
                            cx = trunk[0] + (trunk_width - (columns - 1) * via_pitch) // 2 + column * via_pitch
                            cy = y0 + (y1 - y0 - (rows - 1) * via_pitch) // 2 + row * via_pitch
                            vias.append((net, cx - cx % grid, cy - cy % grid))
    supply_pins = []
    for (side_name, net), (x0, y0, x1, y1) in trunks.items():
        supply_pins.append((net, x0, 0, x1, trunk_width))
        supply_pins.append((net, x0, die_height - trunk_width, x1, die_height))
    figures.append(f"supplies: {len(trunks)} trunks, {len(stubs)} stubs into the opened strips, "
                   f"{len(vias)} {settings['trunk_via']} cuts, {len(supply_pins)} top supply pins")

    for kind, label in (("port", "to top pins"), ("link", "from copy to copy")):
        chosen = [net for net in nets if net["kind"] == kind]
        if not chosen:
            continue
        longest = max(chosen, key=lambda net: net["length"])
        figures.append(f"nets {label}: {len(chosen)}, longest {longest['net']} at {microns(longest['length'])} um "
                       f"({longest['route']}), mean {sum(net['length'] for net in chosen) / len(chosen) / 1000:.1f} um, "
                       "as the distance between pin centres")
    return {"die": die, "copies": copies, "top_pins": top_pins, "nets": nets, "channels": channels,
            "trunks": trunks, "stubs": stubs, "vias": vias, "supply_pins": supply_pins, "figures": figures,
            "layers": layers, "tracks": top_tracks, "side": side, "end_margin": end_margin}


def tcl_values(result, settings, design, tech):
    box = lambda values: [microns(value) for value in values]
    return {
        "plan_design": design,
        "plan_master": settings["copy_master"],
        "plan_die": box(result["die"]),
        "plan_signal_layers": settings["top_signal_layers"],
        "plan_link_spacing": [item for name in layer_range(tech, settings["top_signal_layers"])
                              if tech["layers"][name].get("direction") == "HORIZONTAL"
                              for item in (name, microns(nm(settings["link_spacing"], "link_spacing")))],
        "plan_links": [net["net"] for net in result["nets"] if net["kind"] == "link"],
        "plan_tracks": [[layer, microns(tracks["x"][0]), microns(tracks["x"][1]), microns(tracks["y"][0]),
                         microns(tracks["y"][1])] for layer, tracks in result["tracks"].items()],
        "plan_copies": [[copy["name"], copy["orientation"], microns(copy["x"]), microns(copy["y"])]
                        for copy in result["copies"]],
        "plan_copy_pins": [[copy["name"], pin["name"], pin["layer"], microns(pin["x"]), microns(pin["y"])]
                           for copy in result["copies"] for pin in copy["pins"].values()],
        "plan_pins": [[pin["port"], pin["layer"], microns(pin["x"]), microns(pin["y"]), microns(pin["size"][0]),
                       microns(pin["size"][1]), pin["edge"]] for pin in result["top_pins"]],
        "plan_trunk_layer": settings["trunk_layer"],
        "plan_stub_layer": settings["stub_layer"],
        "plan_trunk_via": settings["trunk_via"],
        "plan_trunks": [[net, side, *box(shape)] for (side, net), shape in result["trunks"].items()],
        "plan_stubs": [[copy, net, side, *box(shape)] for copy, net, side, shape in result["stubs"]],
        "plan_vias": [[net, microns(x), microns(y)] for net, x, y in result["vias"]],
        "plan_supply_pins": [[net, *box(shape)] for net, *shape in result["supply_pins"]],
    }


def split_bit(name):
    base, bit = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name).groups()
    return base, None if bit is None else int(bit)


def write_netlist(path, design, master, result, source):
    """Top ports and wires as buses of contiguous bits, copy pins joined bit by bit where a bus is split."""
    signals = {}
    for net in result["nets"]:
        base, bit = split_bit(net["net"])
        kind = net["direction"] if net["kind"] == "port" else "wire"
        entry = signals.setdefault(base, {"kind": kind, "bits": []})
        if entry["kind"] != kind:
            raise PlanError(f"net {net['net']} mixes a {kind} into the {entry['kind']} {base}")
        if bit is not None:
            entry["bits"].append(bit)
    for base, entry in signals.items():
        bits = sorted(entry["bits"])
        if bits and bits != list(range(bits[0], bits[-1] + 1)):
            raise PlanError(f"the top's {entry['kind']} {base} has bits {bits}, which are not contiguous")

    # the net on each copy pin
    on_pin = {}
    for net in result["nets"]:
        on_pin[(net["copy"], net["pin"])] = net["net"]
        if net["kind"] == "link":
            on_pin[tuple(net["far"].split("/", 1))] = net["net"]

    ports = sorted(base for base, entry in signals.items() if entry["kind"] != "wire")
    with open(path + ".tmp", "w") as file:
        file.write(f"// written by testtop/plan.py from {source}\n")
        file.write(f"module {design} (\n")
        file.write(",\n".join(f"  {name}" for name in ports) + ");\n")
        for kind in ("input", "output", "wire"):
            for name in sorted(base for base, entry in signals.items() if entry["kind"] == kind):
                bits = signals[name]["bits"]
                width = f" [{max(bits)}:{min(bits)}]" if bits else ""
                file.write(f"  {kind}{width} {name};\n")
        for copy in result["copies"]:
            buses = {}
            for pin in copy["pins"]:
                base, bit = split_bit(pin)
                buses.setdefault(base, []).append(bit)
            connections = []
            for base in sorted(buses):
                bits = sorted(buses[base], key=lambda bit: -1 if bit is None else bit, reverse=True)
                nets = [on_pin[(copy["name"], base if bit is None else f"{base}[{bit}]")] for bit in bits]
                whole = [split_bit(net) for net in nets]
                if len({name for name, _ in whole}) == 1 and [bit for _, bit in whole] == bits and \
                        sorted(signals[whole[0][0]]["bits"], reverse=True) == [bit for bit in bits if bit is not None]:
                    connections.append(f"    .{base}({whole[0][0]})")
                else:
                    connections.append(f"    .{base}({{{', '.join(nets)}}})")
            file.write(f"\n  {master} {copy['name']} (\n" + ",\n".join(connections) + ");\n")
        file.write("endmodule\n")
    os.replace(path + ".tmp", path)


def write_nets(path, result):
    columns = ["net", "kind", "copy", "pin", "direction", "copy_edge", "route", "copy_x", "copy_y",
               "far", "far_edge", "far_x", "far_y", "length_um"]
    with open(path + ".tmp", "w") as file:
        file.write("\t".join(columns) + "\n")
        for net in sorted(result["nets"], key=lambda net: (net["copy"], net["pin"])):
            file.write("\t".join([net["net"], net["kind"], net["copy"], net["pin"], net["direction"], net["copy_edge"],
                                  net["route"], microns(net["copy_x"]), microns(net["copy_y"]), net["far"],
                                  net["far_edge"], microns(net["far_x"]), microns(net["far_y"]),
                                  microns(net["length"])]) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the block's hand-off abstract")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--platform-tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        tech = read_tech(args.tech_lef)
        block = read_block(args.lef, settings["copy_master"])
        order = read_pin_order(args.pin_order)
        platform_tracks = read_platform_tracks(args.platform_tracks)
        top = plan(settings, tech, block, order, platform_tracks,
                   [("u_copy0", "R0"), ("u_copy1", "MY"), ("u_copy2", "R0")])
        access = plan(settings, tech, block, order, platform_tracks, [("u_copy0", "R0")])
    except KeyError as error:
        print(f"test top plan: no setting {error} in {', '.join(args.settings)}", file=sys.stderr)
        return 1
    except (OSError, PlanError, TclError) as error:
        print(f"test top plan: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    source = f"{args.lef} and {', '.join(args.settings)}"
    for result, design, stem in ((top, settings["top_design"], "plan"), (access, settings["access_design"], "access_plan")):
        write_sets(os.path.join(args.out, f"{stem}.tcl"), [f"written by testtop/plan.py from {source}"],
                   tcl_values(result, settings, design, tech))
        write_netlist(os.path.join(args.out, f"{design}.v"), design, settings["copy_master"], result, args.lef)
    write_nets(os.path.join(args.out, "nets.tsv"), top)
    with open(os.path.join(args.out, "figures.txt"), "w") as file:
        for line in top["figures"]:
            print(f"test top: {line}")
            file.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
