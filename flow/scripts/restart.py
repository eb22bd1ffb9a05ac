#!/usr/bin/env python3
# =============================================================================
# restart.py
# Flow restart from the first stage whose inputs changed
# =============================================================================
"""Keeps stage results whose inputs are unchanged in content.

ORFS decides by file dates, so a fresh checkout would redo every stage. The
stages after synthesis count its netlist, without Yosys's source attributes,
in place of the design's sources, so a comment in the RTL redoes synthesis
alone. While synthesis runs, the later stages wait in held/.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

# Result files of each stage, in flow order, and the project files that the
# stage reads beyond those of the stages before it.
STAGES = [
    ("synth", ["1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["@design", "constraints/func.sdc", "flow/config.mk", "flow/settings/synth.mk",
      "flow/synth/synth.tcl", "flow/synth/clock_gate_map.v", "flow/hooks/synth_post.tcl",
      "flow/hooks/constraint_checks.tcl", "flow/platform/derive_platform.py"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
     ["flow/settings/floorplan.mk", "flow/hooks/footprint.tcl", "flow/hooks/notch.tcl", "flow/hooks/pins.tcl",
      "flow/hooks/scan_swap.tcl", "flow/pin_order/run_pins.txt"]),
    ("macro", ["2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl"],
     ["flow/hooks/macros.tcl", "flow/hooks/macro_checks.tcl"]),
    ("tapcell", ["2_3_floorplan_tapcell.odb"], []),
    ("pdn", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     ["flow/hooks/pdn.tcl", "flow/hooks/pdn_post.tcl", "flow/hooks/supply_checks.tcl"]),
    ("stitch", ["3_1_place_gp_skip_io.odb"], ["flow/settings/place.mk", "flow/hooks/scan_stitch.tcl"]),
    ("io", ["3_2_place_iop.odb", "3_2_place_iop.tcl"], []),
    ("place", ["3_3_place_gp.odb"], []),
    ("resize", ["3_4_place_resized.odb"], []),
    ("detail", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"], ["flow/hooks/place_post.tcl"]),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["flow/settings/cts.mk", "flow/hooks/cts_pre.tcl", "flow/hooks/cts_post.tcl", "flow/hooks/clock_balance.tcl"]),
    ("grt", ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"], ["flow/settings/route.mk"]),
    ("route", ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"], []),
    ("finish", ["6_1_fill.odb", "6_1_fill.sdc", "6_1_merged.gds", "6_final.odb", "6_final.gds", "6_final.def",
                "6_final.v", "6_final.sdc", "6_final.spef"], []),
]

# What the stages after synthesis read of its results. 1_synth.odb and
# 1_synth.sdc are made from these and the platform, which is among the
# synthesis inputs. OpenROAD writes 1_synth.sdc's derates in no fixed order.
NETLIST = ["1_2_yosys.v", "1_2_yosys.sdc"]

# Yosys writes each source attribute on a line of its own.
SOURCE_ATTRIBUTE = re.compile(rb'^[ \t]*\(\* src = "[^"\n]*" \*\)\n', re.MULTILINE)

# ORFS names the logs of a step by its number, so a log whose name starts
# with 2 to 6 belongs to the stages after synthesis.
LATER_LOG = re.compile(r"^[2-6]_")


def stage_list(swaps, additions):
    renamed = dict(swap.split("=", 1) for swap in swaps)
    stages = [(name, results, [renamed.get(entry, entry) for entry in inputs]) for name, results, inputs in STAGES]
    for addition in additions:
        stage, file = addition.split("=", 1)
        if stage not in [name for name, _results, _inputs in stages]:
            sys.exit(f"restart: no stage {stage}")
        next(inputs for name, _results, inputs in stages if name == stage).append(file)
    return stages


def netlist_content(results):
    """The netlist and SDCs that synthesis wrote, or None before it has run."""
    paths = [results / name for name in NETLIST]
    if not all(path.is_file() for path in paths):
        return None
    return b"".join(path.name.encode() + b"\0" + SOURCE_ATTRIBUTE.sub(b"", path.read_bytes()) + b"\0"
                    for path in paths)


def stage_hashes(project, design_file, stages, results):
    """Each stage's hash in flow order; a later stage's is None while
    synthesis's results are missing."""
    design = json.loads((project / design_file).read_text())

    def content(file):
        path = project / file
        if not path.is_file():
            sys.exit(f"restart: {file} is missing")
        return file.encode() + b"\0" + path.read_bytes() + b"\0"

    (first_name, _results, first_inputs), later_stages = stages[0], stages[1:]
    first = hashlib.sha256(json.dumps({key: design.get(key) for key in ("top", "files", "inc")}).encode())
    later = hashlib.sha256(json.dumps({"top": design.get("top")}).encode())
    for entry in first_inputs:
        if entry == "@design":
            for file in design["files"]:
                first.update(content(file))
        else:
            first.update(content(entry))
            later.update(content(entry))
    hashes = [(first_name, first.hexdigest()[:20])]

    netlist = netlist_content(results)
    if netlist is not None:
        later.update(netlist)
    for name, _results, inputs in later_stages:
        for file in inputs:
            later.update(content(file))
        hashes.append((name, later.hexdigest()[:20] if netlist is not None else None))
    return hashes


def hold_later_stages(results, logs, stages):
    """Moves the later stages' results, logs and hashes into held/."""
    held = results / "held"
    if held.exists():
        return
    later = [result for _name, stage_results, _inputs in stages[1:] for result in stage_results]
    moving = [results / result for result in later if (results / result).exists()]
    if not moving:
        return
    for folder in ("results", "logs", "stamps"):
        (held / folder).mkdir(parents=True, exist_ok=True)
    for path in moving:
        path.rename(held / "results" / path.name)
    if logs and logs.is_dir():
        for path in logs.iterdir():
            if path.is_file() and LATER_LOG.match(path.name):
                path.rename(held / "logs" / path.name)
    for name, _results, _inputs in stages[1:]:
        stamp = results / "stamps" / name
        if stamp.exists():
            stamp.rename(held / "stamps" / name)
    print("restart: the inputs of stage synth changed, it is redone, and the later stages are held "
          "until its netlist is compared")


def restore_later_stages(results, logs, stages, hashes):
    """Brings back the held stages whose hashes match, in flow order; returns
    the files brought back."""
    held = results / "held"
    restored = []
    kept_majors = set()
    for (name, digest), (_name, stage_results, _inputs) in zip(hashes[1:], stages[1:]):
        stamp = held / "stamps" / name
        present = all((held / "results" / result).exists() for result in stage_results[:1])
        if digest is None or not present or not stamp.exists() or stamp.read_text().strip() != digest:
            if present:
                print(f"restart: the netlist or the inputs of stage {name} changed, "
                      "it is redone with every stage after it")
            break
        (results / "stamps").mkdir(exist_ok=True)
        stamp.rename(results / "stamps" / name)
        for result in stage_results:
            path = held / "results" / result
            if path.exists():
                path.rename(results / result)
                restored.append(results / result)
                kept_majors.add(result.split("_", 1)[0])
    if logs and logs.is_dir() and (held / "logs").is_dir():
        for path in (held / "logs").iterdir():
            if path.name.split("_", 1)[0] in kept_majors:
                path.rename(logs / path.name)
                restored.append(logs / path.name)
    if restored:
        print(f"restart: the netlist is unchanged, so {len(restored)} held results and logs stand")
    shutil.rmtree(held)
    return restored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--project", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--logs", type=Path, help="log folder, whose logs ORFS also compares")
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--swap", action="append", default=[], help="OLD=NEW, an input file replaced in every stage")
    parser.add_argument("--add", action="append", default=[], help="STAGE=FILE, one more input of a stage")
    args = parser.parse_args()

    stamps = args.results / "stamps"
    stages = stage_list(args.swap, args.add)
    hashes = stage_hashes(args.project, args.design, stages, args.results)

    if args.action == "record":
        stamps.mkdir(parents=True, exist_ok=True)
        for (name, digest), (_name, results, _inputs) in zip(hashes, stages):
            if digest is not None and all((args.results / result).exists() for result in results[:1]):
                (stamps / name).write_text(digest + "\n")
        return

    restored = []
    changed = None
    for index, ((name, digest), (_name, results, _inputs)) in enumerate(zip(hashes, stages)):
        stamp = stamps / name
        present = (args.results / results[0]).exists()
        if index == 0 and (args.results / "held").is_dir():
            if present and stamp.exists() and stamp.read_text().strip() == digest:
                restored = restore_later_stages(args.results, args.logs, stages, hashes)
                continue
        if not present or not stamp.exists() or stamp.read_text().strip() != digest:
            changed = index
            if index == 0:
                hold_later_stages(args.results, args.logs, stages)
            elif present:
                print(f"restart: inputs of stage {name} changed, it is redone with every stage after it")
            break

    removed = stages[changed:] if changed is not None else []
    if changed == 0:
        removed = stages[:1]
    for _name, results, _inputs in removed:
        for result in results:
            (args.results / result).unlink(missing_ok=True)

    # Kept results are dated just now, in their old order, so that ORFS finds
    # them newer than every checked-out source; those brought back from held/
    # come after synthesis's new ones.
    kept = [path for path in args.results.iterdir() if path.is_file()]
    if args.logs and args.logs.is_dir() and changed is None:
        kept += [path for path in args.logs.iterdir() if path.is_file()]
    kept.sort(key=lambda path: (path in restored, path.stat().st_mtime))
    now = time.time()
    for rank, path in enumerate(kept):
        stamp_time = now - (len(kept) - rank) * 0.001
        os.utime(path, (stamp_time, stamp_time))
    if changed is None:
        print("restart: every stage's inputs are unchanged")


if __name__ == "__main__":
    main()
