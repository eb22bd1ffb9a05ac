#!/usr/bin/env python3
# =============================================================================
# edit_model_arc.py
# Timing model with one setup arc moved, as a bad input
# =============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=pathlib.Path)
    parser.add_argument("--pin", default="req_valid")
    parser.add_argument("--ps", type=float, default=50.0)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    pattern = re.compile(rf'(pin\("{re.escape(args.pin)}"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) {{\s*values\(")([-0-9.]+)', re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"edit_model_arc: {args.liberty} has no setup arc on {args.pin}")
    value = float(match.group(2)) + args.ps
    text = text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"edit_model_arc: {args.pin} setup rise {match.group(2)} -> {value:.5f} in {args.out}")


if __name__ == "__main__":
    main()
