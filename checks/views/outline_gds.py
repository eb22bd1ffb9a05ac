#!/usr/bin/env python3
# =============================================================================
# outline_gds.py
# Hand-off GDS with its outline cut to the L
# =============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")


def stop(text):
    print(f"outline_gds: FAIL {text}")
    sys.exit(1)


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer map {path}: {error}")
    element = root.find("reader-options/lefdef/layer-map")
    if element is None or not element.text:
        stop(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in ENTRY.findall(element.text)}
    if "DIEAREA" not in layers:
        stop(f"the layer map in {path} has no DIEAREA")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--notch", required=True, help="x0 y0 x1 y1 in um, the floorplan's NOTCH_AREA")
    parser.add_argument("--layer-map", required=True, help="the kit's asap7.lyt")
    args = parser.parse_args()

    layers = read_layer_map(args.layer_map)
    if not os.path.isfile(args.gds_in):
        stop(f"{args.gds_in} does not exist")
    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{args.gds_in} has {len(tops)} top cells")
    top = tops[0]
    notch = db.Region(db.DBox(*(float(value) for value in args.notch.split())).to_itype(layout.dbu))

    # The DEF reader draws the die as a rectangle on DIEAREA and the
    # placement blockages on a layer of its own, outside the map. Only those
    # are cut back. A drawn shape in the notch is a layout fault, which is
    # left for the notch check to report.
    drawn = set(layers.values()) - {layers["DIEAREA"]}
    cut = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) in drawn:
            continue
        shapes = top.shapes(layer_index)
        for shape in list(shapes.each()):
            if shape.is_text():
                continue
            region = db.Region(shape.polygon)
            if (region & notch).is_empty():
                continue
            print(f"outline_gds: {info.layer}/{info.datatype} {shape.bbox().to_dtype(layout.dbu)} cut to the L")
            for polygon in (region - notch).each():
                shapes.insert(polygon)
            shapes.erase(shape)
            cut += 1

    if not cut:
        stop(f"{args.gds_in} has no outline or blockage shape over the notch to cut")
    layout.write(args.gds_out)
    print(f"outline_gds: {args.gds_out} written, {cut} shapes cut")


if __name__ == "__main__":
    main()
