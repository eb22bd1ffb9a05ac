#!/usr/bin/env python3
# =============================================================================
# gds_layers.py
# No shape above M7 in the GDS
# =============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8")
ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")


def stop(text):
    print(f"gds_layers: FAIL {text}")
    sys.exit(1)


# Layer numbers are read from the layer-map line of the LEF/DEF reader options
# in the kit's asap7.lyt. The seven-layer platform's copy of that file has no
# M8, M9, V7 or V8, so the kit's own file must be given.
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer map {path}: {error}")
    element = root.find("reader-options/lefdef/layer-map")
    if element is None or not element.text:
        stop(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in ENTRY.findall(element.text)}
    if not layers:
        stop(f"no entry of the layer map in {path} could be parsed")
    missing = [name for name in FORBIDDEN if name not in layers]
    if missing:
        stop(f"the layer map in {path} has no {', '.join(missing)}")
    return layers


def flat_instances(layout, top):
    copies = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not copies[index]:
            continue
        for instance in layout.cell(index).each_inst():
            copies[instance.cell_index] += copies[index] * instance.size()
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True, help="the kit's asap7.lyt")
    parser.add_argument("--report", help="copy of the printed table")
    args = parser.parse_args()

    layers = read_layer_map(args.layer_map)
    if not os.path.isfile(args.gds):
        stop(f"{args.gds} does not exist")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Flat shape count per layer and datatype
    copies = flat_instances(layout, top)
    counts = Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for cell_index, number in copies.items():
            shapes = layout.cell(cell_index).shapes(layer_index).size()
            counts[(info.layer, info.datatype)] += number * shapes

    # Report
    lines = [f"gds_layers: {args.gds}, top cell {top.name}, {sum(copies.values()) - 1} instances flat"]
    lines.append(f"gds_layers: {'layer':10} {'gds':>7} {'shapes':>10}")
    known = set()
    for name, number in sorted(layers.items(), key=lambda item: item[1]):
        known.add(number)
        lines.append(f"gds_layers: {name:10} {number[0]:3d}/{number[1]:<3d} {counts[number]:10d}")
    for number in sorted(set(counts) - known):
        if counts[number]:
            lines.append(f"gds_layers: {'(no name)':10} {number[0]:3d}/{number[1]:<3d} {counts[number]:10d}")

    # Any datatype of a forbidden layer number counts, blockages and labels too
    forbidden = {layers[name][0] for name in layers if name.split(".")[0] in FORBIDDEN}
    found = {number: count for number, count in counts.items() if number[0] in forbidden and count}
    names = {number: name for name, number in layers.items()}
    for number, count in sorted(found.items()):
        lines.append(f"gds_layers: FAIL {names.get(number, '(no name)')} {number[0]}/{number[1]} holds {count} shapes")
    if found:
        lines.append(f"gds_layers: FAILED, {sum(found.values())} shapes on {', '.join(FORBIDDEN)}")
    else:
        lines.append(f"gds_layers: pass, no shape on {', '.join(FORBIDDEN)}")

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
