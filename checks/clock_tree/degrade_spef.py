#!/usr/bin/env python3
# =============================================================================
# degrade_spef.py
# A bad input for the clock-tree record: named nets with their resistance
# scaled up
# =============================================================================
"""Copies a SPEF file and multiplies every resistance of the chosen nets by a
factor, so that their slews rise well past the record's targets. A net is
chosen by its name, or as the net that reaches an instance's pin. Exits 1 if
a chosen net is not found or has no resistance."""
import argparse
import re
import sys


def plain(name):
    """A SPEF name without its escapes."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--net", action="append", default=[], help="a net's name")
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE:PIN, the net that reaches it")
    args = parser.parse_args()

    lines = open(args.spef).read().splitlines()

    # Name map: index to plain name, both ways
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = plain(fields[1])
            elif line.startswith("*") and not re.match(r"\*\d+", line):
                in_map = False
    def resolve(token):
        head, sep, tail = token.partition(":")
        return plain(names.get(head, head)) + sep + tail

    wanted_nets = {plain(net) for net in args.net}
    wanted_pins = {plain(pin) for pin in args.pin}
    found = {}

    # First pass: which D_NETs are chosen
    chosen = set()
    current = None
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            current = fields[1]
            section = None
            if resolve(current) in wanted_nets:
                chosen.add(current)
                found[resolve(current)] = current
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            current = None
        elif current and section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) > 1:
            pin = resolve(fields[1])
            if pin in wanted_pins:
                chosen.add(current)
                found[pin] = current

    missing = sorted((wanted_nets | wanted_pins) - set(found))
    if missing:
        print(f"degrade_spef: not found in {args.spef}: {' '.join(missing)}")
        return 1

    # Second pass: scale the resistances of the chosen nets
    out = []
    scaled = {net: 0 for net in chosen}
    current = None
    section = None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            current = fields[1]
            section = None
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields and fields[0] == "*END":
            current = None
        elif current in chosen and section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.factor:.6g}"
            line = " ".join(fields)
            scaled[current] += 1
        out.append(line)

    for net, count in scaled.items():
        if count == 0:
            print(f"degrade_spef: net {resolve(net)} has no resistance to scale")
            return 1
        print(f"degrade_spef: {count} resistances of {resolve(net)} scaled by {args.factor:g}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
