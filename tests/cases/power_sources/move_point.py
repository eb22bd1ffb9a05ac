#!/usr/bin/env python3
# =============================================================================
# move_point.py
# Feed point list with one VDD point off its strap
# =============================================================================

import argparse
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("out")
    parser.add_argument("--shift", type=float, default=1.0, help="x shift in um")
    args = parser.parse_args()

    with open(args.points, "rb") as toml:
        sources = tomllib.load(toml)["power"]["sources"]
    layer, x, y = sources["VDD"][0]
    sources["VDD"][0] = [layer, x + args.shift, y]

    lines = ["[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.4f}, {y:.4f}],' for layer, x, y in points]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"move_point: VDD point ({x}, {y}) moved by {args.shift} um in x, {args.out} written")


if __name__ == "__main__":
    main()
