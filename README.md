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

![Routed layout of the final database](runs/layout.png)

The whole sign-off run of the final database reads **SIGNOFF PASS**: all 29
checks passed in both modes at SS, TT and FF (run 5, flow of commit 9f95288,
RTL frozen at 2f3d524). `make signoff` has built the design from a clean
checkout to GDS on M1 to M7, ECO included, with the sign-off run, the own
checks and the hand-off views, and its sign-off run passed too (run clean2,
see below). The run records are
`runs/first_full_pass.rst` and `runs/eco_clock_leaves.rst`, and no row
stands in `signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column; the run records are in
`runs/`, the table of runs in `runs/runs.csv`. Run 5 is the whole
`signoff run -j 8 --record` of the ECO 7 database, made by the flow of commit
9f95288 at 8 threads on the RTL of 2f3d524. "Final checks" are the own
checks of `make final-checks` on the same database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, func | no negative slack, SS/TT/FF | +13.6 / +200.4 / +261.3 ps | 5, 9f95288 |
| Hold, func | no negative slack | +27.8 / +18.6 / +11.0 ps (SS/TT/FF) | 5, 9f95288 |
| Setup and hold, shift (100 MHz) | no negative slack | setup +1000.6 ps or more, hold +11.0 ps or more | 5, 9f95288 |
| Clock-pin slew (sign-off `clocks`) | at most 60 ps at TT | 57.4 ps worst | 5, 9f95288 |
| Signal slew, capacitance, fanout | Liberty's limits | met; worst slew 0.3075 ns against 0.32 | 5, 9f95288 |
| DRC, LVS, routing | clean | no DRC marker, LVS 7 of 7, 0 router violations | 5, 9f95288 |
| Layers | nothing on M8, M9 or their vias | none in the GDS (own check) | final checks, 9f95288 |
| Static IR drop | at most 3% a rail | VDD 2.65%, VSS 2.06% of 0.7 V (tool's typical corner); 2.94% and 2.29% of 0.63 V | 5, 9f95288 |
| Power on the workload | reported | 33.7 mW | 5, 9f95288 |
| Hit request rate | at least 0.999 a cycle | 1.0 | 5 (bench), 9f95288 |
| Hit run rate | at least 0.999 a cycle | 1.0 | 5 (bench), 9f95288 |
| Hit latency | at most 12 cycles | 10 | 5 (bench), 9f95288 |
| Line-crossing hit requests | reported | 0.338 a cycle | 5 (bench), 9f95288 |
| Coverage | 90% of lines and branches | 99.47% and 99.03%, no exclusion | 5, 9f95288 |
| Mutants | sign-off bars | passed | 5, 9f95288 |
| Outline | L in 1.6 : 1, notch 0.45 W by 0.4 H | 246.4 by 154 um, notch 110.88 by 61.6 um, L 31,115 um2 | final checks, 9f95288 |
| Utilization over the L | 48% at the start | 48.0% at the floorplan, 53.1% final | final checks, 9f95288 |
| Cells | about 50,000 placed | 39,895 synthesized; 55,338 placed, 12,242 of them hold buffers | 5, 9f95288 |
| SLVT share | at most 35% of cells | 11.0% final | final checks, 9f95288 |
| Scan | 16 chains, shift simulated | 16 chains (15 of 518 to 519 flops on clk_core, 262 on clk_fabric), no shift mismatch | final checks, 9f95288 |
| Reset | no control output unknown after reset | none of 6 unknown (four-state) | final checks, 9f95288 |
| Ordering protocol | model-checked | both Murphi models pass, six faulty variants fail | `make model`, a924895 |

The SRAM paths rest on the kit's typical-only view and are estimates. The
block is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no clock-path slew limit (`set_max_transition -clock_path`), so
no own clock-pin slew check is run; sign-off's `clocks` check holds the
register clock pins to its own limit.

## What is closed and what is open

Closed:
- The RTL of every unit at full size, frozen at 2f3d524.
- The testbench (12 runs), coverage (99.47% of lines, 99.03% of branches, no
  exclusion) and mutants, all run in CI.
- The flow from synthesis to GDS with the team's hooks: 16 scan chains
  stitched by clock branch and location, a clock tree with the SRAMs on the
  register leaves and balanced branches, routing on M2 to M7, and a scripted
  ECO stage on the routed database that mends the clock leaves and repairs
  slew, setup and hold. A stage is redone only when its inputs' contents
  change (`flow/scripts/restart.py`).
- `make signoff` from a clean checkout. Run clean2 took a clean checkout of
  0bd85ee from synthesis to GDS, the sign-off run, the own checks and the
  views in one piece in 145 minutes at 8 threads. Its ECO was the one of
  that commit, and sign-off failed only `clocks` (60.5 ps on one pin) and
  `record`. After a pull of 9f95288, `make signoff` in the same checkout
  found every stage up to routing unchanged, redid the ECO and what follows
  in 82 minutes and returned 0. Its sign-off run read SIGNOFF PASS with all
  30 checks, `record` included, and the figures of run 5.
- The own checks of the final layout, each seen to fail on a bad input: the
  scan shift simulation of every chain, the four-state reset simulation, the
  chain trace and floorplan checks, the SLVT share, no shape on M8, M9 or
  their vias, the feed points on the shared 40 um grid, and the IR map.
- The hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, the SDC of both modes, the pin order and the scan chains,
  described in `doc/integration.rst`.

Open, and not judged by `signoff`:
- The IR drop is judged at the tool's typical corner. At SS (0.63 V) a run
  of the earlier routing trial read 3.21% on VDD and 3.24% on VSS.
- The ECO repairs hold to 25 ps in the global-route estimate, because that
  estimate put clock arrivals up to 26 ps late against sign-off's
  extraction. The ECO inserted 6,718 hold buffers, and the final netlist
  holds 12,242, against 6,049 in the base flow's routed netlist
  (`runs/eco_clock_leaves.rst`).
- The Liberty views are not checked against the layout; sign-off does not
  judge a block's timing model.
- Bench gaps listed in `doc/verification.rst`.
- CI: a run of `.ci/run` on a clean clone of fae0f34, with an empty HOME, passed in 15 minutes.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off; only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian's package,
for `make model`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the own checks on bad inputs, the flow through placement, the early sign-off run, the floorplan, chain and Vt checks and the feed points |
| `make bench` | lock, design and testbench through `signoff` |
| `make model` | the Murphi models |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make signoff` | the flow to GDS with the ECO, the whole sign-off run, the own checks of the final layout and the hand-off views; fails if any fails |
| `make views` | the hand-off views of the ECO database in `build/views` |

`build/` holds every generated file; `make` rebuilds each result from the
committed files.

## Documents

- `doc/specification.rst`: the block as a datasheet.
- `doc/interface.rst`: ports, registers, formats, transfer rules and
  collision outcomes.
- `doc/design_review.rst`: the review table.
- `doc/ordering_model.rst`: the ordering protocol models.
- `doc/verification.rst`: the testbench's runs and checks.
- `doc/netlist_checks.rst`: the scan shift and four-state reset simulations.
- `doc/integration.rst`: the hand-off views and what the top level must do.
