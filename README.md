# Warmouth-MTT

Warmouth-MTT (level `warmouth_mtt`) is the memory key translation and
protection walker of an RDMA SmartNIC port. It checks each request against a
cached region descriptor, walks the region's flat page-address array through
a line cache of four banks, and sends the physical extent to the DMA engine as
runs of contiguous pages, in request order. Misses are filled by 64-byte host
reads that return out of order, and a table of request slots with presence
bits restores the order. The block runs at 850 MHz (`clk_core`, SS, 0.63 V,
100 C) with a 400 MHz AHB-Lite register slave (`clk_fabric`), on ASAP7 cut to
M1 to M7, with seven SRAMs (six `fakeram_256x128`, one `fakeram_256x64`).

![Placement of the L outline, 20 slots](runs/placement.png)

The block is **not signed off**. The committed flow places it; a trial of
the tree and routing ran on an earlier netlist (`runs/route_trial.rst`), and
the clock trees, routing, GDS and the full `signoff` run of the current
design are open (see below).

## Targets and measured results

Figures come from the runs named in the last column; the run records are in
`runs/`, the table of runs in `runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at SS, placed (ideal clocks, OCV, uncertainty) | WNS no worse than -59 ps | +140.5 ps, TNS 0 | placement_rectangle, RTL 2f3d524, flow 0162407 |
| clk_fabric setup at SS, placed | met | +967.5 ps | placement_rectangle, RTL 2f3d524, flow 0162407 |
| Hit request rate | at least 0.999 a cycle | 1.0 | bench test=workload, 2f3d524 |
| Hit run rate | at least 0.999 a cycle | 1.0 | bench test=workload, 2f3d524 |
| Hit latency | at most 12 cycles | 10 | bench test=workload, 2f3d524 |
| Line-crossing hit requests | reported | 0.338 a cycle (two runs each; three splitter cycles, interface section 8) | bench test=workload, 2f3d524 |
| Placed cells | about 50,000 | 43,049 instances (38,209 logic) at `NUM_SLOTS` 20 | placement_slots20, 2f3d524 |
| Starting utilization over the L | 48% | 48.0% floorplan, 48.1% placed | placement_rectangle, RTL 2f3d524, flow 0162407 |
| Outline | L in 1.6 : 1, notch 0.45 W by 0.4 H | 246.4 by 154 um rectangle, notch 110.88 by 61.6 um kept out on M1 to M7, L 31,115 um2 | placement_rectangle, RTL 2f3d524, flow 0162407 |
| SLVT share | at most 35% of cells | 18.9% synthesized, 15.1% placed | placement_rectangle, RTL 2f3d524, flow 0162407 |
| Layers | nothing above M7 | technology and settings hold M1 to M7 (no GDS yet) | check_floorplan in CI, 0162407 |
| Static IR drop | at most 3% a rail | not measured | open |
| Ordering protocol | model-checked | both Murphi models pass, six faulty variants fail | `make model`, a924895 |
| Mutants | signoff bars | passed; one survivor at f6e2524, none in the current draw (see open items) | signoff --only mutants |

The SRAM paths rest on the kit's typical-only view and are estimates.

## What is closed and what is open

Closed at this point:
- The RTL of every unit at full size, with all seven SRAMs, clock gates on
  every register bank and slot, and scan ports declared.
- The self-checking testbench (12 runs, about 65 s with its build), passing under
  `signoff run --only lock,design,bench`, and mutants under `--only mutants`.
- The Murphi message and pipeline models (`make model`, outside CI), and the
  Python reference model with its own tests.
- Constraints for the modes `func` and `shift`, the seven-layer platform
  derived at build time, synthesis, the L floorplan, the power grid on M1 to
  M7, the scan flop swap, placement with repair at both corners, and the
  early sign-off run on the placed database (SIGNOFF PARTIAL with lock,
  placement, constrained, exceptions and sdc passing).

Open:
- Clock tree synthesis, routing, the ECO stage, GDS and the whole `signoff`
  run in both modes, with IR drop, DRC and LVS. A routing trial on the
  16-slot netlist ended detailed routing with no violation, but left 4,916
  hold misses after the tree (worst -79.7 ps at an SRAM input), because the
  SRAMs hang on one macro tree. A second trial took the 20-slot design on
  the rectangle outline to GDS with the untuned tree: no detailed-route
  violation, worst setup +30.9 ps and worst hold -39.8 ps in the flow's own
  final report, no shape above M7 (run route_trial, RTL 2f3d524). None of
  it has been judged by `signoff`. The block is one flat level,
  so flat timing across a hierarchy does not apply.
- Scan chain stitching (the 16 chains) and the scan shift simulation.
- The mutant that survived the draw at f6e2524 (bit 0 of the slot-index
  constant in the claim search's below-tail compare, `mtt_line_lookup`) has
  no test aimed at it yet. The draw at the current commit has no survivor
  (50 of 50 caught), but that mutant is not in it.
- Coverage is not yet measured, and the RTL is not frozen.
- The flow's restart rule compares file dates, not contents, so a fresh
  checkout rebuilds every stage.
- A continuous integration run on a clean clone of 0162407 passed in 17
  minutes.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off; only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian's package,
for `make model`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's tests, `signoff run --only lock,design,bench,mutants`, the own checks on bad inputs, the flow through placement, the early sign-off run and the floorplan and Vt checks |
| `make bench` | lock, design and testbench through `signoff` |
| `make model` | the Murphi models |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make signoff` | the flow to GDS and the whole sign-off run (open) |

`build/` holds every generated file; `make` rebuilds each result from the
committed files.

## Documents

- `doc/specification.rst`: the block as a datasheet.
- `doc/interface.rst`: ports, registers, formats, transfer rules and
  collision outcomes.
- `doc/design_review.rst`: the review table.
- `doc/ordering_model.rst`: the ordering protocol models.
- `doc/verification.rst`: the testbench's runs and checks.
