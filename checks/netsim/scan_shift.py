#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter

import netsim

SCAN_FLOP = re.compile(r"^SDF[HL]x")
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
CLOCKS = ("clk_core", "clk_fabric")
PORTS = CLOCKS + ("rst_core_n", "rst_fabric_n", "test_mode", "scan_en", "scan_in", "scan_out")
TIMING = r"timing period (?P<period>[\d.]+) edges (?P<edges>\d+)"
RESULT = r"chain (?P<chain>\d+) checked (?P<checked>\d+) mismatches (?P<mismatches>\d+) " \
         r"unknown (?P<unknown>\d+) first (?P<first>-?\d+)"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clock = None
        self.broken = None
        self.problems = []
        self.simulated = None


# =============================================================================
# Trace
# =============================================================================

def trace_chain(connectivity, index):
    chain = Chain(index)
    scan_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    seen = set()

    while net != scan_in:
        if net is None:
            chain.broken = f"a pin on the path from scan_out[{index}] has no single net"
            return chain
        if net in seen:
            chain.broken = f"the path loops at net {net}"
            return chain
        seen.add(net)

        kind, source, pin = connectivity.driver(net)
        if kind == "none":
            chain.broken = f"net {net} has no driver"
            return chain
        if kind == "many":
            chain.broken = f"net {net} has {source} drivers"
            return chain
        if kind == "port":
            chain.broken = f"net {net} comes from input port {source}, not {scan_in}"
            return chain
        if kind == "assign":
            if source.startswith("1'b"):
                chain.broken = f"net {net} is tied to {source}"
                return chain
            net = source
            continue

        cell = source.cell
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops.append(source)
            chain.inversions += 1
            net = netsim.pin_net(source, "SI")
        elif BUFFER.match(cell):
            net = netsim.pin_net(source, "A")
        elif INVERTER.match(cell):
            chain.inversions += 1
            net = netsim.pin_net(source, "A")
        elif STORAGE.match(cell):
            chain.broken = f"net {net} comes from {source.name} ({cell}), which is not a scan flop"
            return chain
        elif TIE.match(cell):
            chain.broken = f"net {net} is tied off by {source.name} ({cell})"
            return chain
        else:
            chain.broken = f"net {net} comes from {source.name} ({cell}), not from a scan flop"
            return chain

    chain.flops.reverse()
    if not chain.flops:
        chain.broken = f"{scan_in} reaches scan_out[{index}] through no flop"
    return chain


def clock_tracer(connectivity):
    memo = {}

    def clock_of(net):
        if net is None:
            return None, "an unconnected clock pin"
        if net in memo:
            return memo[net]
        memo[net] = (None, f"a loop at net {net}")
        kind, source, pin = connectivity.driver(net)
        result = (None, f"net {net}")
        if kind == "port":
            result = (source, False)
        elif kind == "assign" and not source.startswith("1'b"):
            result = clock_of(source)
        elif kind == "cell":
            cell = source.cell
            if BUFFER.match(cell):
                result = clock_of(netsim.pin_net(source, "A"))
            elif INVERTER.match(cell):
                port, inverted = clock_of(netsim.pin_net(source, "A"))
                result = (port, not inverted) if port else (port, inverted)
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                result = clock_of(netsim.pin_net(source, "CLK"))
            else:
                result = (None, f"{source.name} ({cell})")
        memo[net] = result
        return result

    return clock_of


def check_clocks(chain, clock_of):
    labels = Counter()
    for flop in chain.flops:
        port, detail = clock_of(netsim.pin_net(flop, "CLK"))
        if port is None:
            chain.problems.append(f"the clock of {flop.name} does not reach a clock port, it stops at {detail}")
            return
        if port not in CLOCKS:
            chain.problems.append(f"{flop.name} is clocked from port {port}")
            return
        labels[f"{port} inverted" if detail else port] += 1
    if len(labels) > 1:
        spread = ", ".join(f"{label} {count}" for label, count in sorted(labels.items()))
        chain.problems.append(f"crosses clock domains ({spread} flops)")
    chain.clock = " + ".join(sorted(labels))


# =============================================================================
# Chain file
# =============================================================================

def kit_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def compare_chain_file(path, chains):
    problems = []
    if not os.path.isfile(path):
        return [f"chain file {path} is missing"]
    try:
        with open(path) as source:
            listed = json.load(source)["chains"]
        by_index = {}
        for entry in listed:
            index = int(entry["index"])
            if index in by_index:
                problems.append(f"chain file lists chain {index} twice")
            by_index[index] = entry
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"chain file {path} is not read: {error}"]

    for index in sorted(set(by_index) - set(chains)):
        problems.append(f"chain file lists chain {index}, which has no scan port")

    for index, chain in sorted(chains.items()):
        entry = by_index.get(index)
        if entry is None:
            chain.problems.append("not in the chain file")
            continue
        for key, port in (("scan_in", f"scan_in[{index}]"), ("scan_out", f"scan_out[{index}]")):
            if entry.get(key) != port:
                chain.problems.append(f"chain file gives {key} {entry.get(key)}, the netlist {port}")
        if chain.broken:
            continue
        if entry.get("clock") != chain.clock:
            chain.problems.append(f"chain file gives clock {entry.get('clock')}, the netlist {chain.clock}")
        listed_cells = [kit_name(name) for name in entry.get("cells", [])]
        traced_cells = [flop.name for flop in chain.flops]
        if listed_cells == traced_cells:
            continue
        missing = [name for name in traced_cells if name not in set(listed_cells)]
        extra = [name for name in listed_cells if name not in set(traced_cells)]
        if missing or extra or len(listed_cells) != len(traced_cells):
            chain.problems.append(f"chain file has {len(listed_cells)} cells, the netlist {len(traced_cells)}; "
                                  f"not listed {missing[:3]}, not on the chain {extra[:3]}")
        else:
            position = next(i for i, (a, b) in enumerate(zip(listed_cells, traced_cells)) if a != b)
            chain.problems.append(f"order differs from the chain file at position {position} "
                                  f"(file {listed_cells[position]}, netlist {traced_cells[position]})")
    return problems


# =============================================================================
# Simulation
# =============================================================================

def write_chain_parameters(path, chains, edges):
    lines = ["// Written by scan_shift.py from the traced chains", ""]
    lines += [f"  localparam CHAINS = {len(chains)};", f"  localparam EDGES  = {edges};", ""]
    lines += ["  reg [31:0] chain_length [0:CHAINS-1];", "  reg        chain_parity [0:CHAINS-1];",
              "  reg        chain_traced [0:CHAINS-1];", "", "  task load_chains;", "    begin"]
    for index, chain in sorted(chains.items()):
        traced = 0 if chain.broken else 1
        lines.append(f"      chain_length[{index}] = {len(chain.flops)}; chain_parity[{index}] = "
                     f"{chain.inversions % 2}; chain_traced[{index}] = {traced};")
    lines += ["    end", "  endtask", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def simulate(args, module, chains, kit_paths):
    traced = [chain for chain in chains.values() if not chain.broken]
    edges = 2 * max(len(chain.flops) for chain in traced) + 15
    netsim.write_ports(os.path.join(args.out, "netsim_ports.vh"), module, "scan_shift.py")
    write_chain_parameters(os.path.join(args.out, "scan_chains.vh"), chains, edges)
    bench = os.path.join(netsim.HERE, "scan_shift_tb.v")
    lines, compiled, simulated = netsim.icarus("scan_shift_tb", [bench, args.netlist],
                                               kit_paths + [netsim.SRAM_MODELS], args.out, args.out,
                                               args.timeout)
    parsed = netsim.parse_lines(lines, "scan_shift", {"chain": RESULT, "timing": TIMING})
    if len(parsed["timing"]) != 1:
        raise netsim.CheckError("the bench gave no timing line")
    for row in parsed["chain"]:
        chains[int(row["chain"])].simulated = {key: int(value) for key, value in row.items()}
    return parsed["timing"][0], compiled, simulated


# =============================================================================
# Report
# =============================================================================

def shift_problem(chain):
    result = chain.simulated
    if result is None:
        return "the bench gave no result"
    if result["mismatches"] or result["unknown"]:
        return (f"{result['mismatches']} mismatches and {result['unknown']} unknown bits in "
                f"{result['checked']} checked, the first after edge {result['first']}")
    if result["checked"] < len(chain.flops) + 16:
        return f"only {result['checked']} bits checked"
    return None


def chain_result(chain):
    if chain.broken:
        return "broken"
    return "fail" if chain.problems or shift_problem(chain) else "pass"


def report(chains, lines):
    lines.append(f"{'chain':>5}  {'length':>6}  {'clock':22}  {'checked':>7}  {'mismatches':>10}  "
                 f"{'unknown':>7}  result")
    for index, chain in sorted(chains.items()):
        result = chain.simulated or {}
        length = "-" if chain.broken else len(chain.flops)
        lines.append(f"{index:5d}  {length:>6}  {(chain.clock or '-'):22}  "
                     f"{result.get('checked', '-'):>7}  {result.get('mismatches', '-'):>10}  "
                     f"{result.get('unknown', '-'):>7}  {chain_result(chain)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="warmouth_mtt")
    parser.add_argument("--count", type=int, default=16, help="number of chains expected")
    parser.add_argument("--kept-out", default=r"u_\w*reset\w*/", help="scan flops allowed on no chain")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = [f"netlist     {args.netlist}", f"chain file  {args.chain_file}",
             f"simulator   {netsim.icarus_version()}"]
    problems = []
    chains = {}

    try:
        kit_paths = netsim.kit_models(args.flow_home, os.path.join(args.out, "kit"))
        module = netsim.read_netlist(args.netlist, args.top)
        connectivity = netsim.Connectivity(module, netsim.read_cell_pins(kit_paths + [netsim.SRAM_MODELS]))
        for port in PORTS:
            if port not in module.ports:
                raise netsim.CheckError(f"{args.top} has no port {port}")
        width = min(module.ports["scan_in"].width, module.ports["scan_out"].width)
        if width != args.count:
            problems.append(f"{width} scan ports, {args.count} chains expected")

        clock_of = clock_tracer(connectivity)
        for index in range(width):
            chain = trace_chain(connectivity, index)
            if not chain.broken:
                check_clocks(chain, clock_of)
            chains[index] = chain

        # The reset synchronizers, crossings included, stay out of the chains.
        chained = {flop.name for chain in chains.values() for flop in chain.flops}
        scan_flops = [item.name for item in module.instances if SCAN_FLOP.match(item.cell)]
        unchained = [name for name in scan_flops if name not in chained]
        kept_out = [name for name in unchained if re.match(args.kept_out, name)]
        missed = [name for name in unchained if name not in kept_out]
        others = Counter(item.cell for item in module.instances
                         if STORAGE.match(item.cell) and not SCAN_FLOP.match(item.cell))
        lines.append(f"scan flops  {len(scan_flops)}, of which {len(scan_flops) - len(unchained)} on the chains")
        lines.append(f"kept out    {len(kept_out)} reset synchronizer scan flops" +
                     (f": {' '.join(kept_out)}" if 0 < len(kept_out) <= 8 else ""))
        lines.append("other flops " + (", ".join(f"{count} {cell}" for cell, count in sorted(others.items()))
                                       or "none") + ", outside the chains")
        if missed:
            problems.append(f"{len(missed)} scan flops are on no chain, for example {missed[0]}")

        problems += compare_chain_file(args.chain_file, chains)
        for index, chain in sorted(chains.items()):
            if chain.broken:
                problems.append(f"chain {index}: broken, {chain.broken}")
            problems += [f"chain {index}: {problem}" for problem in chain.problems]

        if any(not chain.broken for chain in chains.values()):
            timing, compiled, simulated = simulate(args, module, chains, kit_paths)
            lines.append(f"shift       {timing['edges']} edges of {timing['period']} ns")
            lines.append(f"run         compile {compiled:.0f} s, simulation {simulated:.0f} s")
            for index, chain in sorted(chains.items()):
                if not chain.broken and shift_problem(chain):
                    problems.append(f"chain {index}: shift failed, {shift_problem(chain)}")
        else:
            lines.append("shift       not simulated, no chain traced")
            problems.append("nothing was shifted, because no chain traced")
    except (netsim.NetlistError, netsim.CheckError) as error:
        problems.append(str(error))

    lines.append("")
    if chains:
        report(chains, lines)
        lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    verdict = f"FAILED, {len(problems)} problem(s)" if problems else f"pass, {len(chains)} chains"
    lines.append(f"scan_shift: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
