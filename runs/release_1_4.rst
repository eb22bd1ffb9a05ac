==================================================
Release 1.4 work: seven repairs, laid out anew
==================================================

1 Repairs
=========

Each repair is part of ``eco2/rtl.patch`` on release 1.2's sources, with
its test in ``eco2/tb.patch`` (and the model's in ``eco2/model.patch``).
Both configurations build from the patched copy, the grade with its own
patch on top, which applies with no fuzz.

1.1 Command crossing and a fabric reset (case 1)
------------------------------------------------

A fabric reset clears ``command_request`` one ``clk_fabric`` edge after
``rst_fabric`` rises, and ``fabric_reset_in_core`` reaches the core before
the synchronized request falls. The core's clear then reopened
``command_taken`` while the withdrawn request was still high, so the core
took it a second time once ``command_running`` was low, with ``cmd_op``
already reset to ``CMD_NONE``. No ``cmd_done`` followed and
``command_running``, which only a core reset clears, stayed set. The core
now takes no command while either domain is in reset, and ``CMD``'s copy
for the crossing (``command_op``) keeps its value through a fabric reset,
while the read-back (``command_code``) is still cleared.

1.2 A command written as the core leaves reset (case 2)
-------------------------------------------------------

``command_start`` was not held off by ``core_reset_in_fabric``, and
``command_end`` looked only at a busy command. A write whose data phase
ended on the last edge at which the slave saw the core in reset set
``busy`` while ``fabric_clear`` dropped the pending request, and one edge
later nothing could end it. A command written while ``core_reset_in_fabric``
is high, its last edge included, now ends at once as done, as a command
written during the reset does.

1.3 Two resets that overlap briefly (case 3)
--------------------------------------------

The owed vector was cleared only at a ``clk_core`` edge at which ``rst_core``
and ``fabric_reset_in_core`` were both high, which depends on the phase of
the clocks and the synchronizer delays. With the core reset first and an
overlap of 0.1 to 0.7 ns the record was kept after the fabric had dropped
its reads, and command 3 then never ended. With the fabric reset first and a
gap of 0.1 to 3 ns the record was cleared while the fabric still owed every
read. The core's reset synchronizer now has a second pair of stages,
cleared asynchronously whenever both pins are low and released two edges
after the overlap ends, whose output ``rst_both`` clears the owed vector.
The fabric instance's pair has no load and is removed by synthesis. The
rule at the pins is stated in the Interface Specification, section 6.2, and
the integration notes, section 3.

1.4 A key field of another block (case 4)
-----------------------------------------

A fill wrote ``valid`` from the block's valid bit and shift alone, with the
block's ``key`` field, at entry ``K[15:8]``, so a block read for K whose key
field named K2 of the same entry made K2 hit. The fill now also requires
bits 31:16 of the key field to equal those of the key that missed. The
reference model caches the same way and is mended alike.

1.5 Offset of a fault run that needs no line (case 5)
-----------------------------------------------------

A segment that reads no line still took ``entry_first`` from page indices
computed from fields that are not usable, and with ``entry_first`` one past
``entry_last`` the splitter took the entry's bound, the request's length,
as the fault run's offset. No-line segments now start at entry 0, whose
bound is 0.

1.6 Held words of the crossings (case 6)
----------------------------------------

Every held word of the crossings (``counter_rdata``, the command's code and
key, the access and configuration hold registers) and every register that
receives one loaded on each edge of its own domain's reset, while the other
domain might still be loading it. Their clock gates now open only with
their handshake, and no configuration is sent during a reset. Four
assertions in ``mtt_cdc`` state that a held word keeps its value over the
cycle of a take and the next, and the registers run drives counter reads
and transfers met by resets, so that the assertion fails on release 1.2's
RTL. The waiver's reason in the sign-off configurations is then true of
every word it lists.

1.7 A line that closes a carried run and carries the next (case 7)
------------------------------------------------------------------

The merge loop carried a run into the next line only when that run started
at the cursor with no run open, so a step that closed a run at a stop took a
second step to carry the run from the stop. The segment now ends in the
same step when the line is contiguous from its first stop to its end, and
the open-run registers then load the stop's page, offset, count and limit.
The longest path of the splitter, from ``open_valid`` to the run length, is
not on the new logic, which adds a 52-bit select of eight pages.

2 Bench
=======

The bench of release 1.4 was run by sign-off (``--only design,bench``) on
release 1.2's RTL and on release 1.4's. On release 1.2's RTL six of the
twelve runs fail, each at its first error:

====================  =============================================================
Run                   First error on release 1.2's RTL
====================  =============================================================
workload              8 requests over 3 lines from entry 3 gave 16 runs in 31
                      cycles, expected 16 in 24 (case 7)
faults, seed 3        run 0 of a request differs from the reference model, after
                      the failed descriptor read (case 5)
registers, seed 5     invalidation command did not complete (case 1, a command met
                      by a fabric reset)
reset_core, seed 6    ``CMD_STATUS`` reads 1, expected 2 (case 2)
reset_fabric, seed 7  invalidation command did not complete (case 1)
reset_both, seed 8    invalidation command did not complete (case 3, 0.1 ns overlap,
                      core reset first)
====================  =============================================================

On release 1.4's RTL all twelve pass (148 s with the build), in a copy of
9bad7f3, and again with the final bench of this release (155 s), which on
release 1.2's RTL fails the same six runs with the same first errors. A sign-off run of
``--only coverage,mutants`` there read 99.49% of lines and 99.06% of
branches, and 30 of 30 mutants of the default draw caught, 20 of 20 in
control logic. The grade's sources pass the same twelve runs at 1.111 ns
(``make g900-function``). The model's new test of case 4 fails on release
1.2's model and passes on release 1.4's.

The bench stops at its first error, so a run with ``+max_errors=1000`` of
the faults run on release 1.2's RTL was used to see case 4's check fail as
well (both of its variants) beside those of case 5 (seven shifts and the
failed descriptor read, which gave ``run_offset`` 6). Release 1.2's RTL with
case 6's four assertions added and the final bench fired three of them:
``command_word_held`` in the registers run, ``read_word_held`` in
reset_core and ``config_word_held`` in reset_fabric. ``access_word_held``
never fired there, since no run changes an access's inputs during a reset.

The registers run fails at seeds 3 and 4, and reset_fabric at seeds 4, 9
and 18 (at 1.111 ns also seed 3), on release 1.2's RTL as on release 1.4's.
These are not sign-off seeds, and they were listed as bench gaps. Section 7
finds both causes in the bench and corrects them.

3 Run clean9
============

Run clean9 is a clean clone with an empty ``build/``, in which the two
flows were started side by side as ``make signoff`` starts them (the
850 MHz block at 8 threads, the grade at 7). The first start, at 790ae02,
was stopped after placement when the crossing assertions changed (the
restart record counts every RTL file, assertions included), and the flows
were started again at 9bad7f3.

3.1 Placement
-------------

With ideal clocks, the worst setup slack after detailed placement was
+118.0 ps for the 850 MHz block and +98.5 ps for the grade. A trial
placement of the grade with the case 7 change alone, before the other
repairs, read +48.5 ps on the same path class (line bank 0 to the
splitter's ``held_joins`` through the page compare), so that figure moves
with synthesis by some 50 ps.

3.2 Global route of the 850 MHz block
-------------------------------------

The full global route needed 14 extra iterations to reach zero overflow,
with 27.2% of all resources used (the grade's: 24.8%, none extra). After
repair_design added 301 buffers, the incremental route stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report at iteration 10 listed 34 gcells with an overflow of
one track, all horizontal, over line banks 1 to 3 (y = 34.8 and 53.0 um) and
in the 4.3 um channel between banks 1 and 2, on the nets of the line banks'
outputs (``ls_entries``) and of the splitter, and on
``clknet_0_u_splitter/capture_clk``. The banks block the layers up to M4,
so M6 is the only horizontal layer over them. The 850 MHz block got a
configuration of its own (``flow/release/config.mk``) whose
``PRE_GLOBAL_ROUTE_TCL`` hook keeps 5% of M6 in reserve over the box of the
four banks, in place of the platform's 25% (6725edd).

The flow had recorded no stage, since ORFS ran every stage to ``finish`` in
one call, so the restart began again at synthesis. The stage targets now
record after each stage (7fcd82a).

On the second start the full route again needed 13 extra iterations (28.7%
used), and the incremental route after repair_design (442 buffers) passed.
Setup repair took the estimate from -406.1 ps (the line banks into the
splitter's ``held_link`` and ``held_tail``) to +0.16 ps. Hold repair then
found 1,014 endpoints, the worst -174.8 ps on
``u_splitter/held_page[345]_reg`` from line bank 3, which after the tree,
on placement parasitics at FF, had held by +84.5 ps. The capture clock of
the splitter is the only part of that path that can lose so much, so the
estimate routes the splitter's clock nets, which are among the congested
nets, far round. Hold repair made no progress on that endpoint in 970
iterations while this record was written.

3.3 The grade
-------------

The grade routed without overflow and with no extra iteration, and detailed
routing ended with no violation after 9 iterations. Its final report before
the timing ECO read setup +7.4 ps and hold -6.3 ps. The timing ECO then
changed 752 cells (59 hold buffers among them) on 1,490 nets, and its
incremental global route stopped with GRT-0116 (``eco.tcl``, line 305).

3.4 What follows
----------------

.. image:: release_1_4_placement.png

Both placements (drawn from run clean9's placed databases by
``flow/scripts/layout_image.py``) put logic on the far left, by the return
bus's port registers, and a column of logic between line bank 3 and the
notch. Wires between the two cross the banks, where M6 is the only
horizontal layer, at the heights at which the congestion report lists its
gcells.

Both configurations need more routing room over and between the line banks
before they can be signed off: the congestion map and the layout of the
splitter and its clock tree between the banks are to be read first. The
M6 reserve of 3.2 is applied only in the 850 MHz block's global route
stage, not in the grade's or in either timing ECO, and did not keep the
splitter's clock short. No sign-off run, own check or view of release 1.4
was made.

4 Run clean10
=============

Run clean10 continued in run clean9's checkout, pulled to 89a4371, which
restarted the 850 MHz block at its tree stage (its placement kept) and the
grade at its timing ECO (its routed database kept). The two flows ran side
by side (8 and 6 threads), then ``make signoff`` (7 threads each).

4.1 The cause read in run clean9
--------------------------------

A global route of run clean9's tree database (0.05 M6 reserve), timed on
its own estimate before any repair, read -533.6 ps of setup and -167.3 ps
of hold. The stock tree builder had hung line bank 3, both descriptor SRAMs,
a splitter delay buffer and the splitter's capture gate on one leaf,
``clknet_leaf_11_clk_core``, from (96, 1) to (229, 69) um, with about 330
um of guides. At FF that leaf reached bank 3's clock pin after 74 ps of wire
with 195 ps of slew (36 ps and 98 ps on placement parasitics), and the
capture gate's output 117 ps after its input; line bank 2's clock pin came
363.8 ps after the source. The splitter's hold misses from the line banks
are this tree's skew on the estimate, not a data path that repair can pad.
The grade's settings already split such leaves (clock gates clustered
within 40 um, a buffer beside each SRAM clock pin), and the grade's global
route of run clean9 read -52.5 ps of setup and -11.3 ps of hold at the
start of its timing repair. The 850 MHz block now takes the grade's tree settings with its own
40 ps advance of the return bus (``flow/release/config.mk``).

4.2 The 850 MHz block
---------------------

- Tree: 7 SRAM clock pins held off the builder and 15 register groups
  built apart in SRAM channels; after the tree's hook, 13 groups of far
  loads buffered apart, one leaf buffer moved and four trunk buffers moved
  and upsized. The stage ended at +23.9 ps of setup and +15.0 ps of hold
  on placement parasitics, with 3,427 hold buffers.
- Global route: no overflow (28.6% of resources used). repair_design added
  461 buffers on 300 nets with slew misses; setup repair took the estimate
  from -322.5 ps (``u_splitter/held_tail[0]``) to +2.3 ps, and hold repair
  closed 508 endpoints to +15.0 ps with 627 buffers (17.8 min).
- Detailed route: 9 iterations, no violation (46.7 min).
- Timing ECO: on the extraction, with the SRAM reads at 300 ps, -35.9 ps of
  setup and -9.0 ps of hold before repair. It mended 3 clock nets and
  changed 953 cells on 1,898 nets; its incremental route ended without
  overflow. The estimate then read -14.4 ps of setup, on the paths of
  ``scan_en``'s one-period bound into the slot table's scan muxes, and
  +4.7 ps of hold. Detailed routing took 13 iterations to no violation
  (61.6 min).
- Hold pass on the extraction: +12.7 ps of setup and +6.2 ps of hold
  before, +11.7 ps of hold after, with 4 nets changed, so every signal was
  routed once more: 9 iterations, no violation (49.5 min). The final report
  read +10.35 ps of setup.
- First sign-off run: 35 of 39 slack items passed. One endpoint missed hold
  in both modes, ``req_valid`` to ``u_intake/ready_q_reg``: -4.5 ps at FF
  and -1.6 ps at TT. Sign-off times each corner in a session of its own,
  where the port budgets count from that corner's mean clock arrival; the
  hold pass had timed both corners in one session and held that path by
  more than its 10 ps margin.
- Threshold swaps (6e36809, 65477b4): with the fast corner loaded alone,
  on the database's own extraction, the worst hold read -12.3 ps. Eleven
  data cells were slowed by one flavour at a time (eight instances, on the
  ``req_valid`` path and on two scan-in paths), which took it to +0.3 ps,
  with ``ready_q_reg``'s path at RVT throughout. The first version wrote the
  database from the session that had run ``extract_parasitics``, and its
  GDS lacked 9 M2 wires and vias that the database held (sign-off's
  ``gds/wires``), none beside a swapped cell. Applied by ``swapMaster`` in
  a session of their own, the same swaps streamed to a GDS that passed
  sign-off's ``lvs``.

4.3 The grade
-------------

The grade's timing ECO was tried three times on run clean9's routed
database, with the same repair each time (752 cells changed on 1,490
nets):

- with the 5% M6 reserve over the line banks in the ECO's session, its
  incremental route stopped again with GRT-0116;
- with a full global route in place of the incremental one, the route
  ended with no overflow, but by detours: the estimate read -406 ps of
  setup, with 68.8 fF on one read output of line bank 1. That try was
  stopped before detailed routing;
- with ``-allow_congestion`` on the incremental route, which ended with
  congestion (GRT-0115; the incremental route writes no report of its
  extent), the estimate read -0.7 ps of setup and +10.7 ps of hold.
  Detailed routing ended with no violation after 9 iterations.

The last is the one committed (89a4371). Its hold pass read +45.5 ps of
setup and +9.4 ps of hold on the extraction, changed 2 nets, and the
second detailed route ended with no violation (53.4 min). The final report
read +41.5 ps of setup.

4.4 Sign-off
------------

Each configuration was signed off in the clone with ``signoff run ...
--record``:

- The grade read "SIGNOFF PASS warmouth_mtt_900: 30 passed; not
  applicable: antenna, levels, faults, record" on the ``make signoff``
  start, whose ``frozen`` check compared it with the 850 MHz block's
  database before its threshold swaps, and again in a second run after
  them, which wrote its rows of ``runs/signoff.csv``: setup SS / TT / FF
  +41.5 / +163.7 / +227.8 ps, hold +27.8 / +20.2 / +9.2 ps, 35.22 mW on
  the workload, 2.70% static drop, 45,893 placed cells. Its views and view
  checks passed (``make g900-views``), whose last recipe then stopped on
  copying the IR map that ``make g900-checks`` draws, since it was started
  before those checks.
- The 850 MHz block, after its swaps, read "SIGNOFF FAIL warmouth_mtt_eco2
  (not signed off): 28 passed; failed: clocks". ``crossings`` passed 6 of
  6, the reset stages of case 3 included. The clocks check failed two
  items, the register clock pin slew at TT in both modes: 66.0 ps at
  ``u_line_store/ls_seg[43]_reg/CLK`` against 60 ps, 1 of 8,096 pins. The
  pin's leaf, ``clknet_3_0__leaf_u_line_store/record_clk``, is driven by a
  BUFx24 at (102.1, 87.5) um over line bank 3's top edge; ten of its
  registers lie within 10 um of it (Manhattan distance of the cells'
  origins), one 19 um away, and this one 22 um away at (119.8, 83.4) um,
  right of the bank. The timing ECO gives a buffer of its own only to loads more
  than 25 um from their driver, and its log counted this pin at 68.6 ps at
  SS without a mend. An SLVT driver in its place took the pin from 68.8 to
  67.6 ps at SS on the flow's extraction, since the wire sets the slew.
  Setup SS / TT / FF read +26.3 / +203.3 / +269.7 ps, hold +29.2 / +19.6 /
  +8.1 ps, 33.76 mW, 2.59% static drop, 46,328 placed cells. The run wrote
  its rows of ``runs/signoff.csv``, which were not committed, since the
  block is not signed off.

``make g900-checks`` then passed: the grade's own checks on its final
database, the clock-tree record of both configurations and the clock-tree
test with its new judged input (329bcd2). The grade meets all four tree
targets at SS (tree nets 99.0 ps, register clock pins 40.6 ps, clock gates
42.3 ps, SRAM clock pins 28.1 ps). The 850 MHz block, recorded and not
judged, reads 120.1 ps on a tree net and 68.8 ps at a register clock pin at
SS (66.0 ps at TT, the pin that sign-off failed), with 81.4 ps of skew over
its core registers at SS. Its own checks (``make final-checks``) and views
were not run on its final database.

.. image:: release_1_4_layout.png

The picture (``flow/scripts/layout_image.py`` on both final DEFs, run by
hand with ``--beside`` and these labels) shows the same placement classes
as section 3.4.

5 Run clean11
=============

Run clean11 continued in the same checkout, pulled to 8daffb3, which adds
a clock pin step between the 850 MHz block's timing ECO and its threshold
swaps (``flow/scripts/eco_clock_pins.tcl`` and ``eco_clock_apply.tcl``).
The ECO's routed database stood, kept as ``5_route_before_clock.odb``; the
grade's whole flow stood. Then ``make signoff THREADS=7 G900_THREADS=7
ECO2_RECORD=--record G900_RECORD=--record`` ran end to end.

5.1 The clock pin step
----------------------

- On the ECO's routed database, with the slow corner loaded alone and its
  own extraction, one register clock pin read over 50 ps:
  ``u_line_store/ls_seg[43]_reg/CLK``, 68.8 ps, the pin that run clean10's
  sign-off failed. Its leaf driver sat 20.8 um away (Manhattan distance of
  the pins); ``clknet_3_4__leaf_u_line_store/record_clk``, a leaf of the
  same gated clock, had its driver 7.3 um away, with 11 registers and
  21.7 ps at its slowest pin. The step moved the pin to that leaf: 18.5 ps
  on the extraction with the two changed nets estimated from placement,
  worst setup through the register +312.6 ps, worst setup +26.3 ps before
  and after. In a probe of run clean10's final database, the pin's clock
  came at 438.0 ps at SS, and that of one register of each leaf at 416.8
  ps (its own) and 417.2 ps (the new one).
- First try, with only the two changed nets' wires removed: detailed
  routing read 468 violations after its first pass and 448 after its
  second, and stopped in its third with DRT-1231 on a pin of an untouched
  net (``u_splitter/skid_run[7]_reg/SI``).
- Second try, with every signal wire removed and the global routes kept
  (as in ``eco_hold.tcl``): 9 passes, no violation, 30.9 min at 8 threads.
- Threshold swaps on that database, at the fast corner alone: worst hold
  -12.3 ps before, +0.4 ps after, 12 swaps on 9 instances (run clean10: 11
  on 8), ``u_intake/ready_q_reg/D`` at RVT throughout. That session's
  setup again read -999.7 ps after the swaps (``report_worst_slack
  -max``). Probes on the same database and extraction, at the fast corner
  alone: with no swap, +271.4 ps, the figure that sign-off read; with the
  12 swaps made by ``replace_cell`` one after another, +271.4 ps after
  each; and a copy of the step's script, which reproduced -999.7 ps, gave
  +271.4 ps for ``clk_core``, +497.7 ps for the path-delay group and
  +1106.3 ps for ``clk_fabric`` by ``report_checks`` right after it. The
  figure appears only in the step's own sequence of path searches and
  swaps, and ``report_checks`` finds no path behind it; its cause was not
  traced further.
- The final report read +5.67 ps of setup (run clean10: +10.35 ps).

5.2 Sign-off
------------

``make signoff THREADS=7 G900_THREADS=7 ECO2_RECORD=--record
G900_RECORD=--record`` returned 0 after 62 min, with every flow stage
standing:

- The 850 MHz block read "SIGNOFF PASS warmouth_mtt_eco2: 29 passed; not
  applicable: frozen, antenna, levels, faults, record" and wrote its rows
  of ``runs/signoff.csv`` (51564db). Setup SS / TT / FF +24.2 / +204.5 /
  +271.4 ps, hold +29.2 / +20.0 / +8.6 ps (FF: ``req_valid`` to
  ``u_intake/ready_q_reg/D``), register clock pin slew 43.6 ps at TT
  (``u_slot_table/slot_seg[2011]_reg/CLK``, 0 of 8,096 pins over 60 ps),
  33.76 mW on the workload, static drop 2.59% (VSS) and 2.47% (VDD),
  46,328 placed cells.
- The grade read "SIGNOFF PASS warmouth_mtt_900: 30 passed; not
  applicable: antenna, levels, faults, record", its ``frozen`` check now
  against the 850 MHz block's final database; its figures and rows were
  those of run clean10 (section 4.4).
- ``make final-checks`` of the 850 MHz block passed: floorplan and
  utilization (48.3% over the L at the floorplan, 51.8% final), 16 scan
  chains traced and shifted, SLVT 13.6% of 46,328 cells, no shape on M8,
  M9, V7 or V8, reset outputs known. Hold buffers: 4,636 (72 on SRAM
  inputs, 1,916 scan links, 1,304 input ports, 1,344 flop to flop).
- ``make views`` of the 850 MHz block wrote its views and passed their
  checks: the hand-off SDC gave sign-off's 12 slacks within 1.0 ps, and
  the model check found every mode and corner within its bounds at the
  hand-off conditions and both off-points (worst optimism 0.2 ps, early
  clock-to-output of ``scan_out[12]``; worst pessimism 5.5 ps, input hold
  of ``scan_in[12]``).
- ``make g900-checks`` and ``make g900-views`` passed, the grade's model
  check within its bounds at the hand-off conditions and both off-points.
- Clock-tree record (``make clock-tree``), worst slew at SS: the grade
  99.0 ps on a tree net, 40.6 ps at register clock pins, 42.3 ps at clock
  gates, 28.1 ps at SRAM clock pins, meeting its four targets; the 850 MHz
  block, recorded and not judged, 120.1, 47.1, 39.1 and 28.7 ps, with
  82.7 ps of skew over its core registers at SS. ``make test-clock-tree``
  passed: its judged input with two nets made slow was rejected.

At 51564db, in the same clone, ``signoff run --release`` of each
configuration (7 cores each, side by side, 15 min) read "SIGNOFF PASS
warmouth_mtt_eco2: 30 passed; not applicable: frozen, antenna, levels,
faults" and "SIGNOFF PASS warmouth_mtt_900: 31 passed; not applicable:
antenna, levels, faults"; each ``record`` check passed 20 of 20 items
against ``runs/signoff.csv``.

6 Run clean12
=============

Run clean12 continued in the same checkout. It corrects the comment at the
descriptor fill in ``eco2/rtl.patch`` (1585e11), five lines as before, so
that no source line moves. Until then the flow's stamps chained every stage
from the RTL, and any change to the patch would have laid out both
configurations again from synthesis.

6.1 The flow restart and the comment
------------------------------------

``flow/scripts/restart.py`` (4d97cc7, 7920fd7) now lets the stages after
synthesis count the netlist that it writes, ``1_2_yosys.v`` without its
``src`` attribute lines, and ``1_2_yosys.sdc``, in place of the RTL. When
the synthesis inputs change, the later stages' results, logs and stamps
wait in ``held/``. The check before the next stage brings back each held
stage whose stamp still matches, in flow order, and dates them after the
new synthesis results. ``make -C flow test-restart`` (in ``make ci``) runs
five cases on a small made-up project. It failed when the attribute filter
was taken out (two cases), when the dating order was taken out, and when
``1_synth.sdc`` was counted (one case each).

- In a scratch clone, the new comment synthesized to run clean11's netlist
  and RTLIL, byte for byte once the clone's path in the source attributes
  was mapped back.
- In the clone, with the sources of run clean11, the old script read every
  stage of both configurations unchanged. The new script then recorded the
  stamps and read every stage unchanged, with both synthesis stamps equal
  to the old ones. A copy of both build folders was kept.
- First start, at 1585e11 with 4d97cc7's script: the 850 MHz block's held
  stages stood, and its base results were byte-identical to the copy,
  except the GDS, which ORFS streams again from the DEF on every make. The
  grade's netlist and ``1_2_yosys.sdc`` were unchanged too, but OpenROAD
  wrote two derate pairs of ``1_synth.sdc`` in another order. That file was
  then counted, so the grade's floorplan ran again, and the run was stopped
  in its tapcell step. Both build folders were restored from the copy, the
  script stopped counting ``1_synth.sdc`` (7920fd7), and the stamps were
  recorded again with run clean11's sources in place.
- Second start, at 7920fd7: each synthesis ran again and "restart: the
  netlist is unchanged, so 66 held results and logs stand". Every later
  stage read unchanged, and the ECO, clock pin and threshold-swap steps
  stood.

6.2 Sign-off
------------

``make signoff THREADS=7 G900_THREADS=7 ECO2_RECORD=--record
G900_RECORD=--record`` returned 0 after 62 min on run clean11's databases.
Both sign-off runs wrote rows of ``runs/signoff.csv`` equal to the
committed ones. The table gives their figures.

======================  ==============================  ==============================
Item                    850 MHz block                   Grade
======================  ==============================  ==============================
Sign-off                PASS, 29 passed                 PASS, 30 passed
Setup SS                +24.2 ps                        +41.5 ps
Hold FF                 +8.6 ps                         +9.2 ps
Power on the workload   33.76 mW                        35.22 mW
Placed cells            46,328                          45,893
SLVT share              13.6%                           12.5%
Hold buffers            4,636                           4,279
Hand-off SDC            12 slacks within 1.0 ps         12 slacks within 1.0 ps
Model check             6 modes and corners in bounds   6 modes and corners in bounds
======================  ==============================  ==============================

The own checks of both final layouts, both clock-tree records and
``make test-clock-tree`` passed as in run clean11 (section 5.2).

At 7920fd7, in the same clone, ``signoff run --release`` of each
configuration (7 cores each, side by side, 18 min) read "SIGNOFF PASS
warmouth_mtt_eco2: 30 passed; not applicable: frozen, antenna, levels,
faults" and "SIGNOFF PASS warmouth_mtt_900: 31 passed; not applicable:
antenna, levels, faults". Each ``record`` check passed 20 of 20 items
against ``runs/signoff.csv``.

6.3 The threshold-swap guard
----------------------------

The swap step reads ``slack_max`` on the output of each cell before it
swaps it, and skips the cell under 200 ps. A copy of the step with that
reading printed, run on run clean11's ``5_route_before_vt.odb`` at the
fast corner alone, made the step's 12 swaps and again read -999.7 ps by
``report_worst_slack -max`` after them. A second session loaded the same
database and extraction, made the 12 swaps in the same order by
``replace_cell`` with no path search, and read each cell's output before
its swap. Its 12 readings equalled the step's to the femtosecond, from
302.9 ps (``u_intake/_489_``, before its second swap) to 442.7 ps
(``input782``), and it too read -999.7 ps after the swaps. The figure
therefore needs no path search, only the swaps and the pin readings
between them. In run clean11's probe, which read the worst slack after
each swap and no pin, it stayed at +271.4 ps. Its cause was not traced further. Sign-off reads +271.4 ps of
setup at FF on the final database, above the guard's floor on every path.

7 Bench corrections
===================

The reset_fabric and registers runs failed at some seeds on release 1.2's
RTL and on release 1.4's alike (Testbench and Verification, section 7).
Both causes were read in a local Verilator build of release 1.4's bench
(``--binary --timing``, at ``-O0`` to shorten the compile, with a monitor
of the design's state added in a scratch copy). Both lie in the bench, and
``eco2/tb.patch`` now mends them in release 1.4's bench (cb847cc).

7.1 Requests in flight across a fabric reset
--------------------------------------------

After each fabric reset of its first phase, the run waits 400 cycles and
reads seven registers, then fails if a request accepted before the reset
is still open, 460 to 481 cycles after it. At the failing seeds the open
request was the last of three that each missed the descriptor cache. With
one miss open at a time (Specification, section 5.5), their reads went one
after another:

=====  ====================  ==============  =========================
Seed   Open request          Check at        Its last run
=====  ====================  ==============  =========================
4      tag 9b7               473 cycles      479 cycles after the reset
9      tag 0e0               469 cycles      481 cycles after the reset
18     tag 2d5, key 0x33c    460 cycles      484 cycles after the reset
=====  ====================  ==============  =========================

The monitor showed each step of those requests following a host-read
return within 5 to 12 cycles, and the scoreboard matched every run against
the reference model. With the wait raised to 1,000 cycles, the longest
time to the last run over the 150 resets of seeds 1 to 25 was 505 cycles.
The bench now waits up to 600 cycles more for the open requests before it
fails. The failure message, which read "requests accepted earlier_reads a
fabric reset did not complete", now reads "requests accepted before a
fabric reset did not complete".

7.2 Rights faults on a region with every right
----------------------------------------------

The registers run makes its rights faults with an access of the rights
that the region lacks. The region's rights are drawn with bit 0 set, so at
seeds 3, 4, 15 and 20 it granted all four, and the request asked for none.
The block then gave one run with no fault, as the Interface Specification,
section 4.3, requires, and the ``FAULT_OFFSET`` phase failed on "gave fault
0 ..., expected fault 3". The counters phase made the same request, which
only left fault 3 out there, since that phase counts at the ports. Where the
region grants every right, the bench now writes a copy of it under a new
key with rights 0x7 and asks for access 0x8.

7.3 Runs
--------

In the local build of the corrected bench, reset_fabric and registers
passed at seeds 1 to 25, and the twelve sign-off runs passed. Each change
was seen to fail when taken back alone: with the copy granting every
right, registers at seed 3 read "request key=0000083c ... access=8 ...
gave fault 0 with tag 000, expected fault 3", and with no extra wait,
reset_fabric at seed 4 read "requests accepted before a fabric reset did
not complete". The sign-off seeds are unchanged (5 and 7), and at both
the corrected code takes no other path than before. On release 1.2's RTL
the corrected bench fails the same six runs with the same first errors as
in section 2, and with the grade's RTL at 1.111 ns, reset_fabric and
registers pass at seeds 1 to 25.

In the clone pulled to cb847cc, ``make signoff THREADS=7 G900_THREADS=7
ECO2_RECORD=--record G900_RECORD=--record`` returned 0 after 63 min, every
flow stage standing. It read "SIGNOFF PASS warmouth_mtt_eco2: 29 passed"
and "SIGNOFF PASS warmouth_mtt_900: 30 passed", with coverage and the
default mutant draw as before (850 MHz block: 99.49% of lines, 99.06% of
branches, 30 of 30 and 20 of 20), rows of ``runs/signoff.csv`` equal to the
committed ones, and every own check, view check and model check passing as
in section 6.2. At cb847cc, ``signoff run --release`` of each configuration
(7 cores each, side by side, 17 min) read "SIGNOFF PASS warmouth_mtt_eco2:
30 passed; not applicable: frozen, antenna, levels, faults" and "SIGNOFF
PASS warmouth_mtt_900: 31 passed; not applicable: antenna, levels,
faults", each ``record`` check passing 20 of 20 items.
