#!/usr/bin/env python3
# =============================================================================
# derive_platform.py
# Seven-layer ASAP7 platform derived from the installed kit
# =============================================================================

import argparse
import os
import re
import shutil
import sys

# Everything above M7. V9 and Pad sit on M9 alone, so they go with it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
KLAYOUT_TECH = "KLayout/asap7.lyt"


def fail(message):
    sys.exit(f"derive_platform: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def mentions_removed(text):
    return any(re.search(rf"\b{name}\b", text) for name in REMOVED_LAYERS)


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def strip_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        match = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        name = match.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"no END for {match.group(1)} {name} in the technology LEF")
        block = "".join(lines[index:end + 1])
        body = "".join(lines[index + 1:end])
        if name in REMOVED_LAYERS or mentions_removed(body):
            removed.append(f"{match.group(1)} {name}")
        else:
            kept.append(block)
        index = end + 1
    for name in REMOVED_LAYERS:
        if f"LAYER {name}" not in removed:
            fail(f"layer {name} not found in the technology LEF")
    return "".join(kept), removed


# -----------------------------------------------------------------------------
# Tracks, RC and KLayout technology
# -----------------------------------------------------------------------------

def drop_lines(text, pattern, what):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    if len(kept) == len(text.splitlines(keepends=True)):
        fail(f"nothing to remove in {what}")
    return "".join(kept)


def strip_klayout_tech(text):
    names = "|".join(REMOVED_LAYERS)
    text, count = re.subn(rf"'(?:{names})(?:\.[A-Z]+)? : \d+/\d+';", "", text)
    if count == 0:
        fail("no layer map entries removed from the KLayout technology")
    text = drop_lines(text, rf"<connection>.*\b(?:{names})\b", "KLayout connections")
    text = drop_lines(text, rf"<symbols>(?:{names})=", "KLayout symbols")
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.kit, TECH_LEF)):
        fail(f"no ASAP7 platform at {args.kit}")

    staging = args.out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(args.kit, staging, copy_function=shutil.copyfile)

    tech_path = os.path.join(staging, TECH_LEF)
    tech, removed = strip_tech_lef(read(tech_path))
    write(tech_path, tech)

    tracks_path = os.path.join(staging, TRACKS)
    names = "|".join(REMOVED_LAYERS)
    write(tracks_path, drop_lines(read(tracks_path), rf"^make_tracks\s+(?:{names})\b", "make_tracks.tcl"))

    rc_path = os.path.join(staging, SET_RC)
    write(rc_path, drop_lines(read(rc_path), rf"-(?:layer|via)\s+(?:{names})\b", "setRC.tcl"))

    klayout_path = os.path.join(staging, KLAYOUT_TECH)
    write(klayout_path, strip_klayout_tech(read(klayout_path)))

    # nothing above M7 may be left in what the flow reads
    for relative in (TECH_LEF, TRACKS, SET_RC, KLAYOUT_TECH, "config.mk"):
        text = read(os.path.join(staging, relative))
        for name in REMOVED_LAYERS:
            if re.search(rf"(?<![A-Za-z0-9_]){name}(?![A-Za-z0-9_])", text):
                fail(f"{name} still named in {relative}")

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"derive_platform: {args.out} written; removed {', '.join(removed)}")


if __name__ == "__main__":
    main()
