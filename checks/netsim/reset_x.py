#!/usr/bin/env python3
# =============================================================================
# reset_x.py
# Four-state reset simulation of a netlist
# =============================================================================

import argparse
import os
import re
import sys

import netsim

REQUIRED = ("req_ready", "run_valid", "hrd_req_valid", "hrd_rsp_ready", "ahb_hreadyout", "ahb_hresp")
CONTROL = re.compile(r"(valid|ready|readyout|resp)$")
PORTS = ("clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "test_mode", "scan_en")
IDLE = {"run_ready": 1, "hrd_req_ready": 1, "ahb_hready": 1}
OUTPUT = r"output (?P<index>\d+) held (?P<held>[01xz]) held_bad (?P<held_bad>\d+) " \
         r"final (?P<final>[01xz]) after_bad (?P<after_bad>\d+) first (?P<first>-?[\d.]+)"
TIMING = r"timing held_from (?P<held_from>[\d.]+) release (?P<release>[\d.]+) idle (?P<idle>\d+)"
SAMPLES = r"samples held (?P<held>\d+) after (?P<after>\d+)"
DATA = r"data held (?P<held>[01xz]+) final (?P<final>[01xz]+)"


def control_outputs(module):
    names = [name for name in module.port_order
             if module.ports[name].direction == "output" and module.ports[name].width == 1
             and CONTROL.search(name)]
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        raise netsim.CheckError(f"control outputs missing from the netlist: {', '.join(missing)}")
    return names


def data_outputs(module, controls):
    return [bit for name in module.port_order
            if module.ports[name].direction == "output" and name not in controls
            for bit in module.ports[name].bits()]


def unknown_bits(bits, values):
    if not bits:
        return "none"
    ports = {}
    for bit, value in zip(bits, values):
        if value in "xz":
            ports.setdefault(bit.split("[")[0], []).append(bit)
    if not ports:
        return "none"
    return ", ".join(f"{name} ({len(found)} bits)" if len(found) > 1 else found[0]
                     for name, found in ports.items())


def write_outputs(path, data, controls):
    lines = ["// Written by reset_x.py from the port list", ""]
    lines += [f"  localparam CONTROLS  = {len(controls)};", f"  localparam DATA_BITS = {max(len(data), 1)};", ""]
    lines += ["  wire [CONTROLS-1:0]  controls;", "  wire [DATA_BITS-1:0] data_outputs;", ""]
    lines += [f"  assign controls[{index}] = {name};" for index, name in enumerate(controls)]
    lines.append("  assign data_outputs = {" + (", ".join(data) if data else "1'b0") + "};")
    lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="warmouth_mtt")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = [f"netlist     {args.netlist}",
             f"simulator   {netsim.icarus_version()}"]
    problems = []
    rows = []

    try:
        kit_paths = netsim.kit_models(args.flow_home, os.path.join(args.out, "kit"))
        module = netsim.read_netlist(args.netlist, args.top)

        # every cell must have a model
        netsim.Connectivity(module, netsim.read_cell_pins(kit_paths + [netsim.SRAM_MODELS]))

        for port in PORTS:
            if port not in module.ports:
                raise netsim.CheckError(f"{args.top} has no port {port}")
        controls = control_outputs(module)
        data = data_outputs(module, controls)
        write_outputs(os.path.join(args.out, "reset_x_outputs.vh"), data, controls)
        netsim.write_ports(os.path.join(args.out, "netsim_ports.vh"), module, "reset_x.py", IDLE)

        bench = os.path.join(netsim.HERE, "reset_x_tb.v")
        output, compiled, simulated = netsim.icarus("reset_x_tb", [bench, args.netlist],
                                                    kit_paths + [netsim.SRAM_MODELS], args.out, args.out,
                                                    args.timeout)
        parsed = netsim.parse_lines(output, "reset_x",
                                    {"output": OUTPUT, "timing": TIMING, "samples": SAMPLES, "data": DATA})
        rows = parsed["output"]
        if len(rows) != len(controls) or any(len(parsed[kind]) != 1 for kind in ("timing", "samples", "data")):
            raise netsim.CheckError(f"the bench reported {len(rows)} of {len(controls)} outputs")
        timing = parsed["timing"][0]
        samples = parsed["samples"][0]
        values = parsed["data"][0]

        lines.append(f"stimulus    test_mode 0, scan_en 0, both resets low from 0 to {timing['release']} ns, "
                     f"then {timing['idle']} clk_core cycles idle")
        lines.append(f"run         compile {compiled:.0f} s, simulation {simulated:.0f} s")
        lines.append(f"samples     {samples['held']} in reset from {timing['held_from']} ns, {samples['after']} "
                     "after release, at every falling clock edge")
        lines.append(f"payload     {len(data)} bits of the other outputs, not checked; X or Z at the end of "
                     f"reset: {unknown_bits(data, values['held'])}; at the end: {unknown_bits(data, values['final'])}")
        if int(samples["held"]) == 0 or int(samples["after"]) == 0:
            problems.append("the bench took no samples in one of the windows")

        lines += ["", f"{'output':16}  {'in reset':>8}  {'X/Z samples':>11}  {'after':>5}  {'X/Z samples':>11}  result"]
        for row in rows:
            name = controls[int(row["index"])]
            bad = int(row["held_bad"]) + int(row["after_bad"])
            if row["held"] not in "01" or row["final"] not in "01":
                bad += 1
            lines.append(f"{name:16}  {row['held']:>8}  {row['held_bad']:>11}  {row['final']:>5}  "
                         f"{row['after_bad']:>11}  {'fail' if bad else 'pass'}")
            if bad:
                problems.append(f"{name} is X or Z in {row['held_bad']} samples in reset and "
                                f"{row['after_bad']} after, first at {row['first']} ns")
    except (netsim.NetlistError, netsim.CheckError) as error:
        problems.append(str(error))

    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    verdict = f"FAILED, {len(problems)} problem(s)" if problems else f"pass, {len(rows)} control outputs"
    lines.append(f"reset_x: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
