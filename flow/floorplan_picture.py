#!/usr/bin/env python3
"""Draw the floorplan of a routed DEF: cells by unit, SRAMs, regions, straps and pin groups."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# units by instance name; cells without a unit in their name take the unit of
# the cells they share nets with
UNITS = [
    ("lanes", ["u_lane[[]*"], 0x1f77b4),
    ("searcher", ["u_search.*", "u_search_code.*"], 0x17becf),
    ("capture, CB ports", ["u_capture.*", "u_port0.*", "u_port1.*"], 0x2ca02c),
    ("finger engine", ["u_finger.*", "u_finger_code.*"], 0xff7f0e),
    ("link, commands", ["u_link.*", "u_cmd.*", "u_core_reset.*", "u_fab_reset.*"], 0x9467bd),
    ("energy, peak", ["u_energy.*", "u_peak.*", "u_grid[[]*"], 0xd62728),
    ("clock tree", ["clkbuf_*", "clk_*"], 0x202020),
]
OTHER_COLOR = 0xc7c7c7
NOT_DRAWN = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")

PIN_GROUPS = [
    ("sample", ["smp_*", "clk_core", "rst_core_n"], 0x2ca02c),
    ("symbol", ["sym_*"], 0xff7f0e),
    ("link", ["cmd_*", "rpt_*", "clk_fab", "rst_fab_n"], 0x9467bd),
    ("scan", ["scan_*"], 0x202020),
]

SRAM_COLOR = 0x000000
REGION_COLOR = 0x505050
STRAP_COLOR = 0x8c6d1f
TEXT_COLOR = 0x000000

# widest spread of a net through which a unit is passed on; wider nets are
# clocks, resets and enables that join every unit
UNIT_NET_LIMIT = 16
UNIT_ROUNDS = 30

# gaps between cells of one unit that are closed in the picture
CELL_GAP = 5.0

PIN_MARK = 20.0
TEXT_HEIGHT = 34.0
LEGEND_BOX = 30.0


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"floorplan picture: no {name} section in the DEF")
    return match.group(1)


def read_lef_masters(paths):
    sizes = {}
    blocks = set()
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, blocks


def read_sram_labels(settings):
    text = open(settings).read()
    match = re.search(r"^set sram_row \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"floorplan picture: no sram_row in {settings}")
    words = [word for word in match.group(1).split() if word != "channel"]
    # tcl's escaped brackets become fnmatch's bracket classes
    glob = {"\\[": "[[]", "\\]": "[]]"}
    patterns = [re.sub(r"\\[][]", lambda match: glob[match.group(0)], words[i + 2].strip("{}"))
                for i in range(0, len(words), 3)]
    return list(zip(words[0::3], patterns))


class RoutedDef:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = db.DBox(*(int(value) / self.dbu for value in die.groups()))

        self.components = {}
        place = re.compile(r"^ +- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
        for name, master, x, y, orient in place.findall(section(text, "COMPONENTS")):
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)

        self.regions = {}
        for name, coordinates in re.findall(r"^ +- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", section(text, "REGIONS"), re.M):
            values = [int(value) / self.dbu for value in re.findall(r"-?\d+", coordinates)]
            self.regions[name] = [db.DBox(*values[i:i + 4]) for i in range(0, len(values), 4)]

        self.pins = []
        pin = re.compile(r"^ +- (\S+) .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                         r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
        for item in section(text, "PINS").split(";"):
            if not item.strip() or "USE POWER" in item or "USE GROUND" in item:
                continue
            match = pin.search(item)
            if not match:
                raise SystemExit(f"floorplan picture: unread pin in the DEF: {item.split()[:2]}")
            name = unescape(match.group(1))
            x, y = (int(value) / self.dbu for value in match.group(6, 7))
            self.pins.append((name, x, y))

        # straps and rings on the two top metals, never the vias
        self.straps = []
        stripe = re.compile(r"(?:ROUTED|NEW) TopMetal[12] (\d+) \+ SHAPE (?:STRIPE|RING) "
                            r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
        for width, x0, y0, x1, y1 in stripe.findall(section(text, "SPECIALNETS")):
            if int(width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            self.straps.append(box * (1.0 / self.dbu))

        self.nets = []
        for item in section(text, "NETS").split(";\n"):
            connections = item.split("+", 1)[0]
            members = [unescape(name) for name, _ in re.findall(r"\( (\S+) (\S+) \)", connections) if name != "PIN"]
            if members:
                self.nets.append(members)


def unit_of_name(name):
    for index, (_, patterns, _) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


def assign_units(layout, blocks):
    units = {}
    for name, (master, *_) in layout.components.items():
        if master not in blocks and not NOT_DRAWN.match(master):
            units[name] = unit_of_name(name)

    neighbours = defaultdict(set)
    for members in layout.nets:
        if len(members) > UNIT_NET_LIMIT:
            continue
        for name in members:
            neighbours[name].update(members)

    # each round takes the most common unit among the neighbours, the first
    # listed on a tie
    for _ in range(UNIT_ROUNDS):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = Counter(units.get(other) for other in neighbours[name])
            votes.pop(None, None)
            if votes:
                found[name] = max(votes, key=lambda unit: (votes[unit], -unit))
        if not found:
            break
        units.update(found)
    return units


def add_text(shapes, text, x, y, height, align="left"):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    box = region.bbox()
    dx = {"left": 0, "centre": -box.width() / 2, "right": -box.width()}[align]
    region.move(int(round(x * 1000 + dx)), int(round(y * 1000 - box.height() / 2)))
    shapes.insert(region)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_masters(args.lef)
    layout = RoutedDef(args.def_file)
    units = assign_units(layout, blocks)

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("floorplan")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    die = layout.die
    shapes("die").insert(die)

    # cells by unit, merged into areas
    areas = defaultdict(db.Region)
    counts = Counter()
    for name, unit in units.items():
        master, x, y, orient = layout.components[name]
        if master not in sizes:
            raise SystemExit(f"floorplan picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        key = "other" if unit is None else f"unit{unit}"
        areas[key].insert(db.Box(db.DBox(x, y, x + width, y + height) * (1 / picture.dbu)))
        counts[key] += 1
    gap = int(round(CELL_GAP / 2 / picture.dbu))
    for key, area in areas.items():
        shapes(key).insert(area.sized(gap).sized(-gap))
    print("floorplan picture: cells " + "; ".join(
        f"{UNITS[int(key[4:])][0] if key != 'other' else 'other'} {count}" for key, count in sorted(counts.items())))

    # srams, outlined and labelled
    rows = [path for path in args.settings if re.search(r"^set sram_row ", open(path).read(), re.M)]
    for label, pattern in read_sram_labels(rows[-1] if rows else args.settings[-1]):
        found = [name for name, (master, *_) in layout.components.items()
                 if master in blocks and fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            raise SystemExit(f"floorplan picture: {len(found)} SRAMs match {pattern}")
        master, x, y, _ = layout.components[found[0]]
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        shapes("sram").insert(box)
        add_text(shapes("text"), label, box.center().x, box.center().y, TEXT_HEIGHT * 1.5, "centre")

    # fences and lane regions
    for name, boxes in layout.regions.items():
        for box in boxes:
            shapes("region").insert(box)
    if "sample_channel" in layout.regions:
        box = layout.regions["sample_channel"][0]
        add_text(shapes("text"), "channel", box.center().x, box.center().y, TEXT_HEIGHT * 0.8, "centre")

    # power straps
    for box in layout.straps:
        shapes("straps").insert(box)

    # pins as marks outside the edge they sit on
    pin_counts = Counter()
    for name, x, y in layout.pins:
        group = next((index for index, (_, patterns, _) in enumerate(PIN_GROUPS)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if group is None:
            raise SystemExit(f"floorplan picture: pin {name} is in no pin group")
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        half = 2.0
        mark = {
            "west": db.DBox(die.left - PIN_MARK, y - half, die.left, y + half),
            "east": db.DBox(die.right, y - half, die.right + PIN_MARK, y + half),
            "south": db.DBox(x - half, die.bottom - PIN_MARK, x + half, die.bottom),
            "north": db.DBox(x - half, die.top, x + half, die.top + PIN_MARK),
        }[edge]
        shapes(f"pins{group}").insert(mark)
        pin_counts[PIN_GROUPS[group][0]] += 1
    print("floorplan picture: pins " + "; ".join(f"{name} {count}" for name, count in pin_counts.items()))

    # legend under the die, in two rows
    entries = [(f"unit{index}", name, color) for index, (name, _, color) in enumerate(UNITS)]
    if counts["other"]:
        entries.append(("other", "other", OTHER_COLOR))
    entries += [(f"pins{index}", f"{name} pins", color) for index, (name, _, color) in enumerate(PIN_GROUPS)]
    entries.append(("straps", "TopMetal1/2 straps", STRAP_COLOR))
    per_row = (len(entries) + 1) // 2
    step = die.width() / per_row
    for index, (key, name, color) in enumerate(entries):
        x = die.left + (index % per_row) * step
        y = die.bottom - 2.5 * PIN_MARK - LEGEND_BOX - (index // per_row) * 1.8 * LEGEND_BOX
        shapes(key).insert(db.DBox(x, y, x + LEGEND_BOX, y + LEGEND_BOX))
        add_text(shapes("text"), name, x + 1.4 * LEGEND_BOX, y + LEGEND_BOX / 2, TEXT_HEIGHT * 0.8)
    bottom = die.bottom - 2.5 * PIN_MARK - 3 * LEGEND_BOX

    # drawing order: cells, then regions, straps, srams, pins and text
    styles = {"die": (0xffffff, 0x000000, 0, 1)}
    for index, (_, _, color) in enumerate(UNITS):
        styles[f"unit{index}"] = (color, color, 0, 0)
    styles["other"] = (OTHER_COLOR, OTHER_COLOR, 0, 0)
    styles["region"] = (REGION_COLOR, REGION_COLOR, 1, 1)
    styles["straps"] = (STRAP_COLOR, STRAP_COLOR, 2, 0)
    styles["sram"] = (0xffffff, SRAM_COLOR, 1, 2)
    for index, (_, _, color) in enumerate(PIN_GROUPS):
        styles[f"pins{index}"] = (color, color, 0, 0)
    styles["text"] = (TEXT_COLOR, TEXT_COLOR, 0, 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (fill, frame, dither, width) in styles.items():
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layers[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 2 * PIN_MARK
    target = db.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)
    print(f"floorplan picture: {args.out}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
