#!/usr/bin/env python3
# =============================================================================
# unit_cells.py
# Cells and area of each unit in a netlist
# =============================================================================

import argparse
import glob
import os
import re
import sys

from vt_share import count_cells, read_modules

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                start = re.match(r"^\s*MACRO\s+(\S+)", line)
                if start:
                    macro = start.group(1)
                size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if macro and size:
                    sizes[macro] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True, help="folder of the seven-layer platform")
    parser.add_argument("--top", default="warmouth_mtt")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    args = parser.parse_args()

    sizes = read_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")

    # Top-level instances by name, with the module each one stands for
    units = {}
    with open(args.netlist) as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"^\s*module\s+\\?{re.escape(args.top)}\b", line):
                inside = True
                continue
            if inside and re.match(r"^\s*endmodule", line):
                break
            found = re.match(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if inside and found and found.group(1) in modules:
                units[found.group(2).lstrip("\\")] = found.group(1)

    rows = []
    for name, module in sorted(units.items()):
        cells = count_cells({**modules, "_unit": {module: 1}}, "_unit")
        logic = {cell: count for cell, count in cells.items() if not PHYSICAL.match(cell)}
        macros = sum(count for cell, count in logic.items() if cell.startswith("fakeram"))
        missing = [cell for cell in logic if cell not in sizes]
        if missing:
            sys.exit(f"unit_cells: no LEF size for {', '.join(sorted(missing)[:5])}")
        area = sum(sizes[cell] * count for cell, count in logic.items() if not cell.startswith("fakeram"))
        rows.append((name, sum(logic.values()) - macros, macros, area))

    top_cells = {cell: count for cell, count in modules[args.top].items() if cell not in modules}
    top_area = sum(sizes.get(cell, 0.0) * count for cell, count in top_cells.items())
    rows.append(("(top level glue)", sum(top_cells.values()), 0, top_area))

    total_cells = sum(row[1] for row in rows)
    total_area = sum(row[3] for row in rows)
    lines = [f"{'Unit':28} {'Cells':>8} {'SRAMs':>6} {'Area (um2)':>11} {'Share':>6}"]
    for name, cells, macros, area in sorted(rows, key=lambda row: -row[1]):
        lines.append(f"{name:28} {cells:8d} {macros:6d} {area:11.1f} {100.0 * cells / total_cells:5.1f}%")
    lines.append(f"{'total':28} {total_cells:8d} {'':6} {total_area:11.1f}")
    print("\n".join(lines))

    if args.rst:
        widths = (28, 8, 6, 11)
        rule = " ".join("=" * width for width in widths)
        with open(args.rst, "w") as out:
            out.write(rule + "\n")
            out.write(f"{'Unit':28} {'Cells':>8} {'SRAMs':>6} {'Area (um2)':>11}\n")
            out.write(rule + "\n")
            for name, cells, macros, area in sorted(rows, key=lambda row: -row[1]):
                out.write(f"{name:28} {cells:8d} {macros:6d} {area:11.1f}\n")
            out.write(f"{'total':28} {total_cells:8d} {'':6} {total_area:11.1f}\n")
            out.write(rule + "\n")


if __name__ == "__main__":
    main()
