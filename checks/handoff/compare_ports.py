#!/usr/bin/env python3
# =============================================================================
# compare_ports.py
# Timing views against the routed block, port by port
# =============================================================================

import argparse
import csv
import pathlib
import sys

# Each quantity is the model's slack minus the layout's, so a positive value
# is optimism. Outputs are judged on their slack, which their late and early
# clock-to-output set.
QUANTITIES = (
    ("input", "setup_slack", "input setup"),
    ("input", "hold_slack", "input hold"),
    ("output", "setup_slack", "late clock-to-output"),
    ("output", "hold_slack", "early clock-to-output"),
)


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["port"], row["clock"], row["edge"])] = row
    if not rows:
        raise SystemExit(f"compare_ports: {path} lists no ports")
    return rows


def number(row, key):
    return float(row[key]) if row[key] != "" else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="port_timing.tcl of the routed block")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="port_timing.tcl of the views")
    parser.add_argument("--case", required=True, help="mode and corner, such as func SS")
    parser.add_argument("--optimism", type=float, required=True, help="largest optimism allowed, ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimism allowed, ps")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    flat, model = read(args.layout), read(args.model)
    problems = []
    for key in sorted(set(flat) ^ set(model)):
        problems.append(f"{' '.join(key)} is timed in the {'layout' if key in flat else 'model'} alone")

    worst = {label: [None, None] for _, _, label in QUANTITIES}
    counts = {label: 0 for _, _, label in QUANTITIES}
    lines = []
    for key in sorted(set(flat) & set(model)):
        port, clock, edge = key
        for direction, column, label in QUANTITIES:
            if flat[key]["direction"] != direction:
                continue
            a, b = number(flat[key], column), number(model[key], column)
            if a is None and b is None:
                continue
            if a is None or b is None:
                problems.append(f"{port} {clock} {edge} {label}: timed in the {'model' if a is None else 'layout'} alone")
                continue
            difference = b - a
            counts[label] += 1
            lines.append(f"{port}\t{clock}\t{edge}\t{label}\t{difference:.4f}")
            high, low = worst[label]
            if high is None or difference > high[0]:
                worst[label][0] = (difference, f"{port} {edge}")
            if low is None or difference < low[0]:
                worst[label][1] = (difference, f"{port} {edge}")
            if difference > args.optimism:
                problems.append(f"{port} {clock} {edge} {label}: optimistic by {difference:.1f} ps")
            elif difference < -args.pessimism:
                problems.append(f"{port} {clock} {edge} {label}: pessimistic by {-difference:.1f} ps")

    if not any(counts.values()):
        problems.append("no port was compared")

    with open(args.report, "w") as report:
        report.write(f"# {args.case}: model slack minus layout slack, ps; "
                     f"optimism up to {args.optimism}, pessimism up to {args.pessimism}\n")
        report.write(f"{'quantity':24s} {'timings':>8s} {'optimism':>9s} {'pessimism':>10s}  ports\n")
        for _, _, label in QUANTITIES:
            high, low = worst[label]
            if high is None:
                report.write(f"{label:24s} {0:8d} {'-':>9s} {'-':>10s}\n")
                continue
            # Neither side is shown below zero: a model that is optimistic at
            # every port has no pessimism, and the reverse.
            optimism, pessimism = max(0.0, high[0]), max(0.0, -low[0])
            report.write(f"{label:24s} {counts[label]:8d} {optimism:9.1f} {pessimism:10.1f}  {high[1]}, {low[1]}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write("\n" + "\n".join(lines) + "\n")

    with open(args.report) as report:
        print(report.read().split("\n\n")[0])
    if problems:
        print(f"compare_ports: {args.case}: {len(problems)} failures, see {args.report}")
        sys.exit(1)
    print(f"compare_ports: {args.case}: every port within the bounds")


if __name__ == "__main__":
    main()
