#!/usr/bin/env python3
# =============================================================================
# placement_image.py
# Picture of the placed design from its DEF
# =============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# Layers of the picture, lowest first: name, colour
SHOWN = [
    ("outline", 0xeeeeee),
    ("cells", 0x7fa7d4),
    ("sequential", 0x1f4e79),
    ("srams", 0x5d6d7e),
    ("straps", 0xd4a017),
    ("pins", 0xc0392b),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lef = os.path.join(args.platform, "lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = (
        [os.path.join(lef, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
        + [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    )
    options.lefdef_config.produce_cell_outlines = True
    # Cells take their shapes from the LEF, as no GDS is read
    options.lefdef_config.macro_resolution_mode = 1

    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # A fresh layout of plain boxes: die, cells, flops, SRAMs, M7 straps, pins
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("placement")
    layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(SHOWN)}

    # The die less its placement blockage, which covers the notch
    outline = db.Region(top.shapes(source.find_layer(db.LayerInfo("OUTLINE"))))
    blockage = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))
    if blockage is not None:
        outline -= db.Region(top.shapes(blockage))
    canvas.shapes(layers["outline"]).insert(outline)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith("VIA"):
            continue
        if name.startswith("fakeram"):
            layer = layers["srams"]
        elif name.startswith(("SDF", "DFF", "ICG")):
            layer = layers["sequential"]
        else:
            layer = layers["cells"]
        canvas.shapes(layer).insert(instance.bbox())
    for name, target in (("M7", "straps"), ("M4.PIN", "pins"), ("M5.PIN", "pins")):
        index = source.find_layer(db.LayerInfo(name))
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    canvas.shapes(layers[target]).insert(shape.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, colour) in enumerate(SHOWN):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = 0xFF000000 | colour
        node.frame_color = 0xFF000000 | colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.image, args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"placement_image: {args.image} written")


if __name__ == "__main__":
    main()
