#!/usr/bin/env python3
# =============================================================================
# edit_model_arc.py
# Timing view with one pin's arcs moved, as a bad input
# =============================================================================

import argparse
import pathlib
import re
import sys

TABLES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=pathlib.Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", choices=sorted(TABLES), required=True, help="timing_type of the arc")
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    pin = re.search(rf'\n(\s*)pin\("{re.escape(args.pin)}"\) {{\n', text)
    if not pin:
        sys.exit(f"edit_model_arc: {args.liberty} has no pin {args.pin}")
    end = text.index(f"\n{pin.group(1)}}}\n", pin.end())
    body = text[pin.end():end]

    # Every value of the pin's tables of that arc type
    edited = 0
    pieces = re.split(r"(\n\s*timing\(\) \{\n)", body)
    for index in range(2, len(pieces), 2):
        if f"timing_type : {args.type};" not in pieces[index]:
            continue
        for table in TABLES[args.type]:
            def shift(match):
                values = re.sub(r"[-0-9.eE+]+", lambda value: f"{float(value.group(0)) + args.ps:.5f}", match.group(2))
                return match.group(1) + values + match.group(3)
            pieces[index], count = re.subn(rf'({table}\([^)]*\) {{\n(?:.*\n)*?\s*values\()("[^)]*")(\))',
                                           shift, pieces[index])
            edited += count
    if not edited:
        sys.exit(f"edit_model_arc: {args.pin} has no {args.type} table in {args.liberty}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:pin.end()] + "".join(pieces) + text[end:])
    print(f"edit_model_arc: {args.pin} {args.type}: {edited} tables {args.ps:+.1f} ps in {args.out}")


if __name__ == "__main__":
    main()
