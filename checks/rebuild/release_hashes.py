#!/usr/bin/env python3
# =============================================================================
# release_hashes.py
# Release build results against their committed hashes
# =============================================================================

import argparse
import hashlib
import os
import re
import struct
import sys

HEADER = ["file", "normalisation", "sha256"]
DIGEST = re.compile(r"[0-9a-f]{64}")

# GDS record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05

# Yosys writes each source as the path it was given, which holds the
# checkout's location (../../../var/cache/.../main/rtl/mtt_intake.sv:6.8).
# Each path in a src attribute is cut back to its first rtl/, flow/ or build/
# folder, so that a rebuild in another checkout hashes the same. Paths into
# the tool's own share/yosys are left as they are.
SOURCE_ATTRIBUTE = re.compile(rb'\(\* src = "([^"]*)" \*\)')
PROJECT_PATH     = re.compile(rb'(?:^|(?<=\|))[^|:]*?/((?:rtl|flow|build)/)')


class Unreadable(Exception):
    pass


def file_chunks(path):
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 22), b""):
            yield chunk


def yosys_chunks(path):
    with open(path, "rb") as source:
        for line in source:
            yield SOURCE_ATTRIBUTE.sub(lambda match: b'(* src = "' + PROJECT_PATH.sub(rb"\1", match.group(1)) + b'" *)',
                                       line)


# BGNLIB and BGNSTR each carry a modification and an access date, twelve
# 16-bit words, which the GDS writer sets to the time of the run. They are
# hashed as zeros. Every other byte of the stream is hashed as it stands.
def gds_chunks(path):
    with open(path, "rb") as source:
        data = memoryview(source.read())
    position = 0
    start = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise Unreadable(f"truncated record at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise Unreadable(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise Unreadable(f"date record of length {length} at byte {position}")
            yield data[start:position + 4]
            yield bytes(24)
            start = position + length
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable("no ENDLIB record")
    if any(data[position:]):
        raise Unreadable(f"{len(data) - position} bytes after ENDLIB that are not padding")
    yield data[start:]


# OpenROAD's write_sdc gives the derates on library cells
# (set_timing_derate ... [get_lib_cells ...]) in an order that changes from
# run to run: run clean8 wrote the base variant's two fakeram_256x64 pairs
# ahead of the fakeram_256x128 pairs that release 1.2's build wrote first.
# Each run of such lines, which set independent values, is hashed sorted.
# Every other line, and every character of these, is hashed as it stands.
LIB_CELL_DERATE = re.compile(rb"^set_timing_derate .*\[get_lib_cells \{[^}]*\}\]$")


def sdc_derate_chunks(path):
    run = []
    with open(path, "rb") as source:
        for line in source:
            if LIB_CELL_DERATE.match(line.rstrip(b"\n")):
                run.append(line)
                continue
            if run:
                yield b"".join(sorted(run))
                run = []
            yield line
    if run:
        yield b"".join(sorted(run))


# What OpenROAD writes from the database (DEF, Verilog, SDC) holds no date,
# version or path line, so it is hashed as it stands, but for the order of
# the SDC's library-cell derates. The Yosys netlist's version line is kept,
# because another tool version is another build.
NORMALISATIONS = {
    "none": file_chunks,
    "yosys-src": yosys_chunks,
    "gds-dates": gds_chunks,
    "sdc-derates": sdc_derate_chunks,
}


def content_hash(path, normalisation):
    digest = hashlib.sha256()
    for chunk in NORMALISATIONS[normalisation](path):
        digest.update(chunk)
    return digest.hexdigest()


def read_manifest(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    entries = {}
    header = False
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != HEADER:
                    raise Unreadable(f"{path} line {number}: expected the header {' '.join(HEADER)}")
                header = True
                continue
            if len(fields) != 3 or fields[1] not in NORMALISATIONS or not DIGEST.fullmatch(fields[2]):
                raise Unreadable(f"{path} line {number} is not understood: {line}")
            if fields[0] in entries:
                raise Unreadable(f"{path} line {number} repeats {fields[0]}")
            entries[fields[0]] = (fields[1], fields[2])
    if not entries:
        raise Unreadable(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--results", required=True, help="folder holding base/, eco/, eco1_synth/ and eco1/")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        entries = read_manifest(args.manifest)
    except (Unreadable, OSError) as error:
        entries = {}
        failures += 1
        lines.append(f"FAIL manifest: {error}")

    for name, (normalisation, expected) in entries.items():
        path = os.path.join(args.results, name)
        if not os.path.isfile(path):
            failures += 1
            lines.append(f"FAIL {name}: missing")
            continue
        try:
            found = content_hash(path, normalisation)
        except (Unreadable, OSError) as error:
            failures += 1
            lines.append(f"FAIL {name}: cannot be hashed ({error})")
            continue
        if found != expected:
            failures += 1
            lines.append(f"FAIL {name}: differs ({normalisation}), {found[:16]} against {expected[:16]}")
        else:
            lines.append(f"same {name} ({normalisation})")

    if not entries:
        lines.append("release-rebuild-check: FAIL no manifest to check against")
    elif failures:
        lines.append(f"release-rebuild-check: FAIL {failures} of {len(entries)} files differ, "
                     f"are missing or cannot be read")
    else:
        lines.append(f"release-rebuild-check: PASS {len(entries)} files as in {args.manifest}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"results {os.path.abspath(args.results)}\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
