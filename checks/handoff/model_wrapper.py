#!/usr/bin/env python3
# =============================================================================
# model_wrapper.py
# Top module holding the block as one cell
# =============================================================================

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--module", default="warmouth_mtt")
    parser.add_argument("--top", default="warmouth_mtt_wrapper")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Port declarations of the block's own module only
    text = args.netlist.read_text()
    start = re.search(rf"^module\s+{args.module}\b", text, re.M)
    if not start:
        sys.exit(f"model_wrapper: {args.netlist} has no module {args.module}")
    end = text.index("endmodule", start.end())
    ports = DECLARATION.findall(text[start.end():end])
    if not ports:
        sys.exit(f"model_wrapper: module {args.module} declares no ports")

    names = [name for _, _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.module} u_block (\n{connections}\n  );", "endmodule", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"model_wrapper: {args.out}, {len(names)} ports")


if __name__ == "__main__":
    main()
