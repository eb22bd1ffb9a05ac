# =============================================================================
# notch_def.py
# No cell, wire, pin or fill of the DEF in the notch
# =============================================================================

import argparse
import glob
import os
import sys

# odb comes with openroad -python
import odb

failures = []


def fail(text):
    failures.append(text)
    print(f"notch_def: FAIL {text}")


def stop(text):
    print(f"notch_def: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True, help="lef/ of the seven-layer platform")
    parser.add_argument("--tech-lef", default="asap7_tech_1x_201209.lef")
    parser.add_argument("--notch", required=True, help="x0 y0 x1 y1 in um, the floorplan's NOTCH_AREA")
    args = parser.parse_args()

    try:
        notch_um = [float(value) for value in args.notch.split()]
    except ValueError:
        stop(f"notch '{args.notch}' is not four numbers")
    if len(notch_um) != 4:
        stop(f"notch '{args.notch}' is not x0 y0 x1 y1")
    for path in (args.def_file, os.path.join(args.lef_dir, args.tech_lef)):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")

    # -------------------------------------------------------------------------
    # Read
    # -------------------------------------------------------------------------

    database = odb.dbDatabase.create()
    tech_lef = os.path.join(args.lef_dir, args.tech_lef)
    odb.read_lef(database, tech_lef)
    for path in sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))):
        if path != tech_lef:
            odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), args.def_file)
    if chip is None or chip.getBlock() is None:
        stop(f"cannot read {args.def_file}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    left, bottom, right, top = (round(value * dbu) for value in notch_um)

    die = block.getDieArea()
    if die.xMax() != right or die.yMin() != bottom:
        stop(f"the notch {notch_um} is not at the lower-right corner of the die "
             f"({die.xMin()} {die.yMin()}) ({die.xMax()} {die.yMax()})")

    def inside(x0, y0, x1, y1):
        return x0 < right and x1 > left and y0 < top and y1 > bottom

    found = {}

    def note(kind, name, x0, y0, x1, y1):
        if not inside(x0, y0, x1, y1):
            return
        entry = found.setdefault(kind, [0, name, (x0, y0, x1, y1)])
        entry[0] += 1

    # -------------------------------------------------------------------------
    # Cells, rows and regions
    # -------------------------------------------------------------------------

    for instance in block.getInsts():
        box = instance.getBBox()
        note("cell", instance.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for row in block.getRows():
        box = row.getBBox()
        note("row", row.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for region in block.getRegions():
        for box in region.getBoundaries():
            note("region", region.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # -------------------------------------------------------------------------
    # Pins, grid, wires and fill
    # -------------------------------------------------------------------------

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                note("pin", bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes += 1
                note("grid" if net.getSigType() in ("POWER", "GROUND") else "special wire",
                     net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                shapes += 1
                note("via" if shape.isVia() else "wire", net.getName(),
                     shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    for fill in block.getFills():
        box = odb.Rect()
        fill.getRect(box)
        note("fill", fill.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Blockages and obstructions are the block's keep-outs for its own tools,
    # and the one over the notch is meant to be there. They are listed.
    keepouts = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            keepouts += 1
            print(f"notch_def: placement blockage ({box.xMin()} {box.yMin()}) ({box.xMax()} {box.yMax()}) "
                  f"is a keep-out over the notch")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            keepouts += 1
            print(f"notch_def: {box.getTechLayer().getName()} obstruction ({box.xMin()} {box.yMin()}) "
                  f"({box.xMax()} {box.yMax()}) is a keep-out over the notch")

    for kind, (count, name, box) in sorted(found.items()):
        plural = "" if count == 1 else "s"
        fail(f"{count} {kind} shape{plural} in the notch, the first of {name} at ({box[0]} {box[1]}) ({box[2]} {box[3]})")
    print(f"notch_def: {args.def_file}: {len(block.getInsts())} cells, {len(block.getBTerms())} pins, "
          f"{shapes} wire and via shapes, {len(block.getFills())} fills, keep-outs over the notch: {keepouts}")
    if failures:
        print(f"notch_def: FAILED, findings: {len(failures)}")
        sys.exit(1)
    print("notch_def: PASS")


if __name__ == "__main__":
    main()
