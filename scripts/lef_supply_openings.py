#!/usr/bin/env python3
"""Open the block's abstract over its supply pins and the strips from their ends to the outline,
widened by the layer's minimum spacing."""

import argparse
import json
import os
import re
import sys
from decimal import Decimal

import klayout.db as db

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
SUPPLY_USES = ("POWER", "GROUND")


class OpeningError(Exception):
    pass


def to_units(text, units, what):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise OpeningError(f"{what}: {text} is off the grid of 1/{units} um")
    return int(value)


def um(value, units):
    return f"{value / units:.2f}"


def um_text(value, units):
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), units)
    digits = len(str(units)) - 1
    text = f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")
    return sign + text


def read_abstract(lines):
    abstract = {"units": None, "macro": None, "size": None, "pins": {}, "obs": []}
    context = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = context[-1] if context else None
        head = words[0]

        if where is None:
            if head == "UNITS":
                context.append("UNITS")
            elif head == "MACRO":
                if abstract["macro"] is not None:
                    raise OpeningError(f"line {number}: a second macro, {words[1]}")
                abstract["macro"] = words[1]
                context.append("MACRO")

        elif where == "UNITS":
            if head == "DATABASE" and words[1] == "MICRONS":
                abstract["units"] = int(words[2])
            elif head == "END":
                context.pop()

        elif where == "MACRO":
            if head == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise OpeningError(f"line {number}: unread SIZE: {line.strip()}")
                abstract["size"] = (words[1], words[3])
            elif head == "ORIGIN" and (Decimal(words[1]) != 0 or Decimal(words[2]) != 0):
                raise OpeningError(f"line {number}: macro origin {words[1]} {words[2]} is not 0 0")
            elif head == "FOREIGN" and len(words) > 3 and words[2] != ";" and \
                    (Decimal(words[2]) != 0 or Decimal(words[3]) != 0):
                raise OpeningError(f"line {number}: foreign offset {words[2]} {words[3]} is not 0 0")
            elif head == "PIN":
                pin = {"name": words[1], "use": None, "shapes": [], "unread": []}
                abstract["pins"][words[1]] = pin
                context.append("PIN")
            elif head == "OBS":
                layer = None
                context.append("OBS")
            elif head == "END":
                context.pop()

        elif where == "PIN":
            if head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                layer = None
                context.append("PORT")
            elif head == "END":
                context.pop()

        elif where == "PORT":
            match_layer = LAYER.match(line)
            match_rect = RECT.match(line)
            if match_layer:
                layer = match_layer.group(1)
            elif match_rect and layer is not None:
                pin["shapes"].append((layer, match_rect.groups()[1:], number))
            elif head == "END":
                context.pop()
            else:
                pin["unread"].append(number)

        elif where == "OBS":
            match_layer = LAYER.match(line)
            match_rect = RECT.match(line)
            if match_layer:
                layer = match_layer.group(1)
                abstract["obs"].append(("LAYER", layer, number))
            elif match_rect and layer is not None:
                abstract["obs"].append(("RECT", layer, number))
            elif head == "END":
                context.pop()
            else:
                abstract["obs"].append(("UNREAD", layer, number))

    for key in ("units", "macro", "size"):
        if abstract[key] is None:
            raise OpeningError(f"the abstract has no {key}")
    if context:
        raise OpeningError(f"the abstract ends inside {context[-1]}")
    return abstract


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def interval_difference(kept, cut):
    result = []
    for low, high in kept:
        start = low
        for cut_low, cut_high in cut:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                result.append((start, cut_low))
            start = max(start, cut_high)
        if start < high:
            result.append((start, high))
    return result


def subtract(rects, holes):
    """Rectangles covering rects less holes, in bands along y, each band as tall as it can be."""
    edges = sorted({y for rect in rects + holes for y in (rect[1], rect[3])})
    result = []
    current = None
    for low, high in zip(edges, edges[1:]):
        kept = merge_intervals([(r[0], r[2]) for r in rects if r[1] <= low and r[3] >= high])
        cut = merge_intervals([(h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high])
        intervals = interval_difference(kept, cut)
        if current and current[2] == intervals and current[1] == low:
            current[1] = high
            continue
        if current:
            result.extend((x0, current[0], x1, current[1]) for x0, x1 in current[2])
        current = [low, high, intervals] if intervals else None
    if current:
        result.extend((x0, current[0], x1, current[1]) for x0, x1 in current[2])
    return sorted(result, key=lambda rect: (rect[1], rect[0]))


def gds_layer_number(map_path, layer):
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == layer and "NET" in fields[1].split(","):
            return int(fields[2])
    raise OpeningError(f"{map_path} maps no drawing layer for {layer}")


def supply_shapes(abstract, spacings, width, height):
    """Each supply pin shape, the strip from each end to the outline, and the opening over both."""
    shapes = []
    for pin in abstract["pins"].values():
        if pin["use"] not in SUPPLY_USES:
            continue
        if pin["unread"]:
            raise OpeningError(f"supply pin {pin['name']}: unread port line {pin['unread'][0]}")
        if not pin["shapes"]:
            raise OpeningError(f"supply pin {pin['name']} has no shapes")
        for layer, texts, number in pin["shapes"]:
            rect = tuple(to_units(text, abstract["units"], f"line {number}") for text in texts)
            x0, y0, x1, y1 = min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])
            horizontal = x1 - x0 >= y1 - y0
            centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            shape = {
                "net": pin["name"], "layer": layer, "rect": (x0, y0, x1, y1),
                "axis": "horizontal" if horizontal else "vertical",
                "name": f"{pin['name']} {layer} {'horizontal' if horizontal else 'vertical'} "
                        f"{centre / abstract['units']:.2f}",
            }
            if layer not in spacings:
                raise OpeningError(f"supply pin {shape['name']} lies on {layer}, which is not opened")
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                raise OpeningError(f"supply pin {shape['name']} reaches outside the outline")
            if horizontal:
                shape["strips"] = [("west", (0, y0, x0, y1)), ("east", (x1, y0, width, y1))]
            else:
                shape["strips"] = [("south", (x0, 0, x1, y0)), ("north", (x0, y1, x1, height))]
            shape["strips"] = [(end, strip) for end, strip in shape["strips"]
                               if strip[2] > strip[0] and strip[3] > strip[1]]

            # the router reads an obstruction edge on the pin as a short once a strap touches the pin,
            # so the opening also clears the layer's spacing beside the pin and its strips
            spacing = spacings[layer]
            core = [shape["rect"]] + [strip for _, strip in shape["strips"]]
            core = (min(r[0] for r in core), min(r[1] for r in core), max(r[2] for r in core), max(r[3] for r in core))
            opening = (max(0, core[0] - spacing), max(0, core[1] - spacing),
                       min(width, core[2] + spacing), min(height, core[3] + spacing))
            shape["opening"] = opening
            if horizontal:
                parts = [("west strip", (opening[0], opening[1], x0, opening[3])),
                         ("pin shape", (x0, opening[1], x1, opening[3])),
                         ("east strip", (x1, opening[1], opening[2], opening[3]))]
            else:
                parts = [("south strip", (opening[0], opening[1], opening[2], y0)),
                         ("pin shape", (opening[0], y0, opening[2], y1)),
                         ("north strip", (opening[0], y1, opening[2], opening[3]))]
            shape["parts"] = [(part, rect) for part, rect in parts if rect[2] > rect[0] and rect[3] > rect[1]]
            shapes.append(shape)
    if not shapes:
        raise OpeningError("the abstract has no supply pin shapes")
    return sorted(shapes, key=lambda shape: (shape["net"], shape["layer"], shape["rect"][1], shape["rect"][0]))


def box(rect):
    return db.Box(*rect)


def check_clearance(shapes, gds_path, macro, units, map_path, spacings):
    numbers = {layer: gds_layer_number(map_path, layer) for layer in spacings}
    if not os.path.isfile(gds_path):
        raise OpeningError(f"{gds_path} is missing")
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        raise OpeningError(f"{gds_path} has no cell {macro}")
    scale = Decimal(1) / Decimal(str(layout.dbu))
    if scale != units:
        raise OpeningError(f"{gds_path} has {scale} units a micron, the abstract {units}")
    metal = {}
    for layer, number in numbers.items():
        region = db.Region()
        datatypes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            iterator = cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
            found = db.Region(iterator)
            if found.count():
                region += found
                datatypes.append(f"{info.layer}/{info.datatype}")
        if not region.count():
            raise OpeningError(f"{gds_path} holds no shapes on {layer} (GDS layer {number})")
        metal[layer] = region.merged()
        print(f"{layer}: GDS {', '.join(sorted(datatypes))}, {metal[layer].count()} merged shapes")

    for shape in shapes:
        own = db.Region(box(shape["rect"]))
        if not (own - metal[shape["layer"]]).is_empty():
            raise OpeningError(f"supply pin {shape['name']}: the GDS has no {shape['layer']} metal over all of it")
        spacing = spacings[shape["layer"]]
        for part, rect in shape["parts"]:
            foreign = (metal[shape["layer"]] & db.Region(box(rect))) - own
            if not foreign.is_empty():
                bounds = foreign.bbox()
                raise OpeningError(
                    f"supply pin {shape['name']}: the {part} cannot be opened, the GDS holds other "
                    f"{shape['layer']} metal within {um(spacing, units)} um of it "
                    f"({' '.join(um(value, units) for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))})")


def check_neighbours(shapes, spacings, units):
    for index, first in enumerate(shapes):
        for second in shapes[index + 1:]:
            if first["layer"] != second["layer"] or first["net"] == second["net"]:
                continue
            spacing = spacings[first["layer"]]
            near = db.Region([box(first["rect"])] + [box(strip) for _, strip in first["strips"]]).sized(spacing, spacing, 2)
            opening = db.Region([box(second["rect"])] + [box(strip) for _, strip in second["strips"]])
            if not (near & opening).is_empty():
                raise OpeningError(f"supply pins {first['name']} and {second['name']}: their shapes or strips lie "
                                   f"within {um(spacing, units)} um of each other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract LEF as the layout tool wrote it")
    parser.add_argument("--gds", required=True, help="the block's merged GDS")
    parser.add_argument("--layer-map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--rules", required=True, help="rule values of the kit's DRC deck (JSON)")
    parser.add_argument("--layer", action="append", required=True, metavar="LAYER=RULE",
                        help="a layer to open and its spacing rule in the deck, e.g. TopMetal2=TM2_b")
    parser.add_argument("--out", required=True, help="hand-off LEF")
    args = parser.parse_args()

    try:
        with open(args.abstract, "rb") as file:
            lines = file.read().decode("latin-1").splitlines(keepends=True)
        abstract = read_abstract(lines)
        units = abstract["units"]
        rules = json.load(open(args.rules))["drc_rules"]
        grid = to_units(str(rules["grid"]), units, "manufacturing grid")
        width, height = (to_units(text, units, "SIZE") for text in abstract["size"])

        spacings = {}
        for item in args.layer:
            layer, _, rule = item.partition("=")
            if rule not in rules:
                raise OpeningError(f"{args.rules} has no rule {rule}")
            spacings[layer] = to_units(str(rules[rule]), units, f"rule {rule}")
            print(f"{layer}: spacing {um(spacings[layer], units)} um ({rule.replace('_', '.', 1)}), "
                  f"grid {um_text(grid, units)} um")

        shapes = supply_shapes(abstract, spacings, width, height)
        check_neighbours(shapes, spacings, units)
        check_clearance(shapes, args.gds, abstract["macro"], units, args.layer_map, spacings)

        # obstructions of the opened layers, less every opening
        replaced = {}
        for layer in spacings:
            rects = []
            for kind, obs_layer, number in abstract["obs"]:
                if obs_layer != layer:
                    continue
                if kind == "UNREAD":
                    raise OpeningError(f"line {number}: unread obstruction of {layer}: {lines[number - 1].strip()}")
                if kind == "RECT":
                    texts = RECT.match(lines[number - 1]).groups()[1:]
                    rect = tuple(to_units(text, units, f"line {number}") for text in texts)
                    rects.append((min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])))
            if not rects:
                raise OpeningError(f"the abstract has no obstruction on {layer} to open")
            openings = [shape["opening"] for shape in shapes if shape["layer"] == layer]
            kept = subtract(rects, openings)

            expected = db.Region([box(rect) for rect in rects]) - db.Region([box(rect) for rect in openings])
            if not (db.Region([box(rect) for rect in kept]) ^ expected).is_empty():
                raise OpeningError(f"the obstruction of {layer} less its openings came out wrong")
            off_grid = [rect for rect in kept + openings if any(value % grid for value in rect)]
            if off_grid:
                raise OpeningError(f"{layer}: {len(off_grid)} rectangles off the {um_text(grid, units)} um grid, "
                                   f"first {off_grid[0]}")
            replaced[layer] = kept
            merged = db.Region([box(rect) for rect in openings]).merged()
            print(f"{layer}: {len(rects)} obstruction rectangles in, {len(kept)} out, {len(openings)} pin shapes "
                  f"opened in {merged.count()} merged openings of {merged.area() / units ** 2:.2f} um2")

        # write the abstract again with only the opened layers' obstructions changed
        output = []
        written = set()
        for number, line in enumerate(lines, 1):
            entry = next((item for item in abstract["obs"] if item[2] == number), None)
            if entry is None or entry[1] not in replaced:
                output.append(line)
                continue
            kind, layer, _ = entry
            if kind == "LAYER" and layer not in written:
                output.append(line)
                first_rect = next(item[2] for item in abstract["obs"] if item[0] == "RECT" and item[1] == layer)
                sample = lines[first_rect - 1]
                prefix = RECT.match(sample).group(1)
                ending = sample[len(sample.rstrip("\r\n")):]
                for rect in replaced[layer]:
                    output.append(prefix + " ".join(um_text(value, units) for value in rect) + " ;" + ending)
                written.add(layer)
        missing = set(replaced) - written
        if missing:
            raise OpeningError(f"no obstruction section written for {', '.join(sorted(missing))}")

        for shape in shapes:
            x0, y0, x1, y1 = shape["opening"]
            across = y1 - y0 if shape["axis"] == "horizontal" else x1 - x0
            strips = ", ".join(f"{end} {' '.join(um_text(value, units) for value in strip)}" for end, strip in shape["strips"])
            print(f"open {shape['name']}: {' '.join(um_text(value, units) for value in shape['opening'])}, "
                  f"{um(across, units)} um across, strips {strips or 'none'}")
    except (OpeningError, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        # a hand-off LEF from an earlier run must not outlive a failed one
        if os.path.exists(args.out):
            os.remove(args.out)
            print(f"removed {args.out}")
        sys.exit(1)

    temporary = args.out + ".tmp"
    with open(temporary, "wb") as file:
        file.write("".join(output).encode("latin-1"))
    os.replace(temporary, args.out)
    print(f"hand-off abstract with {len(shapes)} supply openings in {args.out}")


if __name__ == "__main__":
    main()
