#!/usr/bin/env python3
"""Floorplan of the block from its netlist and the frozen settings, for flow/floorplan.tcl."""

import argparse
import math
import re
import sys

from design_data import DesignError, Lef, Liberty, Netlist, db_name, fanout_endpoints
from tcl_file import TclError, read_settings, split_list, string_match, tcl_round, write_sets

SAMPLE_PORTS = "smp_*"
SRAM_ORIENTATION = "R0"


class FloorplanError(Exception):
    pass


def sram_entries(settings):
    words = split_list(settings["sram_row"], "sram_row")
    entries = []
    while words:
        if words[0] == "channel":
            entries.append("channel")
            words = words[1:]
        else:
            if len(words) < 3:
                raise FloorplanError("sram_row ends inside an entry")
            entries.append(tuple(words[:3]))
            words = words[3:]
    if entries.count("channel") != 1 or "channel" in (entries[0], entries[-1]):
        raise FloorplanError("sram_row needs one channel with srams on both sides")
    return entries


def numbers(settings):
    return {name: float(value) for name, value in settings.items() if re.fullmatch(r"-?\d+(\.\d*)?", value)}


def find_sram(netlist, master, pattern):
    found = [name for name in netlist.instances
             if netlist.masters[name] == master and string_match(pattern, name)]
    if len(found) != 1:
        raise FloorplanError(f"expected one {master} matching {pattern}, found {len(found)}")
    return found[0]


def plan(settings, netlist, lef, liberty):
    # instances in the order of the layout database, which sorts them by name,
    # so that the lanes and the group members are built in the router's order
    instances = sorted(netlist.instances, key=db_name)

    number = numbers(settings)
    core_width = number["core_width"]
    core_height = number["core_height"]
    halo = number["macro_halo"]
    channel_width = number["channel_width"]
    swap_words = split_list(settings["scan_swap"], "scan_swap")
    swap = dict(zip(swap_words[0::2], swap_words[1::2]))
    dbu = lef.dbu

    def scan_area(master):
        return lef.master_area(swap.get(master, master))

    # netlist area
    cell_area = 0.0
    sram_area = 0.0
    scan_growth = 0.0
    for name in instances:
        master = netlist.masters[name]
        if lef.is_block(master):
            sram_area += lef.master_area(master)
        else:
            cell_area += lef.master_area(master)
            scan_growth += scan_area(master) - lef.master_area(master)

    # core size, fixed at RTL freeze
    site_width, row_height = lef.site_size(settings["site"])
    for key, length, pitch in (("core_width", core_width, site_width), ("core_height", core_height, row_height)):
        if abs(length / pitch - tcl_round(length / pitch)) > 1e-6:
            raise FloorplanError(f"the frozen {key} of {settings[key]} um is off the {pitch} um grid")

    # the sram row must fit, with two halos in every gap but the channel
    entries = sram_entries(settings)
    srams = {}
    row_width = channel_width
    for entry in entries:
        if entry == "channel":
            continue
        label, master, pattern = entry
        srams[label] = find_sram(netlist, master, pattern)
        row_width += lef.master_size(master)[0]
    row_width += 2 * halo * (len(srams) - 2)
    if core_width < row_width:
        raise FloorplanError(f"the sram row needs a core of {row_width} um")

    # margins on the site grid, which also keeps the rows on the Metal1 tracks
    margin_x = math.ceil(number["core_margin"] / site_width) * site_width
    margin_y = math.ceil(number["core_margin"] / row_height) * row_height
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    aspect_ratio = number["aspect_ratio"]
    if abs(die_width - aspect_ratio * die_height) > site_width:
        raise FloorplanError(f"the die of {die_width:.2f} x {die_height:.2f} um is not "
                             f"{settings['aspect_ratio']}:1 within one site")
    core_x0 = margin_x
    core_y0 = margin_y
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    print(f"floorplan: cells {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2, srams {sram_area:.0f} um2")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"utilization {(cell_area + scan_growth + sram_area) / (core_width * core_height):.3f}")

    # sram row
    # the srams east of the channel sit flush from the east edge, the channel
    # follows, and those west of it spread from the west edge to the channel
    def snap(value):
        return math.floor(value / site_width) * site_width

    def width_of(label):
        return lef.master_size(netlist.masters[srams[label]])[0]

    def height_of(label):
        return lef.master_size(netlist.masters[srams[label]])[1]

    channel_at = entries.index("channel")
    west = [entry[0] for entry in entries[:channel_at]]
    east = [entry[0] for entry in entries[channel_at + 1:]]

    sram_x = {}
    x = core_x1
    for label in reversed(east):
        x = snap(x - width_of(label))
        sram_x[label] = x
        x = x - 2 * halo
    channel_x1 = x + 2 * halo
    channel_x0 = channel_x1 - channel_width

    west_width = 0.0
    for label in west:
        west_width += width_of(label)
    gap = (channel_x0 - core_x0 - west_width) / max(1, len(west) - 1)
    x = core_x0
    for label in west:
        sram_x[label] = snap(x)
        x = x + width_of(label) + gap

    sram_y0 = core_y1
    placements = []
    for label, name in srams.items():
        y = core_y1 - height_of(label)
        sram_y0 = min(sram_y0, y)
        placements.append([label, db_name(name), sram_x[label], y, SRAM_ORIENTATION])

    # halos
    halos = []
    for label, name in srams.items():
        x0 = sram_x[label]
        y0 = core_y1 - height_of(label)
        halos.append([db_name(name), [max(core_x0, x0 - halo), y0 - halo,
                                      min(core_x1, x0 + width_of(label) + halo), core_y1]])

    # sample channel, for the sample input registers alone
    regions = []
    sample_bits = [bit for bit in netlist.port_bits
                   if netlist.port_bits[bit] == "input" and string_match(SAMPLE_PORTS, bit)]
    sample_registers = sorted(fanout_endpoints(netlist, lef, liberty, sample_bits), key=db_name)
    regions.append(["sample_channel", "EXCLUSIVE",
                    [tcl_round((channel_x0 + halo) * dbu), tcl_round(sram_y0 * dbu),
                     tcl_round((channel_x1 - halo) * dbu), tcl_round(core_y1 * dbu)],
                    [db_name(name) for name in sample_registers]])
    print(f"floorplan: {len(sample_registers)} sample input registers in the channel")

    # lanes, west to east under the read-data band
    lanes = {}
    lane_pattern = re.compile(settings["lane_pattern"])
    for name in instances:
        match = lane_pattern.search(name)
        if match:
            lanes.setdefault(match.group(1), []).append(name)
    if lanes:
        column_end = settings["west_column_end"]
        band_x0 = sram_x[column_end] + width_of(column_end) + halo
        band_y1 = sram_y0 - halo - number["staging_band"]
        slot = (core_x1 - band_x0) / len(lanes)
        lane_area = 0.0
        for names in lanes.values():
            area = 0.0
            for name in names:
                area += scan_area(netlist.masters[name])
            lane_area = max(lane_area, area)
        band_height = math.ceil(lane_area / (slot * number["lane_density"]) / row_height) * row_height
        band_y0 = max(core_y0, band_y1 - band_height)
        for lane, names in lanes.items():
            x0 = band_x0 + int(lane) * slot
            regions.append([f"lane_{lane}", "INCLUSIVE",
                            [tcl_round(x0 * dbu), tcl_round(band_y0 * dbu),
                             tcl_round((x0 + slot) * dbu), tcl_round(band_y1 * dbu)],
                            [db_name(name) for name in names]])
        print(f"floorplan: {len(lanes)} lanes in {slot:.1f} um slots, band {band_y0:.1f} to {band_y1:.1f} um")

    return {
        "plan_die": [0, 0, core_x1 + margin_x, core_y1 + margin_y],
        "plan_core": [core_x0, core_y0, core_x1, core_y1],
        "plan_srams": placements,
        "plan_halos": halos,
        "plan_regions": regions,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        netlist = Netlist(args.netlist, settings["design"])
        values = plan(settings, netlist, Lef(args.lef), Liberty(args.liberty))
    except KeyError as error:
        print(f"floorplan: no setting {error} in {', '.join(args.settings)}", file=sys.stderr)
        return 1
    except (DesignError, FloorplanError, TclError) as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1
    write_sets(args.out, [f"written by flow/floorplan.py from {args.netlist} and {', '.join(args.settings)}"], values)
    return 0


if __name__ == "__main__":
    sys.exit(main())
