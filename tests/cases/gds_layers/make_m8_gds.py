#!/usr/bin/env python3
# =============================================================================
# make_m8_gds.py
# Small GDS with one shape on M8
# =============================================================================

import argparse

import klayout.db as db

# GDS numbers of the kit's layer map, typed in here so that the test does not
# share the check's reading of the map
M1 = (19, 0)
M7 = (70, 0)
M8 = (80, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("warmouth_mtt")
    strap = layout.create_cell("strap")
    group = layout.create_cell("group")
    stray = layout.create_cell("stray")

    # Legal wires in an array, and the M8 shape two levels down, placed once
    strap.shapes(layout.layer(*M1)).insert(db.DBox(0, 0, 10, 0.018))
    strap.shapes(layout.layer(*M7)).insert(db.DBox(4.728, 0, 5.272, 10))
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(), db.DVector(10, 0), db.DVector(0, 10), 3, 2))
    stray.shapes(layout.layer(*M8)).insert(db.DBox(0, 0, 1, 1))
    group.insert(db.DCellInstArray(stray.cell_index(), db.DTrans(2, 2)))
    top.insert(db.DCellInstArray(group.cell_index(), db.DTrans(20, 20)))

    layout.write(args.gds)
    print(f"make_m8_gds: {args.gds} written")


if __name__ == "__main__":
    main()
