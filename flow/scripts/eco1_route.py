# =============================================================================
# eco1_route.py
# Detailed routing of the ECO's nets alone
# =============================================================================

# In this scratch copy, the wiring of every net that the ECO left routed
# becomes routing obstructions and the net itself goes, so the router can
# neither move nor rip up those wires. (Special nets that kept their pins
# stopped the router when it wrote its access points, and the router let
# vias overlap the wires of pinless special nets.) The router then routes
# only the ECO's nets.

GRID = 2000
REACH = 100

import argparse
import re
import sys
import time

import odb
from openroad import Design, Tech


def held_shapes(wire):
    """Segments and vias of a routed wire, as odb reads them"""
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, step.point.x(), step.point.y()))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    return shapes


# Patches are no path shapes, and the decoder gives their offsets to C++
# references only, so they are read from the start database's DEF.
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
                   r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_patches(path, tech):
    text = open(path).read()
    nets = def_section(text, "NETS")
    patches = {}
    for entry in re.findall(r"^ *- .*?;\n", nets, re.S | re.M):
        found = PATCH.findall(entry)
        if not found:
            continue
        boxes = []
        for layer, x, y, dx1, dy1, dx2, dy2 in found:
            x, y = int(x), int(y)
            boxes.append(("box", tech.findLayer(layer), x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
        patches[entry.split()[1].replace("\\", "")] = boxes
    return patches


def hold(net, patches, grid):
    shapes = held_shapes(net.getWire()) + patches.get(net.getName().replace("\\", ""), [])
    block, name = net.getBlock(), net.getName()
    for shape in shapes:
        if shape[0] == "via":
            boxes = [(box.getTechLayer(), shape[2] + box.xMin(), shape[3] + box.yMin(),
                      shape[2] + box.xMax(), shape[3] + box.yMax()) for box in shape[1].getBoxes()]
        else:
            boxes = [shape[1:]]
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbObstruction.create(block, layer, x0, y0, x1, y1)
            for gx in range(x0 // GRID, x1 // GRID + 1):
                for gy in range(y0 // GRID, y1 // GRID + 1):
                    grid.setdefault((layer.getName(), gx, gy), []).append((x0, y0, x1, y1, name))
    odb.dbNet.destroy(net)
    return len(shapes)


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's record, whose net rows are routed")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, for its patches")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the database with the ECO's nets routed")
    parser.add_argument("--extra", required=True,
                        help="held nets that an earlier round found in a violation, routed anew too")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--route-args", default="")
    parser.add_argument("--scratch", help="write the routed scratch copy here")
    args = parser.parse_args()

    routed = set()
    with open(args.nets) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                routed.add(fields[1])

    extra = set()
    try:
        with open(args.extra) as extra_file:
            extra = {line.strip() for line in extra_file if line.strip()}
    except FileNotFoundError:
        pass
    routed |= extra

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    start = time.time()
    patches = read_patches(args.start_def, block.getDb().getTech())
    print(f"eco1_route: patches of {len(patches)} nets read in {time.time() - start:.0f} s")
    held, shapes, unrouted, held_names, grid = 0, 0, [], set(), {}
    for net in list(block.getNets()):
        if net.isSpecial():
            continue
        if net.getName() in extra and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if net.getName() in routed:
            if net.getWire() is not None:
                print(f"eco1_route: ECO net {net.getName()} still has a wire", file=sys.stderr)
                return 1
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(net.getName())
            continue
        held_names.add(net.getName())
        shapes += hold(net, patches, grid)
        held += 1
    print(f"eco1_route: {held} nets held as obstructions ({shapes} shapes) in {time.time() - start:.0f} s; "
          f"{len(routed) - len(extra)} ECO nets and {len(extra)} nets of earlier violations to route")
    if unrouted:
        print(f"eco1_route: {len(unrouted)} nets with pins are neither routed nor the ECO's: {unrouted[:5]}",
              file=sys.stderr)
        return 1

    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"detailed_route -output_drc {args.work}/eco1_route_drc.rpt -verbose 1 {args.route_args}")
    # A violation against held wiring stays, since the router cannot move
    # that net. Such nets are routed anew in the next round.
    report = open(f"{args.work}/eco1_route_drc.rpt").read()
    violations = report.count("violation type:")
    if violations:
        # A violation against an obstruction names no net, so the held nets
        # are found by the wires they had there.
        against = set()
        pattern = (r"srcs:(.*)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\) "
                   r"on Layer (\S+)")
        dbu = block.getDbUnitsPerMicron()
        for sources, x0, y0, x1, y1, layer in re.findall(pattern, report):
            x0, y0 = (int(round(float(value) * dbu)) - REACH for value in (x0, y0))
            x1, y1 = (int(round(float(value) * dbu)) + REACH for value in (x1, y1))
            for gx in range(x0 // GRID, x1 // GRID + 1):
                for gy in range(y0 // GRID, y1 // GRID + 1):
                    for bx0, by0, bx1, by1, name in grid.get((layer, gx, gy), []):
                        if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                            against.add(name)
        print(f"eco1_route: {violations} violations left, {len(against)} held nets in them")
        if not against:
            return 1
        with open(args.extra, "a") as extra_file:
            extra_file.write("".join(f"{name}\n" for name in sorted(against)))
        return 3

    open_nets = [name for name in sorted(routed)
                 if block.findNet(name) is not None and block.findNet(name).getWire() is None]
    if open_nets:
        print(f"eco1_route: {len(open_nets)} ECO nets have no wire after routing: {open_nets[:5]}", file=sys.stderr)
        return 1
    if args.scratch:
        odb.write_db(block.getDb(), args.scratch)

    # The routed wires go into a fresh copy of the database, whose other
    # nets keep their own. The router's wires hold no pin reference, so
    # dbWire::append copies them between the two copies.
    base = odb.dbDatabase.create()
    odb.read_db(base, args.odb)
    target_block = base.getChip().getBlock()
    copied = 0
    for name in sorted(routed):
        source = block.findNet(name)
        target = target_block.findNet(name)
        if source is None or target is None:
            print(f"eco1_route: net {name} is missing from a copy", file=sys.stderr)
            return 1
        if target.getWire() is not None:
            if name not in extra:
                print(f"eco1_route: ECO net {name} is routed in the database already", file=sys.stderr)
                return 1
            odb.dbWire.destroy(target.getWire())
        if source.getWire() is None:
            continue
        odb.dbWire.create(target).append(source.getWire())
        copied += 1
    unrouted = [net.getName() for net in target_block.getNets()
                if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
    if unrouted:
        print(f"eco1_route: {len(unrouted)} nets are not routed: {unrouted[:5]}", file=sys.stderr)
        return 1
    odb.write_db(base, args.out)
    print(f"eco1_route: {copied} nets routed into the release wiring, {len(extra)} of them held at first; "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
