#!/usr/bin/env python3
# =============================================================================
# layout_image.py
# README picture of the final layout
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 2.0
TEXT = 3.5
FILL_CELLS = ("FILLER", "DECAP", "TAPCELL")

# Picture layers, lowest first: name, fill, frame, dither pattern, line width
DENSITY = [0xdfe7ef, 0xb3c6d9, 0x7f9fbf, 0x4f77a0, 0x24476b]
STYLES = (
    [(f"density{level}", colour, colour, 0, 0) for level, colour in enumerate(DENSITY)]
    + [
        ("notch", 0x909090, 0x909090, 5, 1),
        ("sram", 0xe8dcc0, 0x6e5a3a, 0, 1),
        ("die", 0xffffff, 0x808080, 1, 1),
        ("core", 0xffffff, 0x404040, 1, 1),
        ("VDD", 0xd62728, 0xd62728, 0, 1),
        ("VSS", 0x2ca02c, 0x2ca02c, 0, 1),
        ("text", 0x202020, 0x202020, 0, 0),
    ]
)


def stop(text):
    print(f"layout_image: FAIL {text}")
    sys.exit(1)


def read_areas(path):
    areas = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"export\s+(CORE_AREA|NOTCH_AREA)\s*=\s*([\d.\s]+)$", line)
            if match:
                areas[match.group(1)] = db.DBox(*(float(value) for value in match.group(2).split()))
    for name in ("CORE_AREA", "NOTCH_AREA"):
        if name not in areas:
            stop(f"{path} sets no {name}")
    return areas["CORE_AREA"], areas["NOTCH_AREA"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    core, notch = read_areas(args.floorplan)

    # ----------------------------------------------------------------------------
    # Read the DEF
    # ----------------------------------------------------------------------------

    lef = os.path.join(os.path.abspath(args.platform), "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(lef, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
        + [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    )
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.instance_property_name = "name"
    config.net_property_name = "net"

    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    dbu = source.dbu

    outline = source.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None or top.shapes(outline).is_empty():
        stop(f"{args.def_file} has no die area")
    die = db.Region(top.shapes(outline)).bbox().to_dtype(dbu)

    # ----------------------------------------------------------------------------
    # SRAMs and cell area per bin
    # ----------------------------------------------------------------------------

    columns = int(die.width() / BIN + 0.999)
    rows = int(die.height() / BIN + 0.999)
    covered = [[0.0] * columns for _ in range(rows)]
    cells = 0
    srams = []
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.dbbox()
        if name.startswith("fakeram"):
            srams.append((instance.property("name").split("/")[-2], box))
            continue
        if name.startswith(FILL_CELLS) or name.upper().startswith("VIA"):
            continue
        cells += 1
        for row in range(int((box.bottom - die.bottom) / BIN), min(rows, int((box.top - die.bottom) / BIN) + 1)):
            for column in range(int((box.left - die.left) / BIN), min(columns, int((box.right - die.left) / BIN) + 1)):
                square = db.DBox(die.left + column * BIN, die.bottom + row * BIN,
                                 die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN)
                overlap = square & box
                if not overlap.empty():
                    covered[row][column] += overlap.area()
    if len(srams) != 7:
        stop(f"{len(srams)} SRAMs found in {args.def_file}, 7 expected")

    # ----------------------------------------------------------------------------
    # M7 supply straps
    # ----------------------------------------------------------------------------

    straps = {"VDD": [], "VSS": []}
    m7 = source.find_layer(db.LayerInfo("M7"))
    if m7 is not None:
        for shape in top.shapes(m7).each():
            net = shape.property("net")
            if net in straps and not shape.is_text():
                straps[net].append(shape.dbbox())
    for net, boxes in straps.items():
        if not boxes:
            stop(f"{args.def_file} has no M7 straps of {net}")

    # ----------------------------------------------------------------------------
    # Picture
    # ----------------------------------------------------------------------------

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("layout")
    layers = {style[0]: picture.layer(index + 1, 0) for index, style in enumerate(STYLES)}

    def draw(layer, shape):
        canvas.shapes(layers[layer]).insert(shape)

    def write(text, x, y, size=TEXT, centred=False, upright=False):
        label = db.DText(text, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, db.DVector(x, y)), size, -1)
        if centred:
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
        draw("text", label)

    def wide(text, size=TEXT):
        return 0.75 * size * len(text)

    draw("die", die)
    draw("core", db.Region(core.to_itype(dbu)) - db.Region(notch.to_itype(dbu)))

    levels = [db.Region() for _ in DENSITY]
    for row in range(rows):
        for column in range(columns):
            share = covered[row][column] / (BIN * BIN)
            if share > 0:
                level = min(len(DENSITY) - 1, int(share * len(DENSITY)))
                left = die.left + column * BIN
                bottom = die.bottom + row * BIN
                levels[level].insert(db.DBox(left, bottom, left + BIN, bottom + BIN).to_itype(dbu))
    for level, region in enumerate(levels):
        draw(f"density{level}", region.merged())

    draw("notch", notch)
    write("notch", notch.center().x, notch.center().y + 3, size=6, centred=True)
    write("DMA engine buffer array", notch.center().x, notch.center().y - 4, centred=True)

    # Labels go where no M7 strap crosses the SRAM
    centres = [box.center().x for boxes in straps.values() for box in boxes]
    for name, box in srams:
        draw("sram", box)
        places = [box.center().x, box.left + 4, box.right - 4]
        x = max(places, key=lambda place: min(abs(place - centre) for centre in centres))
        write(name, x, box.center().y, size=4, centred=True, upright=True)

    for net, boxes in straps.items():
        for box in boxes:
            draw(net, box)

    # ----------------------------------------------------------------------------
    # Legend and scale
    # ----------------------------------------------------------------------------

    x = die.left
    y = die.bottom - 11
    for level in range(len(DENSITY)):
        draw(f"density{level}", db.DBox(x + 5 * level, y, x + 5 * (level + 1), y + 4))
    write("0", x, y - 6.5, size=3)
    write("100 %", x + 25, y - 6.5, size=3)
    label = f"cell area per {BIN:g} um bin"
    write(label, x + 27, y)
    x += 27 + wide(label) + 8
    for layer, label in (("sram", "SRAM"), ("notch", "notch"), ("VDD", "VDD M7"), ("VSS", "VSS M7")):
        draw(layer, db.DBox(x, y, x + 6, y + 4))
        write(label, x + 8, y)
        x += 8 + wide(label) + 8

    scale = 50.0
    y -= 9
    draw("text", db.DBox(die.right - scale, y, die.right, y + 0.6))
    draw("text", db.DBox(die.right - scale, y - 1, die.right - scale + 0.6, y + 1.6))
    draw("text", db.DBox(die.right - 0.6, y - 1, die.right, y + 1.6))
    write(f"{scale:g} um", die.right - scale - 20, y - 1.2, size=3)

    # ----------------------------------------------------------------------------
    # Render
    # ----------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    # Font 3 is the stroke sans-serif. The default bitmap font neither scales
    # nor turns, so the SRAM names would not fit.
    view.set_config("text-font", "3")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, fill, frame, pattern, width) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = 0xFF000000 | fill
        node.frame_color = 0xFF000000 | frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    frame = canvas.dbbox().enlarged(4, 4)
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.image, args.width, height, 0, 1, 0, frame, False)
    area = sum(map(sum, covered))
    print(f"layout_image: {cells} cells of {area:.0f} um2 without fill, decap and tap cells, "
          f"{len(srams)} SRAMs, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M7")
    print(f"layout_image: {args.image} written")


if __name__ == "__main__":
    main()
