#!/usr/bin/env python3
"""Open the block's abstract over its supply pins and the strips from their ends to the outline,
widened by the layer's minimum spacing."""

import argparse
import json
import os
import sys

from supply_views import (RECT, InputError, bounds, gds_layer_number, layer_metal, obstruction_rect,
                          read_abstract, read_gds, region, strips_region, supply_shapes, um, units_of)


def um_text(value, units):
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), units)
    digits = len(str(units)) - 1
    text = f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")
    return sign + text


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


def plan_openings(shapes, spacings, width, height):
    """The opening over each supply pin shape and its strips, and its parts to clear in the GDS."""
    for shape in shapes:
        if shape["layer"] not in spacings:
            raise InputError(f"supply pin {shape['name']} lies on {shape['layer']}, which is not opened")
        x0, y0, x1, y1 = shape["rect"]
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            raise InputError(f"supply pin {shape['name']} reaches outside the outline")

        # the router reads an obstruction edge on the pin as a short once a strap touches the pin,
        # so the opening also clears the layer's spacing beside the pin and its strips
        spacing = spacings[shape["layer"]]
        core = [shape["rect"]] + [strip for _, strip in shape["strips"]]
        core = (min(r[0] for r in core), min(r[1] for r in core), max(r[2] for r in core), max(r[3] for r in core))
        opening = (max(0, core[0] - spacing), max(0, core[1] - spacing),
                   min(width, core[2] + spacing), min(height, core[3] + spacing))
        shape["opening"] = opening
        if shape["axis"] == "horizontal":
            parts = [("west strip", (opening[0], opening[1], x0, opening[3])),
                     ("pin shape", (x0, opening[1], x1, opening[3])),
                     ("east strip", (x1, opening[1], opening[2], opening[3]))]
        else:
            parts = [("south strip", (opening[0], opening[1], opening[2], y0)),
                     ("pin shape", (opening[0], y0, opening[2], y1)),
                     ("north strip", (opening[0], y1, opening[2], opening[3]))]
        shape["parts"] = [(part, rect) for part, rect in parts if rect[2] > rect[0] and rect[3] > rect[1]]
    return sorted(shapes, key=lambda shape: (shape["net"], shape["layer"], shape["rect"][1], shape["rect"][0]))


def check_clearance(shapes, gds_path, macro, units, map_path, spacings):
    numbers = {layer: gds_layer_number(map_path, layer) for layer in spacings}
    layout = read_gds(gds_path, macro, units)
    metal = {}
    for layer, number in numbers.items():
        metal[layer], datatypes = layer_metal(layout, macro, number)
        if not metal[layer].count():
            raise InputError(f"{gds_path} holds no shapes on {layer} (GDS layer {number})")
        print(f"{layer}: GDS {', '.join(sorted(datatypes))}, {metal[layer].count()} merged shapes")

    for shape in shapes:
        own = region([shape["rect"]])
        if not (own - metal[shape["layer"]]).is_empty():
            raise InputError(f"supply pin {shape['name']}: the GDS has no {shape['layer']} metal over all of it")
        spacing = spacings[shape["layer"]]
        for part, rect in shape["parts"]:
            foreign = (metal[shape["layer"]] & region([rect])) - own
            if not foreign.is_empty():
                raise InputError(f"supply pin {shape['name']}: the {part} cannot be opened, the GDS holds other "
                                 f"{shape['layer']} metal within {um(spacing, units)} um of it "
                                 f"({bounds(foreign, units)})")


def check_neighbours(shapes, spacings, units):
    for index, first in enumerate(shapes):
        for second in shapes[index + 1:]:
            if first["layer"] != second["layer"] or first["net"] == second["net"]:
                continue
            spacing = spacings[first["layer"]]
            if not (strips_region(first).sized(spacing, spacing, 2) & strips_region(second)).is_empty():
                raise InputError(f"supply pins {first['name']} and {second['name']}: their shapes or strips lie "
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
        abstract = read_abstract(args.abstract)
        lines = abstract["lines"]
        units = abstract["units"]
        rules = json.load(open(args.rules))["drc_rules"]
        grid = units_of(str(rules["grid"]), units, "manufacturing grid")
        _, _, width, height = abstract["outline"]

        spacings = {}
        for item in args.layer:
            layer, _, rule = item.partition("=")
            if rule not in rules:
                raise InputError(f"{args.rules} has no rule {rule}")
            spacings[layer] = units_of(str(rules[rule]), units, f"rule {rule}")
            print(f"{layer}: spacing {um(spacings[layer], units)} um ({rule.replace('_', '.', 1)}), "
                  f"grid {um_text(grid, units)} um")

        shapes = plan_openings(supply_shapes(abstract), spacings, width, height)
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
                    raise InputError(f"{args.abstract}:{number}: unread obstruction of {layer}: "
                                     f"{lines[number - 1].strip()}")
                if kind == "RECT":
                    rects.append(obstruction_rect(abstract, number))
            if not rects:
                raise InputError(f"the abstract has no obstruction on {layer} to open")
            openings = [shape["opening"] for shape in shapes if shape["layer"] == layer]
            kept = subtract(rects, openings)

            if not (region(kept) ^ (region(rects) - region(openings))).is_empty():
                raise InputError(f"the obstruction of {layer} less its openings came out wrong")
            off_grid = [rect for rect in kept + openings if any(value % grid for value in rect)]
            if off_grid:
                raise InputError(f"{layer}: {len(off_grid)} rectangles off the {um_text(grid, units)} um grid, "
                                 f"first {off_grid[0]}")
            replaced[layer] = kept
            merged = region(openings).merged()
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
            raise InputError(f"no obstruction section written for {', '.join(sorted(missing))}")

        for shape in shapes:
            x0, y0, x1, y1 = shape["opening"]
            across = y1 - y0 if shape["axis"] == "horizontal" else x1 - x0
            strips = ", ".join(f"{end} {' '.join(um_text(value, units) for value in strip)}" for end, strip in shape["strips"])
            print(f"open {shape['name']}: {' '.join(um_text(value, units) for value in shape['opening'])}, "
                  f"{um(across, units)} um across, strips {strips or 'none'}")
    except (InputError, OSError, KeyError, ValueError, RuntimeError) as error:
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
