#!/usr/bin/env python3
# =============================================================================
# eco1_checks.py
# ECO 1 scan chains and clock gates
# =============================================================================

import argparse
import json
import re
import sys

# New registers and the clock gate that must serve each
GATES = [
    (r"u_counters/fault_offset_seen\[\d+\]_reg", "u_counters/u_fault_event_gate", 20),
    (r"u_counters/info_offset\[\d+\]_reg", "u_counters/u_info_gate", 20),
    (r"u_cdc/access_hold_offset_reg", "u_cdc/u_access_hold_gate", 1),
    (r"u_cdc/counter_offset_reg", "u_cdc/u_counter_gate", 1),
]

OUTPUTS = {"Y", "QN", "GCLK", "Q"}


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    cells, inserts = [], []
    with open(path) as record:
        next(record)
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells.append((plain(fields[1]), fields[2]))
            elif fields[0] == "chain":
                inserts.append((plain(fields[1]), [plain(name) for name in fields[2].split()]))
    return cells, inserts


def read_chains(path):
    with open(path) as chain_file:
        chains = json.load(chain_file)["chains"]
    return {chain["index"]: [plain(name) for name in chain["cells"]] for chain in chains}


def read_netlist(path):
    text = open(path).read()
    drivers, instances = {}, {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        name = plain(name.lstrip("\\"))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return drivers, instances


def check_chains(base, eco, inserts, new_flops, report):
    faults = 0
    if sorted(base) != sorted(eco):
        report.append(f"FAIL chains {sorted(eco)} where the release has {sorted(base)}")
        return 1
    expected = {index: list(cells) for index, cells in base.items()}
    for after, names in inserts:
        found = [index for index, cells in expected.items() if after in cells]
        if len(found) != 1:
            report.append(f"FAIL {after} is on {len(found)} release chains")
            faults += 1
            continue
        cells = expected[found[0]]
        position = cells.index(after) + 1
        expected[found[0]] = cells[:position] + names + cells[position:]
    for index in sorted(base):
        if eco[index] != expected[index]:
            report.append(f"FAIL chain {index}: {len(eco[index])} flops, not the release's "
                          f"{len(base[index])} with the ECO's {len(expected[index]) - len(base[index])} inserted")
            faults += 1
        else:
            report.append(f"pass chain {index}: {len(base[index])} + {len(eco[index]) - len(base[index])} = "
                          f"{len(eco[index])} flops")
    on_chain = [name for cells in eco.values() for name in cells]
    for name in sorted(new_flops):
        count = on_chain.count(name)
        if count != 1:
            report.append(f"FAIL new register {name} is on {count} chains")
            faults += 1
    return faults


def clock_gate(net, drivers, instances):
    for _ in range(12):
        if net not in drivers:
            return None
        name = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("ICG"):
            return name
        if not re.match(r"(BUF|CKINV|INV|HB)", cell) or "A" not in pins:
            return None
        net = pins["A"]
    return None


def check_gates(new_flops, drivers, instances, report):
    faults = 0
    for pattern, gate, count in GATES:
        names = [name for name in new_flops if re.fullmatch(pattern, name)]
        if len(names) != count:
            report.append(f"FAIL {len(names)} new registers match {pattern}, {count} planned")
            faults += 1
        wrong = []
        for name in names:
            if name not in instances:
                wrong.append(f"{name} (not in the netlist)")
                continue
            found = clock_gate(instances[name][1].get("CLK"), drivers, instances)
            if found != gate:
                wrong.append(f"{name} (behind {found})")
        if wrong:
            report.append(f"FAIL {len(wrong)} registers not behind {gate}: {', '.join(wrong[:4])}")
            faults += 1
        else:
            report.append(f"pass {len(names)} registers behind {gate}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--base-chains", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, inserts = read_record(args.record)
    new_flops = [name for name, master in cells if master.startswith("SDF")]
    report = []
    faults = 0
    if not new_flops or not inserts:
        report.append("FAIL the ECO's record lists no new register or no chain insert")
        faults += 1
    faults += check_chains(read_chains(args.base_chains), read_chains(args.chains), inserts, new_flops, report)
    drivers, instances = read_netlist(args.netlist)
    faults += check_gates(new_flops, drivers, instances, report)

    verdict = f"eco1-checks: {'FAIL' if faults else 'PASS'}, {faults} faults, {len(new_flops)} new registers"
    report.append(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("pass chain")))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
