#!/usr/bin/env python3
# =============================================================================
# bad_copies.py
# Altered result trees for the rebuild check's own tests
# =============================================================================

import argparse
import os
import re
import shutil
import struct
import sys

from release_hashes import BGNLIB, BGNSTR, ENDLIB, LIB_CELL_DERATE, PROJECT_PATH, SOURCE_ATTRIBUTE, read_manifest

PLACED = re.compile(rb"^\s*- (?!FILLER|TAP|PHY)\S+ \S+ [^;]*?\+ PLACED \( (\d+) \d+ \) \S+ ;", re.M)
SITE   = 54


def stop(text):
    print(f"bad_copies: FAIL {text}")
    sys.exit(1)


def moved_cell(source, target):
    with open(source, "rb") as definition:
        data = definition.read()
    match = PLACED.search(data)
    if match is None:
        stop(f"no placed component in {source}")
    x = int(match.group(1)) + SITE
    data = data[:match.start(1)] + str(x).encode() + data[match.end(1):]
    with open(target, "wb") as definition:
        definition.write(data)
    print(f"bad_copies: {match.group(0).split()[1].decode()} moved one site to x {x} in {target}")


def redated_gds(source, target):
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    dates = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            stop(f"record of length {length} at byte {position} of {source}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + 28] = struct.pack(">12h", 2001, 2, 3, 4, 5, 6, 2001, 2, 3, 4, 5, 6)
            dates += 1
        position += length
        if kind == ENDLIB:
            break
    with open(target, "wb") as stream:
        stream.write(data)
    print(f"bad_copies: {dates} library and structure dates set to 2001-02-03 04:05:06 in {target}")


def other_checkout(source, target):
    def moved(match):
        return b'(* src = "' + PROJECT_PATH.sub(rb"../../../tmp/other/checkout/\1", match.group(1)) + b'" *)'

    with open(source, "rb") as netlist:
        data = netlist.read()
    data, count = SOURCE_ATTRIBUTE.subn(moved, data)
    if not count:
        stop(f"no src attribute in {source}")
    with open(target, "wb") as netlist:
        netlist.write(data)
    print(f"bad_copies: {count} src attributes moved to the checkout /tmp/other/checkout in {target}")


def derate_lines(source):
    with open(source, "rb") as sdc:
        lines = sdc.readlines()
    derates = [number for number, line in enumerate(lines) if LIB_CELL_DERATE.match(line.rstrip(b"\n"))]
    if len(derates) < 2:
        stop(f"fewer than two library-cell derates in {source}")
    return lines, derates


# The first library-cell derate moved to the end of its run, as another run
# of write_sdc may order them
def reordered_derates(source, target):
    lines, derates = derate_lines(source)
    first = derates[0]
    last = first
    while last + 1 < len(lines) and LIB_CELL_DERATE.match(lines[last + 1].rstrip(b"\n")):
        last += 1
    if lines[first] == lines[last]:
        stop(f"the run of derates in {source} starts and ends with the same line")
    lines.insert(last, lines.pop(first))
    with open(target, "wb") as sdc:
        sdc.writelines(lines)
    print(f"bad_copies: derate line {first + 1} moved to line {last + 1} in {target}")


# One library-cell derate changed in its last digit
def changed_derate(source, target):
    lines, derates = derate_lines(source)
    line = lines[derates[0]]
    changed = re.sub(rb"(\d)(\s)", lambda match: str((int(match.group(1)) + 1) % 10).encode() + match.group(2), line, count=1)
    if changed == line:
        stop(f"no value in derate line {derates[0] + 1} of {source}")
    lines[derates[0]] = changed
    with open(target, "wb") as sdc:
        sdc.writelines(lines)
    print(f"bad_copies: derate line {derates[0] + 1} changed to {changed.decode().strip()} in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("moved-cell", "redated-gds", "other-checkout", "reordered-derates",
                                          "changed-derate", "missing"))
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--file", required=True, help="the one file altered, as named in the manifest")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = read_manifest(args.manifest)
    if args.file not in entries:
        stop(f"{args.file} is not in {args.manifest}")

    # Every other file is a link to the real result
    shutil.rmtree(args.out, ignore_errors=True)
    for name in entries:
        os.makedirs(os.path.join(args.out, os.path.dirname(name)), exist_ok=True)
        if name != args.file:
            os.symlink(os.path.abspath(os.path.join(args.results, name)), os.path.join(args.out, name))

    source = os.path.join(args.results, args.file)
    target = os.path.join(args.out, args.file)
    if args.case == "moved-cell":
        moved_cell(source, target)
    elif args.case == "redated-gds":
        redated_gds(source, target)
    elif args.case == "other-checkout":
        other_checkout(source, target)
    elif args.case == "reordered-derates":
        reordered_derates(source, target)
    elif args.case == "changed-derate":
        changed_derate(source, target)
    else:
        print(f"bad_copies: {args.file} left out of {args.out}")


if __name__ == "__main__":
    main()
