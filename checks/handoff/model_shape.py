#!/usr/bin/env python3
# =============================================================================
# model_shape.py
# Load and slew dependence of the timing views, from the layout
# =============================================================================

import argparse
import pathlib
import re
import sys

from model_liberty import read_timing

GROUP = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
LIBRARY_GROUP = re.compile(r'^  (type|cell)\s*\(')

EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
CHECKS = ("setup_rising", "hold_rising")
TEMPLATE = "constraint_slew"


def optimism(layout, model, key, quantity):
    """Model slack minus layout slack at one point, or None where neither times it."""
    a, b = layout.get(key, {}).get(quantity, ""), model.get(key, {}).get(quantity, "")
    if a == "" and b == "":
        return None
    if a == "" or b == "":
        raise ValueError(f"{' '.join(key)} {quantity} is timed only in the {'skeleton' if a == '' else 'layout'}")
    return float(b) - float(a)


def interpolate(xs, ys, x):
    for k in range(1, len(xs) - 1):
        if x <= xs[k]:
            break
    else:
        k = len(xs) - 1
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", type=pathlib.Path, required=True, help="write_timing_model output")
    parser.add_argument("--slews", nargs="+", type=float, required=True, help="input transition of each point, ps")
    parser.add_argument("--loads", nargs="+", type=float, required=True, help="output load of each point, fF")
    parser.add_argument("--layout", nargs="+", type=pathlib.Path, required=True, help="port_timing.tcl of the block, each point")
    parser.add_argument("--model", nargs="+", type=pathlib.Path, required=True, help="port_timing.tcl of the skeleton, each point")
    parser.add_argument("--split", nargs="*", default=[], help="inputs timed to each clock apart")
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    args = parser.parse_args()

    points = len(args.slews)
    if not (len(args.loads) == len(args.layout) == len(args.model) == points):
        sys.exit("model_shape: give one slew, load, layout and model result for each point")
    layouts = [read_timing(path) for path in args.layout]
    models = [read_timing(path) for path in args.model]
    lines = args.skeleton.read_text().splitlines(keepends=True)

    # Each point sets one input transition and one output load, so each
    # index of a table gets the skeleton's value moved by what the skeleton
    # gives over the layout there. Check arcs become tables over the
    # constrained pin's transition. Clock-to-output tables keep the load
    # index that write_timing_model gave them, which the points follow.
    def shifts(key, timing_type, side):
        quantity = "hold_slack" if timing_type == "hold_rising" or (timing_type == "rising_edge" and side == "early") \
            else "setup_slack"
        found = [optimism(layouts[k], models[k], key, quantity) for k in range(points)]
        if all(value is None for value in found):
            return None
        if any(value is None for value in found):
            raise ValueError(f"{' '.join(key)} {quantity} is timed at some points only")
        return [-value if timing_type == "rising_edge" and side == "early" else value for value in found]

    slew_index = ", ".join(f"{value:g}" for value in args.slews)
    template = [f"  lu_table_template({TEMPLATE}) {{\n", "    variable_1 : constrained_pin_transition;\n",
                f'    index_1("{slew_index}");\n', "  }\n"]
    late, early = [], []
    stack, pin, related, timing_type, pending, pin_capacitance = [], None, None, None, None, 0.0
    shaped, kept, problems, templated = 0, 0, [], False
    for number, line in enumerate(lines, 1):
        if not templated and LIBRARY_GROUP.match(line):
            late += template
            early += template
            templated = True

        group = GROUP.match(line)
        if group:
            indent, kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin, pin_capacitance = name, 0.0
            elif kind == "timing":
                related, timing_type = None, None
            elif kind in EDGES and timing_type in CHECKS + ("rising_edge",) and related:
                key = (pin, related if pin in args.split else "*", EDGES[kind])
                try:
                    pending = {side: shifts(key, timing_type, side) for side in ("late", "early")}
                except ValueError as error:
                    problems.append(f"line {number}: {error}")
                    pending = None
                if pending and pending["late"] is None and pending["early"] is None:
                    pending = None
                    kept += 1
                if pending and timing_type in CHECKS:
                    if name != "scalar":
                        problems.append(f"line {number}: {pin} {timing_type} is not a scalar check")
                        pending = None
                    else:
                        line = f"{indent}{kind}({TEMPLATE}) {{\n"
        capacitance = CAPACITANCE.match(line)
        if capacitance and stack and stack[-1] == "pin":
            pin_capacitance = float(capacitance.group(1))
        attribute = ATTRIBUTE.match(line)
        if attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            else:
                timing_type = attribute.group(2)

        # The model's arc sees its pin's own capacitance beside the load, so
        # each index of the table takes the points' shifts at the index less
        # that capacitance, interpolated, and extended along the end segments.
        index = INDEX.match(line)
        if index and pending and timing_type == "rising_edge" and stack and stack[-1] in EDGES:
            loads = [float(value) - pin_capacitance for value in index.group(1).split(",")]
            for side in ("late", "early"):
                if pending[side] is not None:
                    pending[side] = [interpolate(args.loads, pending[side], load) for load in loads]

        values = VALUES.match(line)
        if values and pending and stack and stack[-1] in EDGES:
            head, numbers, tail = values.groups()
            base = [float(value) for value in numbers.split(",")]
            for side, out in (("late", late), ("early", early)):
                moved = pending[side] or [0.0] * points
                if timing_type in CHECKS:
                    if len(base) != 1:
                        problems.append(f"line {number}: {pin} check holds {len(base)} values")
                    fitted = [base[0] + value for value in moved]
                    indent = head[:len(head) - len(head.lstrip())]
                    out.append(f'{indent}index_1("{slew_index}");\n')
                else:
                    if len(moved) != len(base):
                        problems.append(f"line {number}: {pin} table holds {len(base)} values for {len(moved)} loads")
                    fitted = [value + shift for value, shift in zip(base, moved)]
                out.append(head + ",".join(f"{value:.5f}" for value in fitted) + tail)
            pending = None
            shaped += 1
            continue

        if line.strip() == "}" and stack:
            stack.pop()
        late.append(line)
        early.append(line)

    if not templated:
        problems.append(f"{args.skeleton} has no type or cell group")
    if problems:
        for problem in problems[:20]:
            print(f"model_shape: {problem}")
        sys.exit(f"model_shape: {len(problems)} problems")
    if not shaped:
        sys.exit(f"model_shape: {args.skeleton} has no table to shape")

    for path, out in ((args.late, late), (args.early, early)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(out))
    print(f"model_shape: {shaped} tables shaped over {points} points, {kept} not timed and kept; "
          f"{args.late.name}, {args.early.name}")


if __name__ == "__main__":
    main()
