#!/usr/bin/env python3
# =============================================================================
# pin_order.py
# Pin-order view against the run pin order
# =============================================================================

import argparse
import csv
import re
import sys

HEADER = ["pin", "direction", "layer", "x_um", "y_um", "side"]
SIDES = ("left", "bottom", "notch_left", "notch_top", "right", "top")
EDGES = {"side": "notch_left", "top": "notch_top"}

# Pin centres sit half the pin depth inside the edge
EDGE_TOLERANCE_UM = 0.1

failures = []


def fail(text):
    failures.append(text)
    print(f"pin_order: FAIL {text}")


def stop(text):
    print(f"pin_order: FAIL {text}")
    sys.exit(1)


def read_lef_pins(path):
    pins = {}
    name = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*USE\s+(\w+)\s*;", line)
                if match and name:
                    pins[name] = match.group(1)
                    name = None
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    signals = [pin for pin, use in pins.items() if use not in ("POWER", "GROUND")]
    if not signals:
        stop(f"{path} has no signal pin")
    return signals


def bus_bits(name, pins):
    if name in pins:
        return [name]
    bits = []
    for pin in pins:
        match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(bits)]


def read_order(path, pins):
    order = {side: [] for side in EDGES.values()}
    side = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"edge\s+(\w+)", line)
        if match:
            if match.group(1) not in EDGES:
                stop(f"{path}:{number}: unknown edge '{match.group(1)}'")
            side = EDGES[match.group(1)]
            continue
        if side is None or not re.fullmatch(r"[A-Za-z_]\w*", line):
            stop(f"{path}:{number}: cannot read '{line}'")
        bits = bus_bits(line, pins)
        if not bits:
            stop(f"{path}:{number}: the abstract has no pin {line}")
        order[side].extend(bits)
    return order


def read_view(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                stop(f"{path}: header {header} is not {HEADER}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(HEADER) or row[5] not in SIDES:
                    stop(f"{path}:{number}: cannot read {row}")
                try:
                    x, y = float(row[3]), float(row[4])
                except ValueError:
                    stop(f"{path}:{number}: cannot read the centre of {row[0]}")
                rows.append((row[0], x, y, row[5], number))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the pin-order view, warmouth_mtt_pins.csv")
    parser.add_argument("--order", required=True, help="the run pin order, run_pins.txt")
    parser.add_argument("--lef", required=True, help="the abstract, for the pin names")
    parser.add_argument("--notch", required=True, help="x0 y0 x1 y1 in um, the floorplan's NOTCH_AREA")
    args = parser.parse_args()

    try:
        notch_x0, notch_y0, notch_x1, notch_y1 = (float(value) for value in args.notch.split())
    except ValueError:
        stop(f"notch '{args.notch}' is not x0 y0 x1 y1")
    pins = read_lef_pins(args.lef)
    order = read_order(args.order, pins)
    rows = read_view(args.view)

    # Every signal pin of the abstract in the view
    listed = {row[0] for row in rows}
    missing = sorted(set(pins) - listed)
    extra = sorted(listed - set(pins))
    if missing:
        fail(f"{len(missing)} pins of the abstract are not in the view, the first {missing[0]}")
    if extra:
        fail(f"{len(extra)} pins of the view are not in the abstract, the first {extra[0]}")

    # Notch edges in the order file's order, and nothing else on them
    run_pins = set(order["notch_left"]) | set(order["notch_top"])
    for name, _x, _y, side, number in rows:
        if name in run_pins and side not in EDGES.values():
            fail(f"line {number}: run pin {name} is on side {side}")
    for side, expected in order.items():
        listed = [row for row in rows if row[3] == side]
        names = [row[0] for row in listed]
        if names != expected:
            first = next((index for index, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            seen = names[first] if first < len(names) else "nothing"
            wanted = expected[first] if first < len(expected) else "nothing"
            fail(f"{side}: {len(names)} pins against {len(expected)} in the order file, "
                 f"position {first + 1} holds {seen} where the order file has {wanted}")

        # On the edge, and running from the notch corner outwards
        previous = None
        for name, x, y, _side, number in listed:
            if side == "notch_left":
                on_edge = abs(x - notch_x0) <= EDGE_TOLERANCE_UM and notch_y0 < y < notch_y1
                position = -y
            else:
                on_edge = abs(y - notch_y1) <= EDGE_TOLERANCE_UM and notch_x0 < x < notch_x1
                position = x
            if not on_edge:
                fail(f"line {number}: {name} at ({x}, {y}) is not on the {side} edge")
            if previous is not None and position <= previous:
                fail(f"line {number}: {name} at ({x}, {y}) is not further from the notch corner than the pin before")
            previous = position

    print(f"pin_order: {args.view}: {len(rows)} pin shapes, {len(order['notch_left'])} on notch_left and "
          f"{len(order['notch_top'])} on notch_top in the order file")
    if failures:
        print(f"pin_order: FAILED, findings: {len(failures)}")
        sys.exit(1)
    print("pin_order: PASS")


if __name__ == "__main__":
    main()
