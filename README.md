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

Release 1.0 is commit 5d25758 (tag `v1.0`). Its final database was built
by `make signoff` from a clean checkout (runs clean3 and clean4 below). At
5d25758, `make signoff` in that checkout returned 0 with its sign-off run at
**SIGNOFF PASS** (30 checks passed, `record` included) and every own check
and view check passing, and the release run of the same database,
`signoff run signoff/warmouth_mtt.toml --release`, read "SIGNOFF PASS
warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults".
No row stands in `signoff/pending`. The RTL is frozen at 2f3d524.

## Targets and measured results

Figures come from run clean4 unless the last column says otherwise. Run
clean3 was `make signoff` at 8 threads from a clean checkout of 9805e27,
from synthesis to GDS. Run clean4 kept clean3's base stages, which were
unchanged in content at fc71b43, and redid the ECO, its hold pass on the
extraction, the whole sign-off run (`--record`, 29 checks passed), the own
checks and the views. The run record is `runs/closure_ss.rst`; the table of
runs is `runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, func | no negative slack, SS/TT/FF | +38.9 / +192.9 / +257.3 ps | clean4, fc71b43 |
| Hold, func and shift | no negative slack | +30.3 / +20.1 / +9.2 ps (SS/TT/FF) | clean4, fc71b43 |
| Setup, shift (100 MHz) | no negative slack | +1000.4 ps or more | clean4, fc71b43 |
| Paths after an SRAM read | 60 ps of slack at SS (specification, section 10.2) | +112.2 ps worst (line banks); descriptor +195.7, tag +207.7 ps; estimates on the typical view | clean4, fc71b43 |
| Clock-pin slew (sign-off `clocks`) | at most 60 ps at TT | 55.7 ps worst | clean4, fc71b43 |
| Port registers around the mean arrival | within 58.8 ps | 53.1 ps worst (return bus, early by design) | clean4, fc71b43 |
| Signal slew, capacitance, fanout | Liberty's limits | met | clean4, fc71b43 |
| DRC, LVS, routing | clean | no DRC marker, LVS 7 of 7, 0 router violations | clean4, fc71b43 |
| Layers | nothing on M8, M9 or their vias | none in the GDS (own check) | clean4, fc71b43 |
| Static IR drop at SS (0.63 V) | at most 3% a rail | VDD 15.3 mV (2.43%), VSS 15.9 mV (2.52%) | clean4, fc71b43 |
| Die area | at most 37,946 um2 | 37,945.6 um2 (246.4 by 154 um) | clean4, fc71b43 |
| Power on the workload | reported | 33.0 mW | clean4, fc71b43 |
| Hit request rate | at least 0.999 a cycle | 1.0 | clean4 (bench), fc71b43 |
| Hit run rate | at least 0.999 a cycle | 1.0 | clean4 (bench), fc71b43 |
| Hit latency | at most 12 cycles | 10 | clean4 (bench), fc71b43 |
| Line-crossing hit requests | reported | 0.338 a cycle | clean4 (bench), fc71b43 |
| Coverage | 90% of lines and branches | 99.47% and 99.03%, no exclusion | clean4, fc71b43 |
| Mutants | sign-off bars | 100% caught, control logic 100% | clean4, fc71b43 |
| Cells | about 50,000 placed | 39,895 synthesized; 43,342 placed | clean4, fc71b43 |
| Hold buffers | half of 15,047 (ECO 7) or fewer | 3,114: 0 on SRAM inputs, 1,511 scan links, 765 input ports, 838 flop to flop | clean4, fc71b43 |
| Utilization over the L | 48% at the start | 48.0% at the floorplan, 50.5% final | clean4, fc71b43 |
| SLVT share | at most 35% of cells | 14.1% final | clean4, fc71b43 |
| Scan | 16 chains, shift simulated | 16 chains, no shift mismatch | clean4, fc71b43 |
| Reset | no control output unknown after reset | none of 6 unknown (four-state) | clean4, fc71b43 |
| Hand-off SDC in plain OpenSTA | sign-off's slack within 1 ps | all 12 equal | clean4, fc71b43 |
| Timing model against the layout | within 23.5 ps | worst 19.2 / 16.2 / 16.0 ps (SS/TT/FF); output hold not modelled | clean4, fc71b43 |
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
  Liberty model for each corner checked against the layout, netlist, SPEF,
  one standalone SDC for each mode and corner checked against sign-off, the
  pin order with the notch edges as sides of their own, the scan chains and
  the IR map at SS, with the seven-layer technology script and its check
  (`doc/integration.rst`).
- CI: `.ci/run` on a clean clone of fc71b43, with an empty HOME, passed in
  13 minutes.

Open, and not judged by `signoff`:
- The Liberty models carry no OCV derate and no early clock-to-output, so
  hold at the outputs and the derated margins must be taken from the
  netlist and SPEF (`doc/integration.rst`, section 2.2).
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
| `make views` | the hand-off views of the ECO database in `build/views`, with their checks |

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
