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

## Release 1.4

Release 1.4 repairs seven defects that release 1.2 and the 900 MHz grade
share: a fabric reset that meets a command's crossing, a command written as
the core leaves reset, two resets that overlap briefly, a descriptor block
whose key field names a key of another block, the offset of a fault run
that reads no line, crossing words reloaded by a reset, and a splitter that
took two cycles for a line that closes one run and carries the next. The
repair is a set of patches on release 1.2's sources (`eco2/rtl.patch`,
`eco2/tb.patch`, `eco2/model.patch`, applied by `make eco2-src`), from which
both configurations build, the grade with its own patch on top. Each repair
has a test in the bench that fails on release 1.2's RTL and passes on
release 1.4's (`runs/release_1_4.rst`, section 2). The `ID` register still
reads revision 0x02.

Both configurations are placed, clocked and routed anew from synthesis:
the 850 MHz block as `signoff/warmouth_mtt_eco2.toml` (limits
`warmouth_mtt_eco2.limits.toml`, the block's) in `build/flow`, and the grade
as `signoff/warmouth_mtt_900.toml` in `build/g900`, in the 850 MHz block's
slot. Runs clean9 to clean12 ran in one clean clone
(`runs/release_1_4.rst`, sections 3 to 6). The flow's stages after
synthesis count the netlist that it writes, not the RTL, so the comment
corrected at the descriptor fill (1585e11) redid synthesis alone, and both
netlists came out as before. The 850 MHz block builds its
tree with the grade's settings (89a4371), and its flow ends with two steps
after its timing ECO: register clock pins over 50 ps at SS move to the
nearest leaf of their own tree, after which every signal is routed again
(`flow/scripts/eco_clock_pins.tcl` and `eco_clock_apply.tcl`, 8daffb3), and
hold at the fast corner alone is mended by threshold swaps that change no
wire (`flow/scripts/eco_vt_hold.tcl` and `eco_vt_apply.tcl`, 6e36809 and
65477b4).

In run clean12 (the clone at cb847cc, with release 1.4's corrected
bench), `make signoff THREADS=7 G900_THREADS=7 ECO2_RECORD=--record
G900_RECORD=--record` returned 0, with every own check, view check and
model check of both configurations passing:

- "SIGNOFF PASS warmouth_mtt_eco2: 29 passed; not applicable: frozen,
  antenna, levels, faults, record".
- "SIGNOFF PASS warmouth_mtt_900: 30 passed; not applicable: antenna,
  levels, faults, record".

Both wrote rows of `runs/signoff.csv` equal to the committed ones (runs
clean10 and clean11). At cb847cc, `signoff run --release` of each
configuration on those databases read "SIGNOFF PASS warmouth_mtt_eco2: 30
passed; not applicable: frozen, antenna, levels, faults" and "SIGNOFF PASS
warmouth_mtt_900: 31 passed; not applicable: antenna, levels, faults", each
`record` check comparing its 20 rows. Release 1.4 is therefore signed off
in both configurations. The table gives the figures of run clean12.

| | 850 MHz block (release 1.4) | 900 MHz grade (release 1.4) |
|---|---|---|
| Configuration | `signoff/warmouth_mtt_eco2.toml` | `signoff/warmouth_mtt_900.toml` |
| `clk_core` | 1176 ps | 1111 ps |
| Setup SS / TT / FF | +24.2 / +204.5 / +271.4 ps | +41.5 / +163.7 / +227.8 ps |
| Hold SS / TT / FF | +29.2 / +20.0 / +8.6 ps | +27.8 / +20.2 / +9.2 ps |
| Register clock pin slew at TT (60 ps) | 43.6 ps | 36.5 ps |
| Power on the workload | 33.76 mW | 35.22 mW (goal 36.0 mW) |
| Static drop at SS (3% a rail) | 2.59% (VSS), 2.47% (VDD) | 2.70% (VSS), 2.60% (VDD) |
| SLVT share (35% for the grade) | 13.6% | 12.5% |
| Hold buffers | 4,636 | 4,279 |
| Placed cells | 46,328 | 45,893 |
| Hand-off | `make views`, `build/views` | `make g900-views`, `build/g900/views` |

![Release 1.4, final layouts of run clean11: the 850 MHz block and the grade (drawn from run clean10's databases; run clean11's give the same picture byte for byte, since the clock pin step moved no cell)](runs/release_1_4_layout.png)

![Release 1.4 placed in run clean9: the 850 MHz block and the grade](runs/release_1_4_placement.png)

## Release 1.3

Release 1.3 is commit dc8b1eb, the sign-off record of the grade; the
commits after it add documents and pictures only. It adds the 900 MHz grade
`warmouth_mtt_900` as a second configuration beside release 1.2, which stays as it was:
release 1.2's function (the frozen RTL with `eco/rtl.patch`, `ID`
0x4D54_5402) closed at 1111 ps at the same corner, margins and outside
delays, in release 1.2's slot (same outline, pins, pin order, power grid
and M7 feed points; specification, section 14). The grade has a flow of
its own from synthesis (`make g900`, `build/g900`, 7 threads), an RTL patch
on release 1.2's sources for the paths that the shorter cycle leaves short
(`g900/rtl.patch`, 37 registers, hit latency still 10 cycles), a clock tree
built for slew, and the timing ECO timing on the database's own
extraction. `make signoff` now builds and signs off all three
configurations, and the project gains the clock-tree record
(`make clock-tree`), the exact rebuild check of the 850 MHz release
(`make release-rebuild-check`) and one drawing script for every layout
picture. The grade's record is `runs/g900.rst`.

Run clean8 is a clean clone with an empty `build/`, in which `make signoff
G900_RECORD=--record` was started three times (`runs/g900.rst`, section
2.6). The first start, at 33603a7, built release 1.1's database, its timing
ECO and the grade from synthesis side by side (the release's flow and ECO
in about 2 h, the grade's in 2 h 18 min), after which a fault in the
timing ECO's stand check made ECO 1's target run the release's ECO again;
it was stopped after 3 h 5 min. The second, at 3fac243 with the check
mended, found the flows standing, built ECO 1 and read SIGNOFF PASS for the
release and ECO 1, but the release rebuild check failed on the order of two
pairs of derate lines in one SDC file, which OpenROAD writes in no fixed
order; it was stopped after 38 min. The third, at ca7607a with that check
mended (9357606), found everything built standing
but the sign-off runs, checks and views, and returned 0 after 1 h 25 min:
"SIGNOFF PASS warmouth_mtt: 30 passed", "SIGNOFF PASS warmouth_mtt_eco1: 31
passed" and "SIGNOFF PASS warmouth_mtt_900: 30 passed" (its `record` row
written by that run, dc8b1eb), with every own check, view check and model
check of the three passing. From the first start to that end the run took
5 h 8 min of wall time, 1 h 5 min of it in the release's second ECO. At
dc8b1eb, `signoff run --release` of each configuration on those databases
(a clone of dc8b1eb using run clean8's `build/`) read "SIGNOFF PASS
warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults",
"SIGNOFF PASS warmouth_mtt_eco1: 31 passed; not applicable: antenna,
levels, faults" and "SIGNOFF PASS warmouth_mtt_900: 31 passed; not
applicable: antenna, levels, faults". No row stands in `signoff/pending` or
`tb/pending`.

| | 850 MHz (release 1.2, ECO 1) | 900 MHz grade |
|---|---|---|
| Configuration | `signoff/warmouth_mtt_eco1.toml` | `signoff/warmouth_mtt_900.toml` |
| `clk_core` | 1176 ps | 1111 ps |
| Sign-off (run clean8) | SIGNOFF PASS, 31 checks passed | SIGNOFF PASS, 30 checks passed (row recorded by that run) |
| Setup SS / TT / FF | +38.9 / +192.4 / +257.4 ps | +18.6 / +150.1 / +206.9 ps |
| Hold SS / TT / FF | +30.3 / +17.9 / +8.6 ps | +31.2 / +18.6 / +9.5 ps |
| Paths after an SRAM read (60 ps at SS) | +112.2 ps (line banks) | +95.5 ps (line banks) |
| Power on the workload | 33.04 mW (reported) | 35.15 mW (goal 36.0 mW) |
| Static drop at SS (3% a rail) | 2.52% (VSS), 2.43% (VDD) | 2.69% (VSS), 2.60% (VDD) |
| SLVT share (35% for the grade) | 14.0% | 12.2% |
| Clock tree at SS: tree nets / sinks | 246.7 / 76.7 ps (recorded) | 77.6 / 39.8 ps (targets 100 / 60 ps) |
| Hold buffers | 3,120 | 4,711 (every class grows, `runs/g900.rst`, section 5) |
| Placed cells | 43,501 | 45,743 |
| Hand-off | ECO 1's database: `make views`, `build/views` | the grade's database: `make g900-views`, `build/g900/views` |

The 850 MHz figures are release 1.2's, which run clean8 rebuilt: the
release database, its timing ECO and ECO 1 matched the manifest of release
1.2's build file for file (`make release-rebuild-check`, 17 files). The hand-off of each grade is its routed database's views: GDS,
abstract, a late and an early Liberty view for each mode and corner,
netlist, SPEF, SDC for each mode and corner, pin order, scan chains and the
IR map at SS (`doc/integration.rst`; section 10 for the grade and which of
its views differ from release 1.2's). The abstract and the pin order are
the same for both.

![Release 1.2 and the 900 MHz grade, placed](runs/g900_placement.png)

![Release 1.2 and the 900 MHz grade, final layouts](runs/g900_layout.png)

Both pictures are drawn by `make g900-pictures` from run clean8's databases.

### Release 1.2

Release 1.2 is commit 4e05343. It adds the fault-offset register
(`FAULT_OFFSET` at 0x028, the `run_offset` of the fault run that
`FAULT_INFO` holds) and the `ID` revision 0x02 as a functional ECO on the
routed database of release 1.1 (ECO 1). The hand-off is the ECO's database.
In run clean6, `make signoff` at 4e05343, in a checkout whose flow results
came from run clean5 (the release 1.1 database, built from an empty
`build/`), returned 0 with "SIGNOFF PASS warmouth_mtt: 30 passed" and
"SIGNOFF PASS warmouth_mtt_eco1: 31 passed", and `signoff run --release` of
each at de1ab75 read SIGNOFF PASS. The release RTL is frozen at 2f3d524 and
held in the lock.

Since release 1.1 (214f7bc), the RTL, bench and model change is kept as
patches under `eco/`, applied to a copy of the release's sources by
`make eco1-src`, and the release's flow up to its database is unchanged.
`flow/scripts/eco1.tcl` adds 153 cells to the release database by query on
its nets (42 scan flops on the clock gates of their neighbours, stitched
into their chains), places them in the fillers with no start cell moved,
and repairs hold on the new nets only. `flow/scripts/eco1_route.py` routes
the new and rewired nets with every other wire held, and ORFS's fill,
extraction and GDS steps follow. Sign-off counts 159 cells added, none
moved, removed or resized, and 286 nets rerouted, against goals of 306 and
484 (twice the plan's 153 cells and 242 nets, specification, section 13).
The timing views hold the bounds away from the hand-off conditions too:
their arcs are indexed by the clock pin's transition and fitted over three
drivers, and `make model-check` judges `BUFx2` with 20 fF and `BUFx12f` with
2 fF in every mode and corner. The run record is `runs/eco1.rst`.

![ECO 1: the new cells in orange, in the counters and the register slave (left) and beside the run outputs (right)](runs/eco1_layout.png)

## Targets and measured results

This table is release 1.2's (850 MHz). Figures come from the ECO's
database in run clean6 unless the last column says otherwise; run clean8
rebuilt that database and its sign-off run read the same slack, power and
drop. The release database of run clean6 repeats run clean5's
(release 1.1); the ECO's figures against it are in `runs/eco1.rst`. The
table of runs is `runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, func | no negative slack, SS/TT/FF | +38.9 / +192.4 / +257.4 ps | clean6, 4e05343 |
| Hold, func and shift | no negative slack | +30.3 / +17.9 / +8.6 ps (SS/TT/FF) | clean6, 4e05343 |
| Setup, shift (100 MHz) | no negative slack | +1000.5 ps or more | clean6, 4e05343 |
| Paths after an SRAM read | 60 ps of slack at SS (specification, section 10.2) | +112.2 ps worst (line banks); descriptor +195.3, tag +208.0 ps; estimates on the typical view | clean6, 4e05343 |
| Clock-pin slew (sign-off `clocks`) | at most 60 ps at TT | 56.0 ps worst (8,092 pins) | clean6, 4e05343 |
| Clock tree slew, every pin, both modes | recorded | register clock pins 58.2 / 56.6 ps, SRAM clock pins 76.7 / 56.4 ps, tree buffers 246.7 / 246.8 ps (SS/FF); release 1.1: 57.8 / 56.3, 76.7 / 56.4, 246.7 / 246.8 | clean6, 4e05343 |
| Port registers around the mean arrival | within 58.8 ps | 53.3 ps worst (return bus, early by design) | clean6, 4e05343 |
| Signal slew, capacitance, fanout | Liberty's limits | met | clean6, 4e05343 |
| DRC, LVS, routing | clean | no DRC marker in sign-off's sampled windows (80 of 400, default draw), LVS 7 of 7, routing 7 of 7 with no rule violation or short | clean6, 4e05343 |
| ECO: cells moved, added; nets rerouted | 0; at most 306; at most 484 (twice the plan, specification, section 13) | 0; 159; 286 | clean6, 4e05343 |
| ECO: frozen against the release database | ports, pins, pin order, outline, placement, clock tree | 0 changes in each, the 42 new flops excepted | clean6, 4e05343 |
| ECO: equivalence to the patched RTL | every register and output | 8,092 registers and 235 outputs proved | clean6, 4e05343 |
| Layers | nothing on M8, M9 or their vias | none in the GDS (own check) | clean6, 4e05343 |
| Static IR drop at SS (0.63 V) | at most 3% a rail | VDD 15.3 mV (2.43%), VSS 15.9 mV (2.52%) | clean6, 4e05343 |
| Die area | at most 37,946 um2 | 37,945.6 um2 (246.4 by 154 um) | clean6, 4e05343 |
| Power on the workload | reported | 33.04 mW | clean6, 4e05343 |
| Hit request rate | at least 0.999 a cycle | 1.0 | clean6 (bench), 4e05343 |
| Hit run rate | at least 0.999 a cycle | 1.0 | clean6 (bench), 4e05343 |
| Hit latency | at most 12 cycles | 10 | clean6 (bench), 4e05343 |
| Line-crossing hit requests | reported | 0.338 a cycle | clean6 (bench), 4e05343 |
| Coverage | 90% of lines and branches | 99.48% and 99.03% of the patched RTL, no exclusion | clean6, 4e05343 |
| Mutants | sign-off bars | patched RTL: default draw 100%, control logic 100%; draws with seeds 11, 23 and 37: 96.7%, 93.3% and 100%, control 90%, 95% and 100% (the same six survivors as release 1.1, none on a changed line; `doc/verification.rst`, section 8) | clean6 (default draw), a private copy of the configuration (seeds), 4e05343 |
| Cells | the release database's size (specification, section 10.4) | 39,986 synthesized (patched RTL); 43,501 placed | clean6, 4e05343 |
| Hold buffers | half of 15,047 (ECO 7) or fewer | 3,120: 0 on SRAM inputs, 1,511 scan links, 765 input ports, 844 flop to flop (3,114 in the release database) | clean6, 4e05343 |
| Utilization over the L | 48% at the start | 48.0% at the floorplan, 50.6% final | clean6, 4e05343 |
| SLVT share | at most 35% of cells | 14.0% final | clean6, 4e05343 |
| Scan | 16 chains, shift simulated | 16 chains (chain 11 now 559 flops), no shift mismatch | clean6, 4e05343 |
| Reset | no control output unknown after reset | none of 6 unknown (four-state) | clean6, 4e05343 |
| Hand-off SDC in plain OpenSTA | sign-off's slack within 1 ps | all 12 equal within 1 ps of the ECO's sign-off run | clean6, 4e05343 |
| Timing views against derated flat timing | no optimism over 1 ps, pessimism at most 23.5 ps, every port, both modes, at the hand-off conditions and with `BUFx2` and 20 fF and `BUFx12f` and 2 fF | worst optimism 0.2 ps (early clock-to-output of `ahb_hrdata[5]`, `BUFx2` and 20 fF), worst pessimism 6.9 ps (input hold, `BUFx12f` and 2 fF); `doc/integration.rst`, section 2.2 | clean6, 4e05343 |
| Ordering protocol | model-checked | both Murphi models pass, six faulty variants fail | `make model`, a924895 |
| Counter wrap | specified and checked | proof passes, saturating copy refuted | `make formal`, cdc2332 |

The SRAM paths rest on the kit's typical-only view and are estimates. The
block is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no clock-path slew limit (`set_max_transition -clock_path`), so
no own clock-pin slew check is run; sign-off's `clocks` check holds the
register clock pins to its own limit.

## What is closed and what is open

Closed:
- The RTL of every unit at full size, frozen at 2f3d524 and held in the
  lock. Release 1.2's change is `eco/rtl.patch` on that RTL, and release
  1.4's repairs are `eco2/rtl.patch` on top, with their bench and model
  changes in the patches beside them.
- Release 1.4's function: the twelve bench runs pass on its RTL at 1.176 ns
  and, with the grade's patch, at 1.111 ns, and six of them fail on release
  1.2's RTL, one or more for each repair (`runs/release_1_4.rst`, section 2).
  Coverage (99.49% of lines, 99.06% of branches) and the default mutant draw
  (30 of 30, control 20 of 20) pass on its RTL and bench (run clean12's
  sign-off at cb847cc). CI runs all of these.
- The documents say what release 1.4 does: the Interface Specification,
  sections 3.1, 5.2 and 6.2 (with the rule at the pins for two resets), the
  Specification, sections 2, 3.1, 5.6, 6.2 to 6.5 and 8, the integration
  notes, section 3, and the testbench's runs in `doc/verification.rst`.
- Layout and sign-off of both configurations (run clean12, cb847cc): SIGNOFF
  PASS for each, with their own checks, clock-tree records and hand-off
  views (`runs/release_1_4.rst`, sections 5 to 7). The databases are run
  clean11's.
- The comment at the descriptor fill in `eco2/rtl.patch` says what the fill
  does (1585e11).
- Release 1.4's bench passes reset_fabric and registers at seeds 1 to 25
  (cb847cc). Both failed at some seeds because of the bench: requests in
  flight across a fabric reset were given too little time, and a region
  with every right was used for a rights fault (`runs/release_1_4.rst`,
  section 7). Release 1.2's bench, which is locked, keeps both faults.
- CI: `.ci/run` on a clean clone of 0855b8c, with an empty HOME, passed in
  16 min 40 s (the commits after it change documents only): the model
  tests, the counter-wrap proof, lock, design, bench, coverage and mutants
  of release 1.4, the own checks on bad inputs, the flow restart's test,
  both placements side by side with their early sign-off runs, the grade's
  bench at 1.111 ns, and the checks of the repair and grade patches.
- Release 1.3 (dc8b1eb): release 1.2 and the 900 MHz grade, each with
  SIGNOFF PASS in run clean8 and its hand-off views (sections below).

Open for release 1.4:
- The threshold-swap session's `report_worst_slack -max` reads -999.7 ps
  at FF after its swaps, where sign-off reads +271.4 ps. In a copy of the
  session, `report_checks` after the swaps read +271.4 ps for `clk_core`
  and no negative slack in any group. The cause was not traced. The step's
  setup guard reads each swapped cell's output `slack_max` in that
  session, and a session that made the same swaps with no path search read
  the same twelve values (302.9 to 442.7 ps, `runs/release_1_4.rst`,
  section 6.3).
- The flow checks TT hold nowhere; sign-off read +20.0 ps and +20.2 ps.
- The 850 MHz block's clock tree is recorded and not judged: 120.1 ps of
  slew on a tree net at SS, where the grade's target is 100 ps
  (`make clock-tree`, run clean12).
- The miss rate of the Specification, section 10.4, is not measured by the
  project's own testbench.

Open from release 1.3, and not judged by `signoff`:
- Hold buffers of the grade grow in every class (4,711 against 3,120 in
  run clean8); the causes were not separated (`runs/g900.rst`, section 5).
- Six mutants of sign-off's draws with seeds 11, 23 and 37 survive on the
  release and patched RTL of release 1.2, and one more (seed 11 no. 99) on
  the grade's (`runs/mutants_draws.rst`, `runs/g900.rst`, section 8). On
  release 1.4's RTL and bench the same draws leave six survivors (28 of 30
  and 18 of 20, 29 of 30 and 19 of 20, 30 of 30 and 20 of 20), five of the
  kinds found before and one in the new reset stages, which was reasoned
  to change nothing at the ports (`runs/mutants_draws.rst`, section 4).
  They were not repeated on the grade's RTL of release 1.4.
- The timing views are fitted at three drivers and one load. An off-point
  between them was recorded, not judged (`make model-offpoint`).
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
| `make ci` | the test command: the reference model's tests on release 1.4's model, the counter-wrap proof, `signoff run --only lock,design,bench,coverage,mutants` of release 1.4 (850 MHz), the grade's lock, design and bench, the own checks on bad inputs, both configurations' flows through placement side by side, both early sign-off runs, the floorplan, chain and Vt checks, the flow restart's test, the feed points and the checks of the repair and grade patches |
| `make bench` | lock, design and testbench of release 1.4 through `signoff` |
| `make model` | the Murphi models |
| `make formal` | the counter-wrap proof and its refuted copy |
| `make eco2-src` | release 1.2's sources (`make eco1-src`) with the repair patches `eco2/*.patch` in `build/eco2/src` |
| `make place` | synthesis, floorplan, grid, scan swap and placement of the 850 MHz configuration |
| `make signoff` | both configurations of release 1.4 from synthesis side by side, the sign-off run of each (in the background once its database stands), the own checks of each final layout, and the hand-off views of each with their checks; fails if any fails. `ECO2_RECORD=--record` and `G900_RECORD=--record` write the configurations' rows of `runs/signoff.csv` |
| `make views` | the hand-off views of the 850 MHz database in `build/views`, with their checks and records |
| `make model-check` | the timing views against the routed block's derated flat timing, at every port, mode and corner |
| `make g900-src` | release 1.4's RTL with the grade's patch in `build/g900/src` |
| `make g900` | the grade's flow from synthesis through the timing ECO, at `G900_THREADS=7` |
| `make g900-function` | lock, design and bench of the grade at 1.111 ns through `signoff` |
| `make g900-checks` | the own checks of the grade's database and the clock-tree records of both configurations |
| `make g900-views` | the grade's hand-off views in `build/g900/views`, with their checks |
| `make clock-tree` | slew at every corner, insertion delay and skew by group of sinks; fails the grade over its targets |

The targets of release 1.2's ECO 1 and of the release rebuild check
(`make eco1`, `make eco1-function`, `make eco1-checks`,
`make release-rebuild-check`, and the configurations
`signoff/warmouth_mtt.toml` and `signoff/warmouth_mtt_eco1.toml`) stay in
the tree but are no longer part of `make signoff` or CI, since release 1.4
is laid out anew. They run at dc8b1eb, the commit of release 1.3.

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
  that decided something; `runs/g900.rst` is the latest.
