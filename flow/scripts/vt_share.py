#!/usr/bin/env python3
# =============================================================================
# vt_share.py
# SLVT share of the kit cells in a netlist
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(path):
    modules = defaultdict(Counter)
    current = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
            if start:
                current = start.group(1)
                modules[current]
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in KEYWORDS:
                modules[current][found.group(1)] += 1
    return modules


def count_cells(modules, top):
    cells = Counter()
    stack = [(top, 1)]
    while stack:
        module, copies = stack.pop()
        for child, count in modules[module].items():
            if child in modules:
                stack.append((child, copies * count))
            else:
                cells[child] += copies * count
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="warmouth_mtt")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"vt_share: no module {args.top} in {args.netlist}")

    flavours = Counter()
    for cell, count in count_cells(modules, args.top).items():
        kit = KIT_CELL.match(cell)
        if kit and not PHYSICAL.match(cell):
            flavours[FLAVOURS[kit.group(2)]] += count
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no kit cell found in {args.netlist}")

    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"vt_share: {flavour:5} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / total:5.1f}%")
    share = 100.0 * flavours["SLVT"] / total
    if share > args.limit:
        print(f"vt_share: FAIL SLVT holds {share:.1f}% of {total} cells, above {args.limit:.0f}%")
        sys.exit(1)
    print(f"vt_share: pass SLVT holds {share:.1f}% of {total} cells")


if __name__ == "__main__":
    main()
