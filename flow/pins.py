#!/usr/bin/env python3
"""Pin places from the pin order and the floorplan plan, for flow/pins.tcl."""

import argparse
import re
import sys
from collections import Counter

from design_data import DesignError, Lef, Netlist
from tcl_file import TclError, read_sets, read_settings, split_list, tcl_round, write_sets
from floorplan import FloorplanError, numbers, sram_entries


def read_order(path):
    """Ports of each edge segment, buses expanded, in file order."""
    order = {}
    for number, line in enumerate(open(path), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = split_list(line, f"{path}:{number}")
        if len(words) != 3:
            raise FloorplanError(f"{path}:{number}: expected an edge, a segment and a port")
        edge, segment, port = words
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            ports = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports = [port]
        order.setdefault((edge, segment), []).extend(ports)
    return order


def plan(settings, order, netlist, lef, floorplan):
    number = numbers(settings)
    halo = number["macro_halo"]

    # every port exactly once
    listed = Counter(port for ports in order.values() for port in ports)
    for port in netlist.port_bits:
        if listed[port] != 1:
            raise FloorplanError(f"port {port} is listed {listed[port]} times in the pin order")
    unknown = sorted(set(listed) - set(netlist.port_bits))
    if unknown:
        raise FloorplanError(f"the pin order lists ports that the netlist lacks: {' '.join(unknown)}")

    # the floorplan as the database holds it, on its grid
    def grid(value):
        return tcl_round(float(value) * lef.dbu) / lef.dbu

    die = [grid(value) for value in split_list(floorplan["plan_die"])]
    core = [grid(value) for value in split_list(floorplan["plan_core"])]
    boxes = {}
    for placement in split_list(floorplan["plan_srams"]):
        label, name, x, y, orientation = split_list(placement)
        if orientation not in ("R0", "MX", "MY", "R180"):
            raise FloorplanError(f"sram {label} is turned to {orientation}")
        master = netlist.masters.get(name.replace("\\", ""))
        if master is None:
            raise FloorplanError(f"sram {label} is {name}, which the netlist lacks")
        width, height = lef.master_size(master)
        x0, y0 = grid(x), grid(y)
        boxes[label] = (x0, y0, grid(x0 + width), grid(y0 + height))
    sram_y0 = core[3]
    for box in boxes.values():
        sram_y0 = min(sram_y0, box[1])

    # the channel lies between the srams on either side of it in the row
    entries = sram_entries(settings)
    at = entries.index("channel")
    west_box = boxes[entries[at - 1][0]]
    east_box = boxes[entries[at + 1][0]]
    channel = (west_box[2] + halo, east_box[0] - halo)
    centre = (core[0] + core[2]) / 2
    centre_segment = number["centre_segment"]
    segments = {
        ("north", "channel"): (channel[0], channel[1], die[3]),
        ("south", "centre"): (centre - centre_segment / 2, centre + centre_segment / 2, die[1]),
        ("west", "logic"): (core[1], sram_y0 - halo, die[0]),
        ("east", "logic"): (core[1], sram_y0 - halo, die[2]),
    }

    # each segment's pins centred, on tracks
    pins = []
    for key, ports in order.items():
        if key not in segments:
            raise FloorplanError(f"the pin order names the segment {' '.join(key)}, which the floorplan lacks")
        edge, segment = key
        low, high, side = segments[key]
        count = len(ports)
        pitch = min(number["pin_pitch"], (high - low) / count)
        start = (low + high) / 2 - pitch * (count - 1) / 2
        if edge in ("north", "south"):
            layer = settings["pin_layer_vertical"]
            track = number["track_pitch_x"]
        else:
            layer = settings["pin_layer_horizontal"]
            track = number["track_pitch_y"]
        position = start
        for port in ports:
            along = tcl_round(position / track) * track
            x, y = (along, side) if edge in ("north", "south") else (side, along)
            pins.append([port, edge, segment, layer, x, y])
            position = position + pitch
    print(f"pins: {len(pins)} pins on {len(order)} segments, channel {channel[0]:.2f} to {channel[1]:.2f} um")
    return {"plan_pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--floorplan", required=True, help="plan written by flow/floorplan.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        values = plan(settings, read_order(args.pin_order), Netlist(args.netlist, settings["design"]),
                      Lef(args.lef), read_sets(args.floorplan))
    except KeyError as error:
        print(f"pins: no entry {error} in the settings or the floorplan plan", file=sys.stderr)
        return 1
    except (DesignError, FloorplanError, TclError) as error:
        print(f"pins: {error}", file=sys.stderr)
        return 1
    write_sets(args.out, [f"written by flow/pins.py from {args.pin_order} and {args.floorplan}"], values)
    return 0


if __name__ == "__main__":
    sys.exit(main())
