#!/usr/bin/env python3
# =============================================================================
# model_liberty.py
# Late and early timing views fitted to the routed block
# =============================================================================

import argparse
import csv
import pathlib
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;')
VALUES = re.compile(r'^(\s*values\()("[^)]*")(\);\s*)$')
LIBRARY = re.compile(r'^library\s*\(\s*\w+\s*\)\s*\{\s*$', re.M)

# Table groups whose values move, and the port edge that each one times
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
KEPT_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
QUANTITIES = {("setup_rising", "late"): "input setup", ("hold_rising", "early"): "input hold",
              ("rising_edge", "late"): "late clock-to-output", ("rising_edge", "early"): "early clock-to-output"}


def read_timing(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["port"], row["clock"], row["edge"])] = row
    if not rows:
        sys.exit(f"model_liberty: {path} lists no ports")
    return rows


def slack(rows, key, quantity):
    row = rows.get(key)
    if row is None or row[quantity] == "":
        return None
    return float(row[quantity])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late-in", type=pathlib.Path, required=True, help="late view to fit")
    parser.add_argument("--early-in", type=pathlib.Path, required=True, help="early view to fit, of the same structure")
    parser.add_argument("--layout", nargs="+", type=pathlib.Path, required=True,
                        help="port_timing.tcl of the routed block, derated, at each fit condition")
    parser.add_argument("--model", nargs="+", type=pathlib.Path, required=True,
                        help="port_timing.tcl of the two views at the same conditions")
    parser.add_argument("--name", required=True, help="library name stem, such as warmouth_mtt_func_SS")
    parser.add_argument("--guard", type=float, required=True, help="pessimism added to every fitted arc, ps")
    parser.add_argument("--split", nargs="*", default=[], help="inputs timed to each clock apart")
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if len(args.layout) != len(args.model):
        sys.exit("model_liberty: give one layout and one model result for each condition")
    conditions = [(read_timing(layout), read_timing(model)) for layout, model in zip(args.layout, args.model)]
    lines = args.late_in.read_text().splitlines(keepends=True)
    early_lines = args.early_in.read_text().splitlines(keepends=True)
    if len(lines) != len(early_lines):
        sys.exit(f"model_liberty: {args.late_in} and {args.early_in} differ in structure")

    # Every clocked arc moves by the largest slack that the views give over
    # the layout at any of the fit conditions, plus the guard. Setup arcs and
    # late clock-to-output tables grow by it, and the early tables shrink by
    # it, measured on hold. The conditions are the hand-off SDC and the same
    # with other driving cells, since the skeleton lumps each port's net
    # into its pin capacitance and so gives another driver delay than the
    # net does. What is left is the spread over the conditions.
    late, early = [], []
    stack, pin, related, timing_type = [], None, None, None
    clocks_of = {}
    moved, unexercised, problems = 0, [], []
    widest = {quantity: (0.0, "-") for quantity in QUANTITIES.values()}
    for number, (line, early_line) in enumerate(zip(lines, early_lines), 1):
        if not VALUES.match(line) and line != early_line:
            sys.exit(f"model_liberty: line {number} differs between the late and the early view")
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = name
            elif kind == "timing":
                related, timing_type = None, None
        attribute = ATTRIBUTE.match(line)
        if attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            else:
                timing_type = attribute.group(2)
        if line.strip() == "}" and stack:
            stack.pop()

        values = VALUES.match(line)
        table = stack[-1] if stack else None
        if not values or table not in EDGES or timing_type in KEPT_TYPES or "timing" not in stack:
            late.append(line)
            early.append(early_line)
            continue
        if timing_type not in ("setup_rising", "hold_rising", "rising_edge") or related is None:
            problems.append(f"line {number}: {pin} has an arc of type {timing_type} that is not fitted")
            late.append(line)
            early.append(early_line)
            continue

        clocks_of.setdefault(pin, set()).add(related)
        clock = related if pin in args.split else "*"
        key = (pin, clock, EDGES[table])
        shifts = {}
        for side, measured in (("late", "setup_slack"), ("early", "hold_slack")):
            if timing_type == "setup_rising":
                measured = "setup_slack"
            elif timing_type == "hold_rising":
                measured = "hold_slack"
            found = [(slack(layout, key, measured), slack(model, key, measured)) for layout, model in conditions]
            if all(a is None and b is None for a, b in found):
                shifts[side] = None
                continue
            if any(a is None or b is None for a, b in found):
                problems.append(f"{pin} {clock} {EDGES[table]} {measured}: timed only in the "
                                + ("views" if any(a is None for a, _ in found) else "layout")
                                + " at some conditions")
                shifts[side] = None
                continue
            optimism = [b - a for a, b in found]
            quantity = QUANTITIES.get((timing_type, side))
            if quantity and max(optimism) - min(optimism) > widest[quantity][0]:
                widest[quantity] = (max(optimism) - min(optimism), f"{pin} {EDGES[table]}")
            # An output's early table gives hold, so it moves the other way.
            if timing_type == "rising_edge" and side == "early":
                shifts[side] = -(max(optimism) + args.guard)
            else:
                shifts[side] = max(optimism) + args.guard
        if shifts["late"] is None and shifts["early"] is None:
            unexercised.append(f"{pin} {timing_type} {related} {EDGES[table]}")
        for side, out, source in (("late", late, line), ("early", early, early_line)):
            head, rows, tail = VALUES.match(source).groups()
            shift = shifts[side] or 0.0
            fitted = ", ".join('"' + ",".join(f"{float(value) + shift:.5f}" for value in row.split(",")) + '"'
                               for row in re.findall(r'"([^"]*)"', rows))
            out.append(head + fitted + tail)
        moved += 1

    for name, clocks in sorted(clocks_of.items()):
        if len(clocks) > 1 and name not in args.split:
            problems.append(f"{name} has arcs to {sorted(clocks)} but is not timed to each clock apart")

    if problems:
        for problem in problems:
            print(f"model_liberty: {problem}")
        sys.exit(1)
    if not moved:
        sys.exit(f"model_liberty: {args.late_in} has no arc to fit")

    # Library names and a note on how the files were made
    for side, out, path in (("late", late, args.late), ("early", early, args.early)):
        note = (f"/* {args.name}_{side}: generated by checks/handoff/model_liberty.py from\n"
                f"   write_timing_model of the routed block, shaped by model_shape.py, and\n"
                f"   port_timing.tcl of the block and of the views, with the hand-off SDC, its\n"
                f"   derates and its driving cell changed; not edited. */\n")
        text = "".join(out)
        text, count = LIBRARY.subn(f"library ({args.name}_{side}) {{", text, count=1)
        if count != 1:
            sys.exit(f"model_liberty: {args.late_in} has no library group")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(note + text)
    print(f"model_liberty: {args.name}: {moved} tables fitted over {len(conditions)} conditions, "
          f"{len(unexercised)} not timed and kept; {args.late.name}, {args.early.name}")
    for quantity, (spread, where) in widest.items():
        print(f"model_liberty: {quantity}: widest spread over the conditions {spread:.2f} ps, {where}")
    for item in unexercised:
        print(f"model_liberty: kept {item}")


if __name__ == "__main__":
    main()
