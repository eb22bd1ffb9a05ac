#!/usr/bin/env python3
# =============================================================================
# mend_icg_liberty.py
# Kit sequential Liberty without the clock gate's fall condition
# =============================================================================

import argparse
import pathlib
import re
import sys

# The kit's ICG cells give only the CLK to GCLK fall arc a when condition. With
# ENA or SE held at a constant, OpenSTA then disables the default arc as well,
# so the gate passes no rising clock edge. The condition is dropped, as in the
# copy that sign-off reads.
CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text(errors="replace")
    text, count = CONDITION.subn(r"\1", text)
    if not count:
        sys.exit(f"mend_icg_liberty: {args.liberty} holds no clock gate fall condition")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"mend_icg_liberty: {args.out}, {count} conditions dropped")


if __name__ == "__main__":
    main()
