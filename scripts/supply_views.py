import os
import re
from decimal import Decimal

import klayout.db as db

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
SUPPLY_USES = ("POWER", "GROUND")


class InputError(Exception):
    pass


def units_of(text, units, where):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise InputError(f"{where}: {text} is off the grid of 1/{units} um")
    return int(value)


def rect_units(texts, units, where):
    x0, y0, x1, y1 = (units_of(text, units, where) for text in texts)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def um(value, units):
    return f"{value / units:.2f}"


def bounds(found, units):
    box = found.bbox()
    return " ".join(um(value, units) for value in (box.left, box.bottom, box.right, box.top))


def region(rects):
    return db.Region([db.Box(*rect) for rect in rects])


def read_abstract(path):
    """Units, macro, outline, pins with their port shapes, and each obstruction line by kind and layer."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as file:
        lines = file.read().decode("latin-1").splitlines(keepends=True)
    abstract = {"path": path, "lines": lines, "units": None, "macro": None, "size": None, "pins": {}, "obs": []}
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
                    raise InputError(f"{path}:{number}: a second macro, {words[1]}")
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
                    raise InputError(f"{path}:{number}: unread SIZE: {line.strip()}")
                abstract["size"] = (words[1], words[3])
            elif head == "ORIGIN" and (Decimal(words[1]) != 0 or Decimal(words[2]) != 0):
                raise InputError(f"{path}:{number}: macro origin {words[1]} {words[2]} is not 0 0")
            elif head == "FOREIGN" and len(words) > 3 and words[2] != ";" and \
                    (Decimal(words[2]) != 0 or Decimal(words[3]) != 0):
                raise InputError(f"{path}:{number}: foreign offset {words[2]} {words[3]} is not 0 0")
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
            raise InputError(f"{path} has no {key}")
    if context:
        raise InputError(f"{path} ends inside {context[-1]}")
    units = abstract["units"]
    abstract["outline"] = (0, 0) + tuple(units_of(text, units, f"{path} SIZE") for text in abstract["size"])
    return abstract


def obstruction_rect(abstract, number):
    texts = RECT.match(abstract["lines"][number - 1]).groups()[1:]
    return rect_units(texts, abstract["units"], f"{abstract['path']}:{number}")


def supply_shapes(abstract):
    """Each supply pin shape, and the strips from its ends to the outline."""
    path = abstract["path"]
    units = abstract["units"]
    _, _, width, height = abstract["outline"]
    shapes = []
    for pin in abstract["pins"].values():
        if pin["use"] not in SUPPLY_USES:
            continue
        if pin["unread"]:
            raise InputError(f"{path}:{pin['unread'][0]}: unread line in the port of supply pin {pin['name']}")
        if not pin["shapes"]:
            raise InputError(f"{path}: supply pin {pin['name']} has no shapes")
        for layer, texts, number in pin["shapes"]:
            x0, y0, x1, y1 = rect_units(texts, units, f"{path}:{number}")
            horizontal = x1 - x0 >= y1 - y0
            centre = (y0 + y1 if horizontal else x0 + x1) / 2 / units
            axis = "horizontal" if horizontal else "vertical"
            if horizontal:
                strips = [("west", (0, y0, x0, y1)), ("east", (x1, y0, width, y1))]
            else:
                strips = [("south", (x0, 0, x1, y0)), ("north", (x0, y1, x1, height))]
            shapes.append({
                "net": pin["name"], "layer": layer, "rect": (x0, y0, x1, y1), "axis": axis, "centre": centre,
                "name": f"{pin['name']} {layer} {axis} {centre:.2f}",
                "strips": [(end, strip) for end, strip in strips if strip[2] > strip[0] and strip[3] > strip[1]],
            })
    if not shapes:
        raise InputError(f"{path} has no supply pin shapes")
    return shapes


def strips_region(shape):
    return region([shape["rect"]] + [strip for _, strip in shape["strips"]])


def gds_layer_number(map_path, layer):
    if not os.path.isfile(map_path):
        raise InputError(f"{map_path} is missing")
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == layer and "NET" in fields[1].split(","):
            return int(fields[2])
    raise InputError(f"{map_path} maps no drawing layer for {layer}")


def read_gds(path, macro, units):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if layout.cell(macro) is None:
        raise InputError(f"{path} has no cell {macro}")
    if Decimal(1) / Decimal(str(layout.dbu)) != units:
        raise InputError(f"{path} has a database unit of {layout.dbu} um, the LEF 1/{units} um")
    return layout


def layer_metal(layout, macro, number):
    """All shapes on every datatype of the GDS layer, texts left out, and the datatypes that held any."""
    cell = layout.cell(macro)
    metal = db.Region()
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        found = db.Region(iterator)
        if found.count():
            datatypes.append(f"{info.layer}/{info.datatype}")
            metal += found
    return metal.merged(), datatypes
