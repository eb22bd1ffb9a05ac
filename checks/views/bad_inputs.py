#!/usr/bin/env python3
# =============================================================================
# bad_inputs.py
# Faulty copies of the views for the view checks
# =============================================================================

import argparse
import os
import re
import shutil
import sys

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
PLATFORM_FILES = ("lef", "KLayout/asap7.lyt", "config.mk", "openRoad/make_tracks.tcl", "setRC.tcl", "fastroute.tcl")


def stop(text):
    sys.exit(f"bad_inputs: {text}")


def notch_centre(notch):
    x0, y0, x1, y1 = (float(value) for value in notch.split())
    return (x0 + x1) / 2, (y0 + y1) / 2


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The first obstruction is replaced by a 2 um square in the notch's centre
def lef_obstruction(args):
    x, y = notch_centre(args.notch)
    text = read(args.input)
    obs = text.find("\n  OBS")
    match = re.compile(r"RECT\s+[^;]*;").search(text, obs)
    if obs < 0 or not match:
        stop(f"{args.input} has no obstruction")
    text = text[:match.start()] + f"RECT  {x - 1:.3f} {y - 1:.3f} {x + 1:.3f} {y + 1:.3f} ;" + text[match.end():]
    write(args.output, text)


# One M4 box of 1 um in the notch's centre, in the top cell
def gds_shape(args):
    import klayout.db as db

    x, y = notch_centre(args.notch)
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cells()[0]
    top.shapes(layout.layer(40, 0)).insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
    layout.write(args.output)


# The first component is moved to the notch's centre
def def_component(args):
    x, y = notch_centre(args.notch)
    moved = False
    with open(args.input) as source, open(args.output, "w") as target:
        in_components = False
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and not moved:
                line, count = re.subn(r"\+ PLACED \( -?\d+ -?\d+ \)",
                                      f"+ PLACED ( {round(x * 1000)} {round(y * 1000)} )", line, count=1)
                moved = count == 1
            target.write(line)
    if not moved:
        stop(f"{args.input} has no placed component")


# The first two notch_top rows change places
def pins_swap(args):
    lines = read(args.input).splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.rstrip().endswith(",notch_top")]
    if len(rows) < 2:
        stop(f"{args.input} has fewer than two notch_top pins")
    first, second = rows[0], rows[1]
    lines[first], lines[second] = lines[second], lines[first]
    write(args.output, "".join(lines))


# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

def copy_platform(derived, output):
    shutil.rmtree(output, ignore_errors=True)
    for relative in PLATFORM_FILES:
        source = os.path.join(derived, relative)
        target = os.path.join(output, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target, copy_function=shutil.copyfile)
        else:
            shutil.copyfile(source, target)


# The kit's M8 put back above M7
def platform_m8(args):
    copy_platform(args.input, args.output)
    kit = read(os.path.join(args.kit, TECH_LEF))
    layer = re.search(r"^LAYER M8\n.*?^END M8\n", kit, re.S | re.M)
    path = os.path.join(args.output, TECH_LEF)
    text = read(path)
    end = re.search(r"^END M7\n", text, re.M)
    if not layer or not end:
        stop("no M8 in the kit or no M7 in the platform")
    write(path, text[:end.end()] + "\n" + layer.group(0) + text[end.end():])


# M4's pitch changed by one nanometre
def platform_pitch(args):
    copy_platform(args.input, args.output)
    path = os.path.join(args.output, TECH_LEF)
    text = read(path)
    layer = re.search(r"^LAYER M4\n.*?^END M4\n", text, re.S | re.M)
    if not layer:
        stop("no M4 in the platform")
    changed, count = re.subn(r"PITCH\s+([\d.]+)", lambda match: f"PITCH {float(match.group(1)) + 0.001:g}",
                             layer.group(0), count=1)
    if not count:
        stop("M4 has no PITCH")
    write(path, text[:layer.start()] + changed + text[layer.end():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "gds", "def", "pins", "platform-m8", "platform-pitch"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--notch", help="x0 y0 x1 y1 in um")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    if args.kind in ("lef", "gds", "def") and not args.notch:
        stop(f"{args.kind} needs --notch")
    {"lef": lef_obstruction, "gds": gds_shape, "def": def_component, "pins": pins_swap,
     "platform-m8": platform_m8, "platform-pitch": platform_pitch}[args.kind](args)
    print(f"bad_inputs: {args.output} written")


if __name__ == "__main__":
    main()
