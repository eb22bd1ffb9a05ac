#!/usr/bin/env python3
# =============================================================================
# platform_layers.py
# Seven-layer platform against the installed kit
# =============================================================================

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

FORBIDDEN = ("M8", "M9", "V7", "V8")
TOP_LAYER = "M7"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LAYER_MAP = "KLayout/asap7.lyt"
CONFIG_FILES = ("config.mk", "openRoad/make_tracks.tcl", "setRC.tcl", "fastroute.tcl")
ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")

failures = []


def fail(text):
    failures.append(text)
    print(f"platform_layers: FAIL {text}")


def stop(text):
    print(f"platform_layers: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"cannot read {path}: {error}")


def named(text, name):
    return re.search(rf"(?<![A-Za-z0-9_]){name}(?![A-Za-z0-9_])", text) is not None


def check_not_named(text, where):
    for name in FORBIDDEN:
        if named(text, name):
            fail(f"{where} names {name}")


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def lef_blocks(text, where):
    """LAYER, VIA and VIARULE blocks in file order, each with its exact text."""
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        end = index + 1
        while end < len(lines) and not re.match(rf"END\s+{re.escape(match.group(2))}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            stop(f"{where}: {match.group(1)} {match.group(2)} has no END")
        blocks.append((match.group(1), match.group(2), "".join(lines[index:end + 1])))
        index = end + 1
    return blocks


def check_tech_lef(kit, derived):
    kit_blocks = lef_blocks(read(os.path.join(kit, TECH_LEF)), f"kit {TECH_LEF}")
    derived_text = read(os.path.join(derived, TECH_LEF))
    derived_blocks = lef_blocks(derived_text, TECH_LEF)
    check_not_named(derived_text, TECH_LEF)

    # The kit lists its layers bottom up, so every layer after M7 is above it
    kit_layers = [name for kind, name, _ in kit_blocks if kind == "LAYER"]
    if TOP_LAYER not in kit_layers:
        stop(f"the kit's {TECH_LEF} has no layer {TOP_LAYER}")
    above = set(kit_layers[kit_layers.index(TOP_LAYER) + 1:])
    missing = [name for name in FORBIDDEN if name not in above]
    if missing:
        stop(f"the kit's {TECH_LEF} has no {', '.join(missing)} above {TOP_LAYER}")

    # Layers up to M7, and vias and via rules on them alone, exactly as in the kit
    kept = [(kind, name, body) for kind, name, body in kit_blocks
            if name not in above and not any(named(body, layer) for layer in above)]
    derived_index = {(kind, name): body for kind, name, body in derived_blocks}
    for kind, name, body in kept:
        if (kind, name) not in derived_index:
            fail(f"{TECH_LEF}: {kind} {name} of the kit is missing")
        elif derived_index[(kind, name)] != body:
            fail(f"{TECH_LEF}: {kind} {name} differs from the kit's")
    kept_keys = {(kind, name) for kind, name, _ in kept}
    for kind, name, _ in derived_blocks:
        if (kind, name) not in kept_keys:
            fail(f"{TECH_LEF}: {kind} {name} is not one of the kit's up to {TOP_LAYER}")
    derived_layers = [name for kind, name, _ in derived_blocks if kind == "LAYER"]
    kept_layers = [name for kind, name, _ in kept if kind == "LAYER"]
    if derived_layers != kept_layers:
        fail(f"{TECH_LEF}: layer order {derived_layers} is not the kit's {kept_layers}")
    print(f"platform_layers: {TECH_LEF}: {len(derived_layers)} layers and "
          f"{len(derived_blocks) - len(derived_layers)} vias and via rules, "
          f"against the kit's {len(kept_layers)} layers up to {TOP_LAYER}")
    return above


# -----------------------------------------------------------------------------
# Cell LEFs, layer map and configuration
# -----------------------------------------------------------------------------

def check_cell_lefs(kit, derived):
    paths = sorted(glob.glob(os.path.join(derived, "lef", "*.lef")))
    cells = [path for path in paths if os.path.relpath(path, derived) != TECH_LEF]
    if not cells:
        fail("the platform has no cell LEF")
    for path in cells:
        relative = os.path.relpath(path, derived)
        text = read(path)
        check_not_named(text, relative)
        kit_path = os.path.join(kit, relative)
        if not os.path.isfile(kit_path):
            fail(f"{relative} is not in the kit")
        elif read(kit_path) != text:
            fail(f"{relative} differs from the kit's")
    print(f"platform_layers: {len(cells)} cell LEFs")


def layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer map {path}: {error}")
    element = root.find("reader-options/lefdef/layer-map")
    if element is None or not element.text:
        stop(f"{path} has no LEF/DEF layer map")
    entries = ENTRY.findall(element.text)
    if not entries:
        stop(f"no entry of the layer map in {path} could be parsed")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def check_layer_map(kit, derived, above):
    path = os.path.join(derived, LAYER_MAP)
    check_not_named(read(path), LAYER_MAP)
    derived_map = layer_map(path)
    kit_map = layer_map(os.path.join(kit, LAYER_MAP))
    expected = {name: number for name, number in kit_map.items() if name.split(".")[0] not in above}
    for name, number in expected.items():
        if derived_map.get(name) != number:
            fail(f"{LAYER_MAP}: {name} maps to {derived_map.get(name)}, the kit to {number}")
    for name in sorted(set(derived_map) - set(expected)):
        fail(f"{LAYER_MAP}: {name} is not one of the kit's entries up to {TOP_LAYER}")
    print(f"platform_layers: {LAYER_MAP}: {len(derived_map)} layer map entries")


def check_config(derived):
    for relative in CONFIG_FILES:
        path = os.path.join(derived, relative)
        if not os.path.isfile(path):
            fail(f"{relative} is missing")
            continue
        check_not_named(read(path), relative)
    print(f"platform_layers: {', '.join(CONFIG_FILES)} read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("derived", help="the seven-layer platform")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    for folder in (args.kit, args.derived):
        if not os.path.isfile(os.path.join(folder, TECH_LEF)):
            stop(f"{folder} has no {TECH_LEF}")

    above = check_tech_lef(args.kit, args.derived)
    check_cell_lefs(args.kit, args.derived)
    check_layer_map(args.kit, args.derived, above)
    check_config(args.derived)

    if failures:
        print(f"platform_layers: FAILED, findings: {len(failures)}")
        sys.exit(1)
    print(f"platform_layers: PASS, nothing named {', '.join(FORBIDDEN)} and every other kit layer unchanged")


if __name__ == "__main__":
    main()
