#!/usr/bin/env python3
# =============================================================================
# notch_layout.py
# No shape of the block in the notch
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

failures = []


def fail(text):
    failures.append(text)
    print(f"notch_layout: FAIL {text}")


def stop(text):
    print(f"notch_layout: FAIL {text}")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def overlaps(region, notch):
    return not (region & db.Region(notch)).is_empty()


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

def check_gds(path, notch_um):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]
    notch = db.DBox(*notch_um).to_itype(layout.dbu)
    if not top.bbox().contains(notch.p1) or not top.bbox().contains(notch.p2):
        stop(f"the notch {notch_um} is not inside the bounding box {top.dbbox()} of {top.name}")

    # Every shape that reaches into the notch, through the whole hierarchy.
    # Touching its edge is allowed, since the run pins end on it.
    inside = {}
    shapes = 0
    for layer_index in layout.layer_indexes():
        iterator = top.begin_shapes_rec_touching(layer_index, notch)
        while not iterator.at_end():
            shape = iterator.shape()
            shapes += 1
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                hit = notch.left < text.x < notch.right and notch.bottom < text.y < notch.top
            elif shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
                hit = overlaps(db.Region(shape.polygon.transformed(iterator.trans())), notch)
            else:
                stop(f"{path}: a shape of type {shape.type()} on {layout.get_info(layer_index)} cannot be read")
            if hit:
                info = layout.get_info(layer_index)
                key = f"{info.layer}/{info.datatype}"
                if key not in inside:
                    inside[key] = [0, layout.cell(iterator.cell_index()).name,
                                   shape.bbox().transformed(iterator.trans()).to_dtype(layout.dbu)]
                inside[key][0] += 1
            iterator.next()

    # Instances of the top cell, which may be empty cells without a shape
    instances = 0
    for instance in top.each_overlapping_inst(notch):
        box = instance.bbox()
        if box.left < notch.right and box.right > notch.left and box.bottom < notch.top and box.top > notch.bottom:
            instances += 1
            if instances == 1:
                fail(f"GDS instance {instance.cell.name} at {box.to_dtype(layout.dbu)} lies in the notch")
    if instances > 1:
        fail(f"GDS: {count(instances, 'instance')} of {top.name} in the notch")

    for key, (number, cell, box) in sorted(inside.items()):
        fail(f"GDS layer {key}: {count(number, 'shape')} in the notch, the first in cell {cell} at {box}")
    print(f"notch_layout: GDS {path}: {count(shapes, 'shape')} touch the notch box, "
          f"{sum(entry[0] for entry in inside.values())} reach into it")


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d*)?"
RECT = re.compile(rf"RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
POLYGON = re.compile(rf"POLYGON\s+(?:MASK\s+\d+\s+)?((?:{NUMBER}\s+)+);$")
IGNORED = re.compile(r"(FOREIGN|CLASS|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA\w*|PROPERTY)\b.*;$")


def read_lef(path):
    """Returns the macro's size, units and every pin and obstruction shape."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")

    units = None
    macros = []
    macro = None
    context = []
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = re.match(r"DATABASE\s+MICRONS\s+(\d+)\s*;$", line)
        if match:
            units = int(match.group(1))
            continue
        if macro is None:
            match = re.match(r"MACRO\s+(\S+)$", line)
            if match:
                macro = {"name": match.group(1), "size": None, "origin": (0.0, 0.0), "shapes": []}
                macros.append(macro)
                context = ["MACRO"]
            continue

        match = re.match(r"END\s+(\S+)$", line)
        if match and context[-1] == "MACRO" and match.group(1) == macro["name"]:
            macro = None
            continue
        if match and context[-1] == "PIN":
            context.pop()
            continue
        if line == "END":
            if context[-1] in ("PORT", "OBS"):
                context.pop()
                layer = None
                continue
            stop(f"{where}: END without PORT or OBS")

        match = re.match(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;$", line)
        if match and context[-1] == "MACRO":
            macro["size"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(rf"ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;$", line)
        if match and context[-1] == "MACRO":
            macro["origin"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"PIN\s+(\S+)$", line)
        if match and context[-1] == "MACRO":
            context.append("PIN")
            macro["pin"] = match.group(1)
            continue
        if line == "PORT" and context[-1] == "PIN":
            context.append("PORT")
            continue
        if line == "OBS" and context[-1] == "MACRO":
            context.append("OBS")
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;$", line)
        if match and context[-1] in ("PORT", "OBS"):
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and context[-1] in ("PORT", "OBS") and layer:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            owner = "OBS" if context[-1] == "OBS" else f"PIN {macro['pin']}"
            macro["shapes"].append((owner, layer, points, number))
            continue
        match = POLYGON.match(line)
        if match and context[-1] in ("PORT", "OBS") and layer:
            values = [float(value) for value in match.group(1).split()]
            if len(values) % 2 or len(values) < 6:
                stop(f"{where}: polygon with {len(values)} coordinates")
            points = list(zip(values[0::2], values[1::2]))
            owner = "OBS" if context[-1] == "OBS" else f"PIN {macro['pin']}"
            macro["shapes"].append((owner, layer, points, number))
            continue
        if IGNORED.match(line) and context[-1] in ("MACRO", "PIN"):
            continue
        stop(f"{where}: cannot read '{line}'")

    if macro is not None:
        stop(f"{path}: MACRO {macro['name']} has no END")
    if units is None:
        stop(f"{path} has no DATABASE MICRONS")
    if len(macros) != 1:
        stop(f"{path} holds {len(macros)} macros, not one")
    if macros[0]["size"] is None:
        stop(f"{path}: MACRO {macros[0]['name']} has no SIZE")
    return macros[0], units


def check_lef(path, notch_um):
    macro, units = read_lef(path)
    dbu = 1.0 / units
    width, height = macro["size"]
    if macro["origin"] != (0.0, 0.0):
        stop(f"{path}: ORIGIN {macro['origin']} is not 0 0")
    x0, y0, x1, y1 = notch_um
    if abs(x1 - width) > dbu / 2 or abs(y0) > dbu / 2:
        stop(f"{path}: the notch {notch_um} is not at the lower-right corner of SIZE {width} BY {height}")
    notch = db.DBox(*notch_um).to_itype(dbu)
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(dbu)) - db.Region(notch)

    # Pins and obstructions outside the notch, touching its edge at most
    obstructions = {}
    inside = 0
    for owner, layer, points, line in macro["shapes"]:
        polygon = db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(dbu)
        if overlaps(db.Region(polygon), notch):
            inside += 1
            box = polygon.bbox().to_dtype(dbu)
            fail(f"LEF {owner} on {layer} at line {line}, {box}, reaches into the notch")
        if owner == "OBS":
            obstructions.setdefault(layer, db.Region()).insert(polygon)

    # Every obstruction layer covers the whole L
    if not obstructions:
        fail(f"LEF {path} has no obstruction")
    for layer, region in obstructions.items():
        uncovered = outline - region
        if not uncovered.is_empty():
            fail(f"LEF obstruction on {layer} leaves {uncovered.area() * dbu * dbu:.3f} um2 of the L open, "
                 f"first at {uncovered.bbox().to_dtype(dbu)}")
    pins = len({owner for owner, *_ in macro["shapes"] if owner != "OBS"})
    print(f"notch_layout: LEF {path}: MACRO {macro['name']} SIZE {width} BY {height}, {count(pins, 'pin')}, "
          f"obstructions on {len(obstructions)} layers, {count(inside, 'shape')} in the notch")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notch", required=True, help="x0 y0 x1 y1 in um, the floorplan's NOTCH_AREA")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    args = parser.parse_args()

    try:
        notch = tuple(float(value) for value in args.notch.split())
    except ValueError:
        stop(f"notch '{args.notch}' is not four numbers")
    if len(notch) != 4 or notch[0] >= notch[2] or notch[1] >= notch[3]:
        stop(f"notch '{args.notch}' is not x0 y0 x1 y1")
    if not args.gds and not args.lef:
        stop("neither --gds nor --lef is given")

    if args.lef:
        check_lef(args.lef, notch)
    if args.gds:
        check_gds(args.gds, notch)

    if failures:
        print(f"notch_layout: FAILED, {count(len(failures), 'finding')}")
        sys.exit(1)
    print("notch_layout: PASS")


if __name__ == "__main__":
    main()
