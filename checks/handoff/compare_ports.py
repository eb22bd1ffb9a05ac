#!/usr/bin/env python3
# =============================================================================
# compare_ports.py
# Timing model against the routed block, port by port
# =============================================================================

import argparse
import csv
import pathlib
import sys

# Quantities compared, each as a difference of model minus layout in ps
QUANTITIES = ("setup slack", "hold slack", "setup arc", "hold arc", "late clock-to-output",
              "output hold slack", "early clock-to-output")

# write_timing_model gives each output one clock-to-output table, taken from
# the late paths, and the early side also reads it. These two are recorded
# and not held to the bound.
UNBOUNDED = ("output hold slack", "early clock-to-output")


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["port"]] = row
    if not rows:
        raise SystemExit(f"compare_ports: {path} lists no ports")
    return rows


def number(row, key):
    return float(row[key]) if row[key] != "" else None


def differences(flat, model):
    """Each quantity of one port as (model - layout), or a reason why it can't be compared."""
    found = {}

    def delta(key):
        a, b = number(flat, key), number(model, key)
        if a is None and b is None:
            return None
        if a is None or b is None:
            return "timed only in the " + ("model" if a is None else "layout")
        return b - a

    setup, hold = delta("setup_slack"), delta("hold_slack")
    late, early = delta("late_arrival"), delta("early_arrival")
    found["setup slack"] = setup
    if flat["direction"] == "output":
        found["output hold slack"] = hold
        found["late clock-to-output"], found["early clock-to-output"] = late, early
    else:
        found["hold slack"] = hold
        # The port delays are the same in both runs, so what the slack does not
        # owe to the driving cell's arrival is the constraint arc's.
        if isinstance(setup, float) and isinstance(late, float):
            found["setup arc"] = -setup - late
        if isinstance(hold, float) and isinstance(early, float):
            found["hold arc"] = early - hold
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="port_timing.tcl result of the routed block")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="port_timing.tcl result of the model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--record", action="store_true", help="write the differences and hold none to the bound")
    parser.add_argument("--exclude", nargs="*", default=[], help="ports recorded and not held to the bound")
    args = parser.parse_args()

    flat, model = read(args.layout), read(args.model)
    problems = []
    if set(flat) != set(model):
        for port in sorted(set(flat) ^ set(model)):
            problems.append(f"{port} is a port of the {'layout' if port in flat else 'model'} alone")

    unknown = [port for port in args.exclude if port not in flat]
    for port in unknown:
        problems.append(f"{port} is excluded and is no port")

    worst = {quantity: (0.0, "-") for quantity in QUANTITIES}
    compared = {quantity: 0 for quantity in QUANTITIES}
    excluded = []
    lines = []
    for port in sorted(set(flat) & set(model)):
        for quantity, value in differences(flat[port], model[port]).items():
            if value is None:
                continue
            if isinstance(value, str):
                problems.append(f"{port} {quantity}: {value}")
                continue
            lines.append(f"{port}\t{quantity}\t{value:.4f}")
            if port in args.exclude:
                excluded.append(f"{port} {quantity} {value:+.1f}")
                continue
            compared[quantity] += 1
            if abs(value) > abs(worst[quantity][0]):
                worst[quantity] = (value, port)
            if abs(value) > args.bound and quantity not in UNBOUNDED and not args.record:
                problems.append(f"{port} {quantity}: model differs by {value:+.1f} ps")

    if not any(compared.values()):
        problems.append("no quantity was compared")

    with open(args.report, "w") as report:
        bound = "recorded only" if args.record else f"bound {args.bound} ps"
        report.write(f"# {args.corner}: model minus layout, ps, {bound}\n")
        report.write(f"{'quantity':24s} {'ports':>6s} {'worst':>10s}  port\n")
        for quantity in QUANTITIES:
            value, port = worst[quantity]
            note = "  (not bounded)" if quantity in UNBOUNDED else ""
            report.write(f"{quantity:24s} {compared[quantity]:6d} {value:+10.1f}  {port}{note}\n")
        for item in excluded:
            report.write(f"excluded {item}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write("\n" + "\n".join(lines) + "\n")

    with open(args.report) as report:
        print(report.read().split("\n\n")[0])
    if problems:
        print(f"compare_ports: {args.corner}: {len(problems)} failures, see {args.report}")
        sys.exit(1)
    print(f"compare_ports: {args.corner}: every port within {args.bound} ps")


if __name__ == "__main__":
    main()
