# =============================================================================
# check_power_sources.py
# Feed points held to the straps and the tile grid
# =============================================================================

import argparse
import math
import os
import sys
import tomllib
from collections import Counter

# odb comes with openroad -python
import odb

NETS = ("VDD", "VSS")
LAYER = "M7"
TILE_UM = 40.0

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"check_power_sources: FAIL {text}")


def stop(text):
    print(f"check_power_sources: FAIL {text}")
    sys.exit(1)


def read_points(path):
    try:
        with open(path, "rb") as toml:
            table = tomllib.load(toml)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    if set(table) != {"power"} or set(table["power"]) != {"sources"}:
        stop(f"{path} must hold a [power] table with sources only")
    sources = table["power"]["sources"]
    if set(sources) != set(NETS):
        stop(f"{path} gives sources for {sorted(sources)}, not {list(NETS)}")

    points = {}
    for net_name in NETS:
        points[net_name] = []
        for entry in sources[net_name]:
            if (
                not isinstance(entry, list)
                or len(entry) != 3
                or not isinstance(entry[0], str)
                or not all(isinstance(value, (int, float)) for value in entry[1:])
            ):
                stop(f"{net_name} point {entry!r} is not [layer, x, y]")
            points[net_name].append(tuple(entry))
    return points


def read_straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        stop(f"net {net_name} is not in the database")
    straps = []
    for special in net.getSWires():
        for wire in special.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == LAYER:
                straps.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    if not straps:
        stop(f"{net_name} has no {LAYER} wire")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--notch", required=True, help="x0 y0 x1 y1 in um")
    args = parser.parse_args()

    try:
        notch = [float(value) for value in args.notch.split()]
    except ValueError:
        notch = []
    if len(notch) != 4:
        stop(f"notch '{args.notch}' is not four numbers")
    points = read_points(args.points)

    # read_db aborts on a missing file
    if not os.path.isfile(args.odb):
        stop(f"{args.odb} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        stop(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tile = round(TILE_UM * dbu)
    columns = math.ceil((die.xMax() - die.xMin()) / tile)
    rows = math.ceil((die.yMax() - die.yMin()) / tile)
    notch_box = [round(value * dbu) for value in notch]

    for net_name in NETS:
        straps = read_straps(block, net_name)

        # Each point on a strap centreline, outside the notch
        per_tile = Counter()
        for layer, x_um, y_um in points[net_name]:
            where = f"{net_name} point ({x_um}, {y_um})"
            x = x_um * dbu
            y = y_um * dbu
            if layer != LAYER:
                fail(f"{where} is on {layer}, not {LAYER}")
            under = [s for s in straps if s[0] <= x <= s[2] and s[1] <= y <= s[3]]
            if not under:
                fail(f"{where} is on no {LAYER} wire of {net_name}")
            elif not any(abs(2 * x - (s[0] + s[2])) < 1e-6 for s in under):
                fail(f"{where} is off the centreline of its {LAYER} wire")
            if notch_box[0] <= x <= notch_box[2] and notch_box[1] <= y <= notch_box[3]:
                fail(f"{where} is in the notch")
            column = math.floor((x - die.xMin()) / tile)
            row = math.floor((y - die.yMin()) / tile)
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"{where} is outside the die")
            per_tile[(column, row)] += 1

        # Exactly one point in each tile that holds a strap, none elsewhere
        empty = []
        for row in range(rows):
            for column in range(columns):
                x0 = die.xMin() + column * tile
                y0 = die.yMin() + row * tile
                held = any(
                    x0 <= (s[0] + s[2]) / 2 < x0 + tile and s[1] < y0 + tile and s[3] > y0 for s in straps
                )
                count = per_tile[(column, row)]
                name = f"c{column}r{row}"
                if not held:
                    empty.append(name)
                if held and count != 1:
                    fail(f"{net_name} tile {name} holds a strap and has {count} points")
                elif not held and count:
                    fail(f"{net_name} tile {name} holds no strap and has {count} points")
        print(
            f"check_power_sources: {net_name} {len(points[net_name]):3d} points, "
            f"{len(empty):2d} of {rows * columns} tiles without a strap ({' '.join(empty)})"
        )

    if failures:
        print(f"check_power_sources: FAILED with {failures} faults in {args.points}")
        sys.exit(1)
    print(f"check_power_sources: pass {args.points}")


if __name__ == "__main__":
    main()
