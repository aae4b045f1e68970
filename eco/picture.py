#!/usr/bin/env python3
"""Picture of the ECO: the cells of the routed DEF, the patch's new wires and the spare cells it uses."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from design_data import Lef  # noqa: E402

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--area", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    text = open(args.def_file).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    wanted = {name for name in wanted if not name.endswith(("_low", "_high"))}

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("eco")
    cells = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    wires = layout.layer(3, 0)
    spares = layout.layer(4, 0)

    used = set()
    for block in nets.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head or head.group(1).replace("\\", "") not in wanted:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0]):
            if inst.startswith("spare_") and pin not in ("SCD", "SCE", "CLK"):
                used.add(inst)
        for segment in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = []
            for x, y in POINT.findall(segment.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) == 2:
                top.shapes(wires).insert(db.Path([db.Point(*p) for p in points], 3 * scale))
            elif len(points) == 1:
                x, y = points[0]
                top.shapes(wires).insert(db.Box(x - 2 * scale, y - 2 * scale, x + 2 * scale, y + 2 * scale))

    found = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        size = lef.masters.get(master, {}).get("size")
        if size is None:
            continue
        width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        box = db.Box(int(x), int(y), int(x) + int(width * scale), int(y) + int(height * scale))
        if name in used:
            top.shapes(spares).insert(box.enlarged(5 * scale, 5 * scale))
            found += 1
        elif master.startswith("RM_"):
            top.shapes(macros).insert(box)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            top.shapes(cells).insert(box)
    if found != len(used):
        print(f"picture: {found} of {len(used)} spare cells found")
        return 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    for layer, colour, dither in ((cells, 0xc8c8c8, 0), (macros, 0x9fb7d9, 0), (wires, 0xd62728, 0),
                                  (spares, 0x1a1a1a, 0)):
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    x0, y0, x1, y1 = (float(value) for value in args.area.split(","))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"picture: {len(used)} spare cells ({', '.join(sorted(used))}) and {len(wanted)} nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
