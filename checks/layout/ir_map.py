#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# Static IR drop on the 40 um feed grid
# =============================================================================

import argparse
import csv
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
TILE_UM = 40.0
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour scale from no drop to the limit, then one colour above it
SCALE = [0x1a9850, 0x66bd63, 0xa6d96a, 0xd9ef8b, 0xffffbf, 0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
OVER = 0x54278f
NO_PINS = 0xdddddd
INK = 0x000000


def stop(text):
    print(f"ir_map: FAIL {text}")
    sys.exit(1)


def read_die(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    units = None
    points = None
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if not units or not points or len(points) < 2:
        stop(f"no UNITS or DIEAREA in {path}")
    xs = [x / units for x, _ in points]
    ys = [y / units for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_supply(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    with open(path) as log:
        for line in log:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    stop(f"no supply voltage in {path}")


def read_voltages(path, rail):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    pins = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != HEADER:
            stop(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER) or row[1] != rail:
                    raise ValueError
                values = [float(value) for value in row[3:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                pins.append(tuple(values))
            except ValueError:
                stop(f"{path} line {number} cannot be read: {','.join(row)}")
    if not pins:
        stop(f"{path} holds no pin")
    return pins


def tile_table(pins, die, rail, supply, basis):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / TILE_UM - 1e-9)
    rows = math.ceil((y1 - y0) / TILE_UM - 1e-9)
    worst = {}
    count = {}
    for x, y, volts in pins:
        column = min(max(math.floor((x - x0) / TILE_UM), 0), columns - 1)
        row = min(max(math.floor((y - y0) / TILE_UM), 0), rows - 1)
        key = (column, row)
        count[key] = count.get(key, 0) + 1
        if key not in worst:
            worst[key] = volts
        elif rail == "VDD":
            worst[key] = min(worst[key], volts)
        else:
            worst[key] = max(worst[key], volts)

    tiles = []
    for row in range(rows):
        for column in range(columns):
            key = (column, row)
            tile = {
                "tile": f"c{column}r{row}",
                "x0_um": x0 + column * TILE_UM,
                "y0_um": y0 + row * TILE_UM,
                "pins": count.get(key, 0),
            }
            if key in worst:
                drop = supply - worst[key] if rail == "VDD" else worst[key]
                tile["worst_v"] = worst[key]
                tile["drop_mv"] = 1000.0 * drop
                tile["drop_pct"] = 100.0 * drop / basis
            tiles.append(tile)
    return tiles


def write_table(path, tiles, basis):
    with open(path, "w", newline="") as table:
        out = csv.writer(table)
        out.writerow(["tile", "x0_um", "y0_um", "pins", "worst_v", "drop_mv", f"drop_pct_of_{basis:g}v"])
        for tile in tiles:
            if tile["pins"]:
                values = [f"{tile['worst_v']:.6f}", f"{tile['drop_mv']:.2f}", f"{tile['drop_pct']:.3f}"]
            else:
                values = ["", "", ""]
            out.writerow([tile["tile"], f"{tile['x0_um']:.1f}", f"{tile['y0_um']:.1f}", tile["pins"]] + values)


def colour(tile, limit_pct):
    if not tile["pins"]:
        return NO_PINS
    if tile["drop_pct"] > limit_pct:
        return OVER
    step = min(int(len(SCALE) * tile["drop_pct"] / limit_pct), len(SCALE) - 1)
    return SCALE[step]


def draw_map(path, tables, die, basis, limit_pct, width):
    x0, y0, x1, y1 = die
    die_width = x1 - x0
    die_height = y1 - y0
    gap = 30.0

    # One layer per colour, in a fresh layout in um
    layout = db.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("ir_map")
    colours = SCALE + [OVER, NO_PINS, INK]
    layers = {value: layout.layer(index + 1, 0) for index, value in enumerate(colours)}
    frame = layout.layer(len(colours) + 1, 0)

    for panel, rail in enumerate(RAILS):
        left = panel * (die_width + gap)
        for tile in tables[rail]:
            box = db.DBox(
                left + tile["x0_um"] - x0,
                tile["y0_um"] - y0,
                left + min(tile["x0_um"] + TILE_UM, x1) - x0,
                min(tile["y0_um"] + TILE_UM, y1) - y0,
            )
            canvas.shapes(layers[colour(tile, limit_pct)]).insert(box)
            canvas.shapes(frame).insert(box)
            if tile["pins"] and box.width() > TILE_UM / 2:
                label = db.DText(f"{tile['drop_mv']:.1f}", db.DTrans(db.DVector(box.center())))
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
                canvas.shapes(layers[INK]).insert(label)
        title = db.DText(f"{rail} drop in mV", db.DTrans(db.DVector(left, die_height + 6)))
        canvas.shapes(layers[INK]).insert(title)

    # Colour scale under the panels
    step_width = (2 * die_width + gap) / (len(SCALE) + 2)
    for index, value in enumerate(SCALE + [OVER]):
        box = db.DBox(index * step_width, -22, (index + 1) * step_width, -12)
        canvas.shapes(layers[value]).insert(box)
        canvas.shapes(frame).insert(box)
    for index in range(0, len(SCALE) + 1, 2):
        label = db.DText(f"{limit_pct * index / len(SCALE):.1f}%", db.DTrans(db.DVector(index * step_width, -30)))
        canvas.shapes(layers[INK]).insert(label)
    note = db.DText(f"% of {basis:g} V, tiles of {TILE_UM:g} um from the die origin", db.DTrans(db.DVector(0, -42)))
    canvas.shapes(layers[INK]).insert(note)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, value in enumerate(colours):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = 0xFF000000 | value
        node.frame_color = 0xFF000000 | value
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{len(colours) + 1}/0@1"
    node.frame_color = 0xFF000000 | INK
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

    # Texts have no extent, so the frame is set by hand
    view.max_hier()
    frame_box = db.DBox(-8, -50, 2 * die_width + gap + 8, die_height + 18)
    height = int(width * frame_box.height() / frame_box.width())
    view.save_image_with_options(path, width, height, 0, 0, 0, frame_box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the ir check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.63, help="drop basis in V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die = read_die(os.path.join(args.run, "layout", "final.def"))
    supply = read_supply(os.path.join(args.run, "ir", "VDD.log"))
    print(f"ir_map: the run solved VDD at {supply:g} V; drops are given in % of {args.supply:g} V")

    tables = {}
    for rail in RAILS:
        pins = read_voltages(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail)
        tables[rail] = tile_table(pins, die, rail, supply, args.supply)
        path = os.path.join(args.out, f"ir_map_{rail}.csv")
        write_table(path, tables[rail], args.supply)

        measured = [tile for tile in tables[rail] if tile["pins"]]
        worst = max(measured, key=lambda tile: tile["drop_mv"])
        print(
            f"ir_map: {rail} {len(pins)} pins in {len(measured)} tiles, worst tile {worst['tile']} "
            f"{worst['drop_mv']:.1f} mV, {worst['drop_pct']:.2f}% of {args.supply:g} V, "
            f"{100.0 * worst['drop_mv'] / 1000.0 / supply:.2f}% of {supply:g} V; {path} written"
        )

    path = os.path.join(args.out, "ir_map.png")
    draw_map(path, tables, die, args.supply, args.limit, args.width)
    print(f"ir_map: {path} written")


if __name__ == "__main__":
    main()
