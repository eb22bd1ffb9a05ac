#!/usr/bin/env python3
# =============================================================================
# compare_slack.py
# Hand-off session slacks against the sign-off figures
# =============================================================================

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off report.json")
    parser.add_argument("--results", type=pathlib.Path, required=True, help="folder of MODE_CORNER.tsv from plain_slack.tcl")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float, default=1.0, help="ps")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    figures = json.loads(args.signoff.read_text())["figures"]
    rows, problems = [], []
    for mode in args.modes:
        for corner in args.corners:
            result = args.results / f"{mode}_{corner}.tsv"
            plain = {}
            if result.exists():
                for line in result.read_text().splitlines():
                    check, value = line.split("\t")
                    plain[check] = float(value)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    problems.append(f"sign-off has no figure {key}")
                    continue
                if check not in plain:
                    problems.append(f"{result} holds no {check} slack")
                    continue
                signoff = figures[key] * 1000.0
                difference = plain[check] - signoff
                verdict = "ok" if abs(difference) <= args.bound else "FAIL"
                rows.append(f"{mode:6s} {corner:3s} {check:6s} {signoff:10.3f} {plain[check]:10.3f} {difference:+8.3f}  {verdict}")
                if verdict != "ok":
                    problems.append(f"{mode} {corner} {check}: {difference:+.3f} ps from sign-off")

    lines = [f"mode   cnr check    sign-off      plain     diff  (ps, bound {args.bound})"] + rows
    lines += [f"FAIL {problem}" for problem in problems]
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems or not rows:
        sys.exit(f"compare_slack: {len(problems)} failures")
    print(f"compare_slack: {len(rows)} slacks within {args.bound} ps of sign-off")


if __name__ == "__main__":
    main()
