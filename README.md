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

![Final layout: SRAMs, cell density, the notch and the M7 supply straps](runs/layout.png)

Release 1.1 is commit 214f7bc. Its database was built by `make signoff`
from a clean checkout with an empty `build/` (run clean5). The flow ran at
6d8a1bd, whose flow is the same, and the checkout was then pulled to
214f7bc, where `make signoff` found the ECO standing and returned 0 with
its sign-off run at **SIGNOFF PASS** (30 checks passed, `record` included)
and every own check and view check passing, the new timing-view check
included. The release run of the same database,
`signoff run signoff/warmouth_mtt.toml --release`, read "SIGNOFF PASS warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults". No
row stands in `signoff/pending`. The RTL is frozen at 2f3d524.

Since release 1.0 (5d25758), only the hand-off timing views, the bench and
the documents have changed; the RTL, the constraints and the flow up to the
final database have not, and the database repeats 1.0's figures. Each mode
and corner now has a late and an early Liberty view, fitted to the routed
block's derated flat timing, and `make model-check` holds both to no
optimism over 1 ps and no pessimism over 23.5 ps at every port, on both
sides, in both modes (`doc/integration.rst`, section 2.2). Four bench
phases catch ten of the 16 mutants that sign-off's draws with seeds 11, 23
and 37 had left alive (`runs/mutants_draws.rst`). The integration notes
give the clock tree's slew at every corner, and the specification states
the block's size as that of the release database. The run record is
`runs/release_1_1.rst`.

## Targets and measured results

Figures come from run clean5 unless the last column says otherwise. Run
clean5 built the release database from an empty `build/`, and it repeats
the database of release 1.0 (run clean4, `runs/closure_ss.rst`): the
netlist and DEF are byte-identical, and 99 of the sign-off run's 100
figures are equal (the RTL simulation time moved with the bench). The
release record is `runs/release_1_1.rst`; the table of runs is
`runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, func | no negative slack, SS/TT/FF | +38.9 / +192.9 / +257.3 ps | clean5, 214f7bc |
| Hold, func and shift | no negative slack | +30.3 / +20.1 / +9.2 ps (SS/TT/FF) | clean5, 214f7bc |
| Setup, shift (100 MHz) | no negative slack | +1000.4 ps or more | clean5, 214f7bc |
| Paths after an SRAM read | 60 ps of slack at SS (specification, section 10.2) | +112.2 ps worst (line banks); descriptor +195.7, tag +207.7 ps; estimates on the typical view | clean5, 214f7bc |
| Clock-pin slew (sign-off `clocks`) | at most 60 ps at TT | 55.7 ps worst | clean5, 214f7bc |
| Clock tree slew, every pin, both modes | recorded | register clock pins 57.8 / 56.3 ps, SRAM clock pins 76.7 / 56.4 ps, tree buffers 246.7 / 246.8 ps (SS/FF) | clean5, 214f7bc |
| Port registers around the mean arrival | within 58.8 ps | 53.1 ps worst (return bus, early by design) | clean5, 214f7bc |
| Signal slew, capacitance, fanout | Liberty's limits | met | clean5, 214f7bc |
| DRC, LVS, routing | clean | no DRC marker in sign-off's sampled windows (80 of 400 a draw: default draw, seeds 11, 23 and 37), LVS 7 of 7, 0 router violations | clean5, 214f7bc |
| Layers | nothing on M8, M9 or their vias | none in the GDS (own check) | clean5, 214f7bc |
| Static IR drop at SS (0.63 V) | at most 3% a rail | VDD 15.3 mV (2.43%), VSS 15.9 mV (2.52%) | clean5, 214f7bc |
| Die area | at most 37,946 um2 | 37,945.6 um2 (246.4 by 154 um) | clean5, 214f7bc |
| Power on the workload | reported | 33.0 mW | clean5, 214f7bc |
| Hit request rate | at least 0.999 a cycle | 1.0 | clean5 (bench), 214f7bc |
| Hit run rate | at least 0.999 a cycle | 1.0 | clean5 (bench), 214f7bc |
| Hit latency | at most 12 cycles | 10 | clean5 (bench), 214f7bc |
| Line-crossing hit requests | reported | 0.338 a cycle | clean5 (bench), 214f7bc |
| Coverage | 90% of lines and branches | 99.47% and 99.03%, no exclusion | clean5, 214f7bc |
| Mutants | sign-off bars | default draw 100%, control logic 100%; draws with seeds 11, 23 and 37: 96.7%, 93.3% and 100%, control 90%, 95% and 100% (six survivors, reasons in `runs/mutants_draws.rst`) | clean5, 214f7bc |
| Cells | the release database's size (specification, section 10.4) | 39,895 synthesized; 43,342 placed | clean5, 214f7bc |
| Hold buffers | half of 15,047 (ECO 7) or fewer | 3,114: 0 on SRAM inputs, 1,511 scan links, 765 input ports, 838 flop to flop | clean5, 214f7bc |
| Utilization over the L | 48% at the start | 48.0% at the floorplan, 50.5% final | clean5, 214f7bc |
| SLVT share | at most 35% of cells | 14.1% final | clean5, 214f7bc |
| Scan | 16 chains, shift simulated | 16 chains, no shift mismatch | clean5, 214f7bc |
| Reset | no control output unknown after reset | none of 6 unknown (four-state) | clean5, 214f7bc |
| Hand-off SDC in plain OpenSTA | sign-off's slack within 1 ps | all 12 equal | clean5, 214f7bc |
| Timing views against derated flat timing | no optimism over 1 ps, pessimism at most 23.5 ps, every port, both modes | 0.5 ps pessimistic at every port, mode and corner; no optimism | clean5, 214f7bc |
| Ordering protocol | model-checked | both Murphi models pass, six faulty variants fail | `make model`, a924895 |
| Counter wrap | specified and checked | proof passes, saturating copy refuted | `make formal`, cdc2332 |

The SRAM paths rest on the kit's typical-only view and are estimates. The
block is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no clock-path slew limit (`set_max_transition -clock_path`), so
no own clock-pin slew check is run; sign-off's `clocks` check holds the
register clock pins to its own limit.

## What is closed and what is open

Closed:
- The RTL of every unit at full size, frozen at 2f3d524. The four cases
  that the specification had left open (a failed descriptor read, a command
  caught by a core reset, pages at the top of the 64-bit space and the
  counter wrap) are settled in `doc/interface.rst` and checked by directed
  bench phases and a proof; none needed an RTL change.
- The testbench (12 runs), coverage and mutants, all run in CI.
- The flow from synthesis to GDS: 16 scan chains, a clock tree with the
  SRAMs on their own branches 50 ps ahead and the return bus 40 ps ahead, a
  VDD strap for the right edge tiles, routing on M2 to M7, and a scripted
  ECO that mends clock leaves, repairs with every SRAM read at 300 ps, and
  repairs the last hold checks on the extraction after detailed routing.
- The closing corner: the drop at SS, the 60 ps after every SRAM read and
  the hold buffers, each fixed at its cause (`runs/closure_ss.rst`).
- The hand-off views (`make views`): GDS and an abstract cut to the L, a
  late and an early Liberty view for each mode and corner, never optimistic
  against the routed block's derated flat timing at the hand-off conditions
  and at most 0.5 ps pessimistic, netlist, SPEF, one standalone SDC for each
  mode and corner checked against sign-off, the pin order with the notch
  edges as sides of their own, the scan chains and the IR map at SS, with
  the seven-layer technology script and its check (`doc/integration.rst`).
- CI: `.ci/run` on a clean clone of b604838, with an empty HOME, passed in
  13 minutes.

Open, and not judged by `signoff`:
- Away from the hand-off driver and load, the timing views can be
  optimistic by up to 9.3 ps (a `BUFx2` driver and 20 fF at SS,
  `make model-offpoint`); a top level that drives the block much harder or
  much more weakly should take that as margin or time the block flat.
- Six mutants of sign-off's draws with seeds 11, 23 and 37 survive: three
  change no port value by reasoning, not by proof, two change only the
  order of host reads and one only the instant a counter read samples,
  which the specification leaves free (`runs/mutants_draws.rst`).
- The SRAM clock pins reach 76.7 ps of slew at SS and 62.8 ps at TT, and
  the tree's trunk nets up to 247 ps at a buffer input; no limit of the
  specification applies to them (`doc/integration.rst`, section 3).
- The global-route estimate of the ECO still puts clock arrivals up to
  40 ps late at FF; the hold pass on the extraction covers the gap rather
  than closing it.
- The SRAM figures rest on the kit's typical-only view.
- Bench gaps listed in `doc/verification.rst`, section 7.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off; only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys, KLayout, OpenSTA, Python 3 with pytest, and
rumur (Debian's package, for `make model`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's tests, the counter-wrap proof, `signoff run --only lock,design,bench,coverage,mutants`, the own checks on bad inputs, the flow through placement, the early sign-off run, the floorplan, chain and Vt checks and the feed points |
| `make bench` | lock, design and testbench through `signoff` |
| `make model` | the Murphi models |
| `make formal` | the counter-wrap proof and its refuted copy |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make signoff` | the flow to GDS with the ECO and its hold pass on the extraction, the whole sign-off run, the own checks of the final layout and the hand-off views with their checks; fails if any fails |
| `make views` | the hand-off views of the ECO database in `build/views`, with their checks and records |
| `make model-check` | the timing views against the routed block's derated flat timing, at every port, mode and corner |

`build/` holds every generated file; `make` rebuilds each result from the
committed files. The flow runs at `THREADS=8` unless told otherwise, and its
results repeat exactly only at a fixed thread count.

## Documents

- `doc/specification.rst`: the block as a datasheet.
- `doc/interface.rst`: ports, registers, formats, transfer rules and
  collision outcomes.
- `doc/design_review.rst`: the review table.
- `doc/ordering_model.rst`: the ordering protocol models.
- `doc/verification.rst`: the testbench's runs and checks, and the
  counter-wrap proof.
- `doc/netlist_checks.rst`: the scan shift and four-state reset simulations.
- `doc/integration.rst`: the hand-off views, how each is made and checked,
  and what the top level must do.
- `runs/`: the table of runs, the sign-off record and a record of each run
  that decided something; `runs/closure_ss.rst` is the latest.
