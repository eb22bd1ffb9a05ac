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
CHECK_TEMPLATE = "constraint_slew"
DELAY_TEMPLATE = "delay_clock_slew_load"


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
    parser.add_argument("--clock-slews", nargs="+", type=float, required=True, help="clock port transition of each clock point, ps")
    parser.add_argument("--clock-layout", nargs="+", type=pathlib.Path, required=True, help="port_timing.tcl of the block, each clock point")
    parser.add_argument("--clock-model", nargs="+", type=pathlib.Path, required=True, help="port_timing.tcl of the skeleton, each clock point")
    parser.add_argument("--split", nargs="*", default=[], help="inputs timed to each clock apart")
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    args = parser.parse_args()

    points = len(args.slews)
    if not (len(args.loads) == len(args.layout) == len(args.model) == points):
        sys.exit("model_shape: give one slew, load, layout and model result for each point")
    clock_points = len(args.clock_slews)
    if not (len(args.clock_layout) == len(args.clock_model) == clock_points):
        sys.exit("model_shape: give one layout and model result for each clock point")
    layouts = [read_timing(path) for path in args.layout]
    models = [read_timing(path) for path in args.model]
    clock_layouts = [read_timing(path) for path in args.clock_layout]
    clock_models = [read_timing(path) for path in args.clock_model]
    lines = args.skeleton.read_text().splitlines(keepends=True)

    # Each data point sets one input transition on the data inputs and one
    # load on the outputs, with the clock ports driven as at the hand-off.
    # Each index of a table gets the skeleton's value moved by what the
    # skeleton gives over the layout there. Check arcs become tables over
    # the constrained pin's transition, and clock-to-output tables keep the
    # load index that write_timing_model gave them, which the points follow.
    #
    # The skeleton's arcs don't depend on the clock pin's transition, but the
    # block's clock latency does, through its root buffers. Each clock point
    # sets one ideal transition on the clock ports, so every arc also gets an
    # index over the related pin's transition, moved by what the skeleton
    # gives over the layout at that transition. The two moves are added, and
    # the constant that this leaves is taken out by model_liberty.py at the
    # fit conditions.
    def shifts(key, timing_type, side, layout_points, model_points):
        quantity = "hold_slack" if timing_type == "hold_rising" or (timing_type == "rising_edge" and side == "early") \
            else "setup_slack"
        found = [optimism(layout, model, key, quantity) for layout, model in zip(layout_points, model_points)]
        if all(value is None for value in found):
            return None
        if any(value is None for value in found):
            raise ValueError(f"{' '.join(key)} {quantity} is timed at some points only")
        return [-value if timing_type == "rising_edge" and side == "early" else value for value in found]

    def index(values):
        return ", ".join(f"{value:g}" for value in values)

    def rows(table):
        return ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in table)

    slew_index, clock_index = index(args.slews), index(args.clock_slews)
    template = [f"  lu_table_template({CHECK_TEMPLATE}) {{\n", "    variable_1 : constrained_pin_transition;\n",
                "    variable_2 : related_pin_transition;\n",
                f'    index_1("{slew_index}");\n', f'    index_2("{clock_index}");\n', "  }\n",
                f"  lu_table_template({DELAY_TEMPLATE}) {{\n", "    variable_1 : input_net_transition;\n",
                "    variable_2 : total_output_net_capacitance;\n",
                f'    index_1("{clock_index}");\n', f'    index_2("{index(args.loads)}");\n', "  }\n"]
    late, early = [], []
    stack, pin, related, timing_type, pending, pin_capacitance = [], None, None, None, None, 0.0
    shaped, kept, problems, templated = 0, 0, [], False
    loads = None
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
                    pending = {}
                    for side in ("late", "early"):
                        data = shifts(key, timing_type, side, layouts, models)
                        clock = shifts(key, timing_type, side, clock_layouts, clock_models)
                        if (data is None) != (clock is None):
                            raise ValueError(f"{' '.join(key)} {side} is timed at the "
                                             f"{'clock' if data is None else 'data'} points only")
                        pending[side] = None if data is None else {"data": data, "clock": clock}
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
                        line = f"{indent}{kind}({CHECK_TEMPLATE}) {{\n"
                elif pending:
                    line = f"{indent}{kind}({DELAY_TEMPLATE}) {{\n"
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
        match = INDEX.match(line)
        if match and pending and timing_type == "rising_edge" and stack and stack[-1] in EDGES:
            loads = match.group(1)
            points_at = [float(value) - pin_capacitance for value in loads.split(",")]
            for side in ("late", "early"):
                if pending[side] is not None:
                    pending[side]["data"] = [interpolate(args.loads, pending[side]["data"], load) for load in points_at]
            continue

        values = VALUES.match(line)
        if values and pending and stack and stack[-1] in EDGES:
            head, numbers, tail = values.groups()
            base = [float(value) for value in numbers.split(",")]
            indent = head[:len(head) - len(head.lstrip())]
            for side, out in (("late", late), ("early", early)):
                moves = pending[side] or {"data": [0.0] * (points if timing_type in CHECKS else len(base)),
                                          "clock": [0.0] * clock_points}
                if timing_type in CHECKS:
                    if len(base) != 1:
                        problems.append(f"line {number}: {pin} check holds {len(base)} values")
                    table = [[base[0] + data + clock for clock in moves["clock"]] for data in moves["data"]]
                    out.append(f'{indent}index_1("{slew_index}");\n')
                    out.append(f'{indent}index_2("{clock_index}");\n')
                else:
                    if len(moves["data"]) != len(base):
                        problems.append(f"line {number}: {pin} table holds {len(base)} values for {len(moves['data'])} loads")
                    table = [[value + data + clock for value, data in zip(base, moves["data"])] for clock in moves["clock"]]
                    out.append(f'{indent}index_1("{clock_index}");\n')
                    out.append(f'{indent}index_2("{loads}");\n')
                out.append(f"{head[:-1]}{rows(table)}{tail[1:]}")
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
    print(f"model_shape: {shaped} tables shaped over {points} data and {clock_points} clock points, {kept} not timed and kept; "
          f"{args.late.name}, {args.early.name}")


if __name__ == "__main__":
    main()
