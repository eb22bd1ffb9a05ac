#!/usr/bin/env python3
# =============================================================================
# eco1_picture.py
# Picture of the layout around the ECO's new cells
# =============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

HEADER = ["kind", "name", "master", "x_um", "y_um"]
KINDS = ("cell", "filler_removed", "net", "chain")
FILL_CELLS = ("FILLER", "DECAP", "TAPCELL")
ROUTING = ("M2", "M3", "M4")

# Window sizes in um. New cells less than LINK apart in x and in y share a
# window, and the two windows with the most cells are drawn.
LINK = 8.0
MARGIN = 3.0
SMALLEST = 12.0
GAP = 3.0

# Mean advance of the stroke font per unit of text size
ADVANCE = 0.85

# Picture layers, lowest first: name, fill, frame, dither pattern, line width
STYLES = [
    ("M2", 0xc9daf0, 0xc9daf0, 0, 0),
    ("M3", 0xcfe8cf, 0xcfe8cf, 0, 0),
    ("M4", 0xf0d4e4, 0xf0d4e4, 0, 0),
    ("filler", 0xffffff, 0xc8c8c8, 1, 1),
    ("cell", 0xffffff, 0x505050, 1, 1),
    ("sram", 0xe8dcc0, 0x6e5a3a, 0, 1),
    ("new", 0xf28e2b, 0xa04a00, 0, 1),
    ("window", 0xffffff, 0x202020, 1, 1),
    ("text", 0x202020, 0x202020, 0, 0),
]


def stop(text):
    print(f"eco1_picture: FAIL {text}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_record(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    cells = {}
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        if header != HEADER:
            stop(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[0] not in KINDS:
                stop(f"{path} line {number} is not understood: {line.strip()}")
            if fields[0] != "cell":
                continue
            try:
                corner = db.DPoint(float(fields[3]), float(fields[4]))
            except ValueError:
                stop(f"{path} line {number} has no cell position: {line.strip()}")
            name = unescape(fields[1])
            if name in cells:
                stop(f"{path} line {number} repeats the cell {fields[1]}")
            cells[name] = (fields[2], corner)
    if not cells:
        stop(f"{path} has no cell rows")
    return cells


def clusters(points, link):
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for one in range(len(points)):
        for other in range(one):
            if max(abs(points[one].x - points[other].x), abs(points[one].y - points[other].y)) <= link:
                parent[root(one)] = root(other)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(index)
    return sorted(groups.values(), key=lambda group: (-len(group), min(group)))


def grown(box, width, height, die):
    # Grown about its centre, then slid back inside the die where it fits
    width = max(width, box.width())
    height = max(height, box.height())
    left = box.center().x - width / 2
    bottom = box.center().y - height / 2
    left = min(max(left, die.left), die.right - width) if width <= die.width() else left
    bottom = min(max(bottom, die.bottom), die.top - height) if height <= die.height() else bottom
    return db.DBox(left, bottom, left + width, bottom + height)


def new_cells(count):
    return f"{count} new cell" + ("" if count == 1 else "s")


def scale_length(span):
    for length in (0.5, 1, 2, 5, 10, 20, 50, 100):
        if length >= span / 8:
            return length
    return 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    start = time.time()
    if args.width < 300:
        stop(f"a picture {args.width} pixels wide is too narrow")

    new = read_record(args.record)

    # ----------------------------------------------------------------------------
    # Read the DEF
    # ----------------------------------------------------------------------------

    if not os.path.isfile(args.def_file):
        stop(f"{args.def_file} does not exist")
    lef = os.path.join(os.path.abspath(args.platform), "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(lef, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
        + [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    )
    for path in config.lef_files:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.instance_property_name = "name"

    # The reader warns of every layer and purpose left out above
    source = db.Layout()
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    try:
        source.read(args.def_file, options)
    except RuntimeError as error:
        stop(f"{args.def_file} cannot be read: {error}")
    finally:
        tl.Logger.set_verbosity(verbosity)
    top = source.top_cell()
    dbu = source.dbu

    outline = source.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None or top.shapes(outline).is_empty():
        stop(f"{args.def_file} has no die area")
    die = db.Region(top.shapes(outline)).bbox().to_dtype(dbu)

    routing = {}
    for name in ROUTING:
        layer = source.find_layer(db.LayerInfo(name))
        if layer is None or top.shapes(layer).is_empty():
            stop(f"{args.def_file} has no {name} routing")
        routing[name] = layer

    # ----------------------------------------------------------------------------
    # New cells in the DEF
    # ----------------------------------------------------------------------------

    boxes = {}
    hollow = set()
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        master = instance.cell.name
        box = instance.dbbox()
        if box.empty() or box.area() == 0:
            hollow.add(master)
        if name not in new:
            continue
        if master != new[name][0]:
            stop(f"{name} is a {master} in {args.def_file} but a {new[name][0]} in {args.record}")
        boxes[name] = box
    if hollow:
        stop(f"no LEF gives an outline of {', '.join(sorted(hollow))}")
    missing = sorted(name for name in new if name not in boxes)
    if missing:
        listed = ", ".join(missing[:5]) + (", ..." if len(missing) > 5 else "")
        stop(f"{len(missing)} of the {len(new)} record cells are not in {args.def_file}: {listed}")
    moved = sum(1 for name, (master, corner) in new.items() if corner.distance(boxes[name].p1) > 0.0005)

    # ----------------------------------------------------------------------------
    # Windows
    # ----------------------------------------------------------------------------

    # Clustered on the record's corners, framed on the DEF's outlines
    names = sorted(new)
    groups = clusters([new[name][1] for name in names], LINK)
    windows = []
    for group in groups[:2]:
        frame = db.DBox()
        for index in group:
            frame += boxes[names[index]]
        windows.append(frame.enlarged(MARGIN, MARGIN))
    if len(windows) == 2 and windows[0].overlaps(windows[1]):
        windows = [windows[0] + windows[1]]
    height = max(SMALLEST, *(window.height() for window in windows))
    windows = [grown(window, SMALLEST, height, die) for window in windows]
    windows.sort(key=lambda window: window.left)
    inside = [sum(1 for box in boxes.values() if box.overlaps(window)) for window in windows]
    shown = sum(1 for box in boxes.values() if any(box.overlaps(window) for window in windows))

    # ----------------------------------------------------------------------------
    # Picture
    # ----------------------------------------------------------------------------

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("eco1")
    layers = {style[0]: picture.layer(index + 1, 0) for index, style in enumerate(STYLES)}
    span = sum(window.width() for window in windows) + GAP * (len(windows) - 1)
    size = span / 70

    def draw(layer, shape):
        canvas.shapes(layers[layer]).insert(shape)

    def write(text, x, y, scale=1.0):
        draw("text", db.DText(text, db.DTrans(db.DVector(x, y)), size * scale, -1))

    def wide(text, scale=1.0):
        return ADVANCE * size * scale * len(text)

    def fitted(text, room, scale):
        return min(scale, room / wide(text))

    counts = {"cell": 0, "filler": 0, "sram": 0}
    left = 0.0
    for window, count in zip(windows, inside):
        shift = db.DVector(left - window.left, -window.bottom)
        clip = db.Region(window.to_itype(dbu))
        move = db.Vector(round(shift.x / dbu), round(shift.y / dbu))

        for name, layer in routing.items():
            wires = db.Region(top.begin_shapes_rec_touching(layer, window)) & clip
            canvas.shapes(layers[name]).insert(wires.moved(move))

        for instance in top.each_overlapping_inst(window):
            name = instance.property("name")
            if name is None:
                continue
            master = instance.cell.name
            if name in new:
                kind = "new"
            elif master.startswith("fakeram"):
                kind = "sram"
            elif master.startswith(FILL_CELLS):
                kind = "filler"
            else:
                kind = "cell"
            if kind in counts:
                counts[kind] += 1
            box = instance.dbbox() & window
            if not box.empty():
                draw(kind, box.moved(shift))

        draw("window", db.DBox(left, 0, left + window.width(), window.height()))
        caption = f"{new_cells(count)} in"
        write(caption, left, height + 1.9 * size, fitted(caption, window.width(), 0.9))
        caption = f"x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um"
        write(caption, left, height + 0.6 * size, fitted(caption, window.width(), 0.8))
        left += window.width() + GAP

    # ----------------------------------------------------------------------------
    # Title, legend and scale
    # ----------------------------------------------------------------------------

    title = f"ECO 1: {new_cells(len(new))}, {shown} in the window{'s' if len(windows) > 1 else ''} below"
    if shown < len(new):
        title += f", {len(new) - shown} elsewhere"
    write(title, 0, height + 3.6 * size, fitted(title, span, 1.2))

    legend = [("new", f"new cell ({len(new)})"), ("cell", "standard cell"), ("filler", "filler, decap, tap")]
    if counts["sram"]:
        legend.append(("sram", "SRAM"))
    legend += [(name, f"{name} wire") for name in ROUTING]
    x = 0.0
    y = -2.0 * size
    for layer, label in legend:
        room = size * 1.8 + wide(label, 0.8)
        if x > 0 and x + room > span:
            x = 0.0
            y -= 1.6 * size
        draw(layer, db.DBox(x, y, x + size * 1.4, y + size * 0.9))
        write(label, x + size * 1.8, y, scale=0.8)
        x += room + size * 1.2

    length = scale_length(span)
    y -= 1.8 * size
    thick = size * 0.12
    draw("text", db.DBox(span - length, y, span, y + thick))
    draw("text", db.DBox(span - length, y - thick * 2, span - length + thick, y + thick * 3))
    draw("text", db.DBox(span - thick, y - thick * 2, span, y + thick * 3))
    label = f"{length:g} um"
    write(label, span - length - wide(label, 0.8) - size, y - size * 0.35, scale=0.8)

    # ----------------------------------------------------------------------------
    # Render
    # ----------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    # Font 3 is the stroke sans-serif. The default bitmap font does not scale
    # with the picture.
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
    # Texts have no extent in a layout, so the frame is set by hand
    frame = db.DBox(-size, y - 1.2 * size, span + size, height + 5.2 * size)
    image_height = int(args.width * frame.height() / frame.width())
    directory = os.path.dirname(os.path.abspath(args.image))
    os.makedirs(directory, exist_ok=True)
    view.save_image_with_options(args.image, args.width, image_height, 0, 1, 0, frame, False)
    if not os.path.isfile(args.image) or os.path.getsize(args.image) == 0:
        stop(f"{args.image} was not written")

    for window, count in zip(windows, inside):
        print(f"eco1_picture: window x {window.left:.1f} to {window.right:.1f} um, "
              f"y {window.bottom:.1f} to {window.top:.1f} um holds {count} new cells")
    print(f"eco1_picture: {len(new)} new cells, {shown} shown, {moved} not at the record's corner; "
          f"{counts['cell']} other cells, {counts['filler']} fill, decap and tap cells in the windows")
    print(f"eco1_picture: {args.image} written in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
