#!/usr/bin/env python3
"""Check that every supply pin of the hand-off is open in its abstract and clear in its GDS out to the outline,
with the layer's minimum spacing beside the pin and its strips."""

import argparse
import json
import os
import sys
from decimal import Decimal

import klayout.db as db

from supply_views import (InputError, bounds, gds_layer_number, layer_metal, obstruction_rect, read_abstract,
                          read_gds, region, strips_region, supply_shapes, um, units_of)


def read_lef(path, opened):
    """The abstract, its obstructions by layer, and its lines less the opened layers' obstructions."""
    lef = read_abstract(path)
    unread = [number for kind, _, number in lef["obs"] if kind == "UNREAD"]
    if unread:
        raise InputError(f"{path}:{unread[0]}: unread obstruction line: {lef['lines'][unread[0] - 1].strip()}")
    obs = {}
    for kind, layer, number in lef["obs"]:
        obs.setdefault(layer, [])
        if kind == "RECT":
            obs[layer].append(obstruction_rect(lef, number))
    dropped = {number for _, layer, number in lef["obs"] if layer in opened}
    lef["kept"] = [(number, line) for number, line in enumerate(lef["lines"], 1) if number not in dropped]
    lef["obs"] = obs
    return lef


def opening(shape, spacing, outline):
    return strips_region(shape).sized(spacing, spacing, 2) & outline


def read_lef_in_klayout(tech_lef, path, macro, layers):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_obstructions = True
    config.produce_lef_pins = True
    config.lef_files = [tech_lef]
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"KLayout cannot read {path}: {error}")
    cell = layout.cell(macro)
    if cell is None:
        raise InputError(f"KLayout reads no macro {macro} from {path}")
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".OBS") and name[:-4] in layers:
            found[name[:-4]] = db.Region(cell.begin_shapes_rec(index)).merged()
    return found, layout.dbu


def write_bad(args, lef, shapes, layers):
    net, _, centre = args.bad_pin.partition(":")
    chosen = [shape for shape in shapes if shape["net"] == net and f"{shape['centre']:.2f}" == centre]
    if len(chosen) != 1 or not chosen[0]["strips"]:
        raise InputError(f"no supply pin shape of {net} at {centre} with a strip to the outline")
    shape = chosen[0]
    units = lef["units"]
    end, strip = shape["strips"][0]
    side = layers[shape["layer"]]["spacing"]
    grid = layers[shape["layer"]]["grid"]
    if strip[2] - strip[0] < side or strip[3] - strip[1] < side:
        raise InputError(f"the {end} strip of {shape['name']} is smaller than {um(side, units)} um")
    x0 = ((strip[0] + strip[2] - side) // 2) // grid * grid
    y0 = ((strip[1] + strip[3] - side) // 2) // grid * grid
    square = db.Box(x0, y0, x0 + side, y0 + side)

    layout = read_gds(args.gds, lef["macro"], units)
    number = gds_layer_number(args.layer_map, shape["layer"])
    layout.cell(lef["macro"]).shapes(layout.layer(number, 0)).insert(square)
    temporary = args.write_bad + ".tmp"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(temporary, options)
    os.replace(temporary, args.write_bad)
    print(f"bad input: {shape['layer']} square {bounds(db.Region(square), units)} (GDS {number}/0) in the {end} strip "
          f"of {shape['name']}, written to {args.write_bad}")


def check(args, lef, shapes, layers):
    units = lef["units"]
    failures = []

    def fail(line):
        failures.append(line)
        print(line)
    outline = region([lef["outline"]])

    layout = read_gds(args.gds, lef["macro"], units)
    metal = {}
    for layer, rule in layers.items():
        number = gds_layer_number(args.layer_map, layer)
        metal[layer], datatypes = layer_metal(layout, lef["macro"], number)
        if not metal[layer].count():
            raise InputError(f"{args.gds} holds no {layer} shapes (GDS layer {number})")
        print(f"{layer}: spacing {um(rule['spacing'], units)} um ({rule['name']}), GDS {', '.join(datatypes)}, "
              f"{metal[layer].count()} merged shapes")

    klayout_obs, klayout_dbu = read_lef_in_klayout(args.tech_lef, args.lef, lef["macro"], layers)
    if Decimal(1) / Decimal(str(klayout_dbu)) != units:
        raise InputError(f"KLayout reads {args.lef} with a database unit of {klayout_dbu} um, the LEF has 1/{units} um")

    # every supply pin shape and its opening
    for shape in shapes:
        layer = shape["layer"]
        faults = []
        if layer not in layers:
            fail(f"FAIL {shape['name']}: {layer} is not an opened layer")
            continue
        spacing = layers[layer]["spacing"]
        own = region([shape["rect"]])
        opened = opening(shape, spacing, outline)
        if not (own - metal[layer]).is_empty():
            faults.append(f"the GDS has no {layer} metal over part of the pin ({bounds(own - metal[layer], units)})")
        foreign = (metal[layer] & opened) - own
        if not foreign.is_empty():
            faults.append(f"foreign {layer} metal in the opening, within {um(spacing, units)} um of the pin or its strips "
                          f"({bounds(foreign, units)})")
        blocked = region(lef["obs"].get(layer, [])) & opened
        if not blocked.is_empty():
            faults.append(f"the OBS covers {blocked.area() / units ** 2:.2f} um2 of the opening ({bounds(blocked, units)})")
        for other in shapes:
            if other["layer"] == layer and other["net"] != shape["net"] and \
                    not (strips_region(shape).sized(spacing, spacing, 2) & strips_region(other)).is_empty():
                faults.append(f"the pin or strips of {other['name']} lie within {um(spacing, units)} um of its own")
        if faults:
            for fault in faults:
                fail(f"FAIL {shape['name']}: {fault}")
            continue
        horizontal = shape["axis"] == "horizontal"
        strips = " and ".join(f"{um(strip[2] - strip[0] if horizontal else strip[3] - strip[1], units)}"
                              f" um {end}" for end, strip in shape["strips"])
        x0, y0, x1, y1 = shape["rect"]
        width = y1 - y0 if horizontal else x1 - x0
        span = (x0, x1) if horizontal else (y0, y1)
        area = opened.bbox()
        across = (area.bottom, area.top) if horizontal else (area.left, area.right)
        along = (area.left, area.right) if horizontal else (area.bottom, area.top)
        print(f"PASS {shape['name']}: {um(width, units)} um wide from {um(span[0], units)} to {um(span[1], units)}, "
              f"strips {strips or 'none'}, open {um(across[1] - across[0], units)} um across "
              f"({'y' if horizontal else 'x'} {um(across[0], units)} to {um(across[1], units)}) "
              f"from {um(along[0], units)} to {um(along[1], units)}, clear of other {layer}")

    # the obstruction of each opened layer is the outline less the openings, and no more or less
    for layer, rule in layers.items():
        openings = db.Region()
        for shape in shapes:
            if shape["layer"] == layer:
                openings += opening(shape, rule["spacing"], outline)
        obs = region(lef["obs"].get(layer, []))
        if obs.is_empty():
            fail(f"FAIL {layer}: the LEF has no obstruction on the layer")
        extra = outline - obs - openings
        if not extra.is_empty():
            fail(f"FAIL {layer}: the OBS leaves {extra.area() / units ** 2:.2f} um2 open outside the supply "
                            f"openings ({bounds(extra, units)})")
        outside = obs - outline
        if not outside.is_empty():
            fail(f"FAIL {layer}: the OBS reaches outside the outline ({bounds(outside, units)})")
        off_grid = [rect for rect in lef["obs"].get(layer, []) if any(value % rule["grid"] for value in rect)]
        if off_grid:
            fail(f"FAIL {layer}: {len(off_grid)} OBS rectangles off the {um(rule['grid'], units)} um grid")
        if layer not in klayout_obs or not (klayout_obs[layer] ^ obs.merged()).is_empty():
            fail(f"FAIL {layer}: KLayout reads another OBS from {args.lef}")
        print(f"{layer}: OBS of {len(lef['obs'].get(layer, []))} rectangles, open over "
              f"{openings.merged().count()} merged openings of {openings.merged().area() / units ** 2:.2f} um2")

    # every other layer stays obstructed over the whole outline
    for layer, rects in lef["obs"].items():
        if layer not in layers and not (outline - region(rects)).is_empty():
            fail(f"FAIL {layer}: the OBS no longer covers the outline")

    if args.abstract:
        abstract = read_lef(args.abstract, set(layers))
        ours = [line for _, line in lef["kept"]]
        theirs = [line for _, line in abstract["kept"]]
        if ours != theirs:
            index = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            line = lef["kept"][index][0] if index < len(lef["kept"]) else len(lef["kept"])
            fail(f"FAIL {args.lef}:{line} differs from {args.abstract} outside the opened obstructions")
        else:
            print(f"{args.lef} equals {args.abstract} byte for byte outside the obstructions of "
                  f"{', '.join(layers)}")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF")
    parser.add_argument("--gds", required=True, help="the block's merged GDS")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for KLayout's reading of the hand-off LEF")
    parser.add_argument("--layer-map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--rules", required=True, help="rule values of the kit's DRC deck (JSON)")
    parser.add_argument("--layer", action="append", required=True, metavar="LAYER=RULE",
                        help="an opened layer and its spacing rule in the deck, e.g. TopMetal2=TM2_b")
    parser.add_argument("--abstract", help="the abstract as the layout tool wrote it, to compare outside the openings")
    parser.add_argument("--write-bad", metavar="GDS", help="write a copy of the GDS with a foreign square in a strip")
    parser.add_argument("--bad-pin", metavar="NET:CENTRE", help="the pin shape whose first strip takes the square")
    args = parser.parse_args()

    try:
        for path in (args.tech_lef, args.rules):
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        rules = json.load(open(args.rules))["drc_rules"]
        layers = {}
        for item in args.layer:
            layer, _, rule = item.partition("=")
            if rule not in rules:
                raise InputError(f"{args.rules} has no rule {rule}")
            layers[layer] = {"rule": rule, "name": rule.replace("_", ".", 1)}
        lef = read_lef(args.lef, set(layers))
        for layer in layers.values():
            layer["spacing"] = units_of(str(rules[layer["rule"]]), lef["units"], layer["rule"])
            layer["grid"] = units_of(str(rules["grid"]), lef["units"], "grid")
        shapes = sorted(supply_shapes(lef), key=lambda shape: (shape["net"], shape["layer"], shape["centre"]))

        if args.write_bad:
            if not args.bad_pin:
                raise InputError("--write-bad needs --bad-pin")
            write_bad(args, lef, shapes, layers)
            return
        failures = check(args, lef, shapes, layers)
    except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    strips = sum(len(shape["strips"]) for shape in shapes)
    failed_shapes = {shape["name"] for shape in shapes for failure in failures
                     if failure.startswith(f"FAIL {shape['name']}:")}
    if failures:
        print(f"FAIL supply strips: {len(failed_shapes)} of {len(shapes)} pin shapes failed, "
              f"{len(failures)} FAIL lines on {args.lef} and {args.gds}")
        sys.exit(1)
    spacings = ", ".join(f"{um(rule['spacing'], lef['units'])} um ({rule['name']})" for rule in layers.values())
    print(f"PASS supply strips: {len(shapes)} pin shapes and {strips} strips open with {spacings} beside them "
          f"in {args.lef} and clear in {args.gds}")


if __name__ == "__main__":
    main()
