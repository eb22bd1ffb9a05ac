==================================================
Release 1.3 work: the 900 MHz grade
==================================================

1 Plan of attack
================

The grade is release 1.2's function at 1111 ps (specification, section 14),
built from synthesis in a flow variant of its own (``flow/g900/config.mk``,
``build/g900/flow``, 7 threads) beside the release's, which stays as it was.
The order of work was:

1. The grade's limits, configuration and constraints, with the constraints
   derived from the release's by a script that fails on a release SDC that it
   does not know.
2. A trial synthesis and placement of the unpatched RTL at 1111 ps, to read
   which paths the RTL must take up.
3. The RTL patch for the four paths of the plan, checked by the locked bench,
   coverage, mutants and a lockstep run against release 1.2.
4. The clock tree, for slew, tried on the trial placement.
5. The timing ECO's clock arrivals at FF, found and fixed for the grade.
6. The full flow of the patched grade, then its sign-off run and the own
   checks (run g900_s7).
7. The free tree's trunk slew, mended after the tree, and ``make signoff``
   of all three configurations from an empty ``build/`` (run clean8).

2 Runs that decided something
=============================

2.1 Trial at 1111 ps before the patch
-------------------------------------

The unpatched RTL placed with every group positive on ideal clocks
(register +53.8 ps, SRAM inputs +100.5 ps). The same placement taken
through the release's tree settings hung all seven SRAM clock pins and four
clock gates on one leaf 227 um wide (1142 ps of slew), and hold repair
stalled there. The port groups that end at a clock gate's enable lost the
most once the tree was built: hold buffers of 120 to 180 ps sit on the
shared input nets, and the gates' clocks arrive ahead of the mean arrival
from which the input delays count. The patch therefore takes ``req_valid``
and ``run_ready`` off their gates' enables, as the plan says, and the two
register paths of the plan.

2.2 RTL patch
-------------

The patch (``g900/rtl.patch``, specification, section 14.2) adds 37
registers. In a lockstep run of release 1.2 and the patched RTL under the
locked bench, no port differed in any cycle of the 9 runs with a fixed
start. Logic depth by Yosys (levels, inverters not counted): line store to
``held_tail`` 26 to 20, line bank outputs to ``held_tail`` 25 to 19,
``req_valid`` and ``run_ready`` no longer reach a gate enable, and each hit
net behind the line bank address drives 9 loads in place of about 60.

2.3 Clock tree
--------------

The release's tree settings broke on the grade's placement, as in 2.1. The
tries below were made on the trial placement, with the grade's hooks, and
measured on placement and on global-route estimates (worst slew in ps at
SS: tree nets / balance buffers / gates / register pins / SRAM pins).

=========================================  ===========================  ============
Try                                        Global route estimate        Hold buffers
=========================================  ===========================  ============
Release settings                           1142 ps on one leaf          stalled
Gates clustered within 40 um, SRAM pin     not routed (placement:       2,623
buffer                                     125 / 36 / 78 / 44 / 27)
With SRAM repeaters, port buffer, buffers  239 / 68 / 27 / 52 / 29      2,623
across SRAMs
With channel groups (chosen)               92 / 43 / 44 / 54 / 30       2,906
=========================================  ===========================  ============

The nets that stayed long joined two SRAM channels: the SRAMs block M4 and
the return bus fills M6 over the lower leg, so such a net is routed over the
banks, about 270 um of wire for a 48 um gap. The channel groups give the
registers of a gate in such a channel a tree of their own from a buffer at
the channel's mouth.

On the patched placement the same settings made 62 delay buffers in the
tree builder's balancing, against the release's 21, and put the clock
gates with channel groups last. The mean arrival, from which sign-off
counts the port delays, moved to about 474 ps, and ``hrd_rsp_valid`` to the
return gate's enable missed by 20.7 ps after the tree. A buffer of the
builder's own type beside such a gate removes the two levels that the
builder added behind it: the target fell to 428 ps, that path to +29.1 ps
and hold buffers from 3,361 to 1,980 after the tree. This change was made
after the grade's run below had built its tree, so that run does not have it.

Run g900_s7 missed the tree-net target on the last branch nets of the free
register tree (``clknet_2_*_0_clk_core_regs``, 127.3, 112.5 and 107.0 ps
extracted at SS). The builder leaves each of their four BUFx12f drivers at
its branch point, at one corner of the 10 to 17 leaf buffers that it
drives, 47 to 66 um from the furthest; two of them stood together. On that
run the extraction read 1.15 to 1.24 times the placement estimate on these
nets, so a placement estimate of about 80 ps holds the target. The tries
below were made on the patched placement with the gate buffer above
(commit 6d9e4cc), placement estimate at SS in ps, nets 2_0 / 2_1 / 2_2 /
2_3 and the net above them:

===========================================  ================================
Try                                          Placement estimate
===========================================  ================================
As built (6d9e4cc)                           67 / 97 / 102 / 103, above 30
Moved to the centroid of its loads if that   72 / 97 / 80 / 106 (one moved)
lies over 20 um away, after the repair
Moved to the centre of the loads' box,       67 / 127 / 98 / 83, above 52
after the repair
Centroid, no repair (in place)               65 / 88 / 79 / 82, above 48
BUFx24 in place, no repair                   57 / 77 / 82 / 87
Centroid and BUFx16f, no repair              58 / 76 / 68 / 72
Centroid and BUFx24, no repair (chosen)      53 / 68 / 60 / 66, above 48
Chosen, in the flow, after the repair        53 / 67 / 61 / 67, above 48
===========================================  ================================

The chosen setting (``CTS_TRUNK_*``, commit 33603a7) moves a tree buffer
that drives eight clock buffers or more, the furthest over 40 um away, to
their centroid and makes it a BUFx24. After the tree, setup read +11.0 ps
and the repair added 1,805 hold buffers (1,980 without it). On global
routes the four nets read 58 / 77 / 84 / 68 ps against 72 / 133 / 118 /
109 before, with no overflow and setup +0.2 ps on the estimate. The worst
tree net estimated after the tree is then a gate buffer's net to two
channel groups (``u_region_check/s2_gclk``, 79 ps on placement, 88 on
global routes), a net of the kind that extracted below its estimate on run
g900_s7 (the clock port's, 61 ps on placement and 48 extracted).

2.4 Clock arrivals of the timing ECO at FF
------------------------------------------

On release 1.1's database the ECO's view put every clock_core sink about
20 ps late at FF (median 20.3, worst 28.7 ps against sign-off). It timed
every net on the global-route estimate, which carries 5,549 fF of clock
wire against 4,655 fF extracted (the clock port's net nearly double). The
hold pass on the extraction already matched sign-off to 0.0 ps. A second
fault: after the clock nets were mended, single-pin slew reads kept the
delays from before the mending below the mended cells. With
``ECO_EXTRACTION=1`` (the grade) the ECO times the nets that it leaves alone
on the database's own extraction, read at each corner, and updates timing in
full after the mending. On a trial of the release's first pass the ECO's FF
arrival came within 0.4 ps at the median (9.6 worst) of the routed result,
and FF hold after routing read 10.8 ps against 4.7 ps. Unset, the script
writes a byte-identical database.

2.5 Full run of the patched grade (run g900_s7)
-----------------------------------------------

The patched RTL went from synthesis to the timing ECO at 7 threads in
``build/g900/flow``, with the flow settings of commit 5195e43 (before the
gate buffer of 2.3) and the timing ECO of 07b1cc1. Detailed routing took 67
minutes and ended clean, with the machine shared by a release rebuild and
CI. The ECO's first pass timed on
the extraction (2.4): before repair it read -6.4 ps of setup and -23.1 ps of
hold, and it added or changed 875 cells. The hold pass on the extraction of
its result found nothing to repair (setup +2.8 ps with the SRAM reads at
300 ps, hold +12.7 ps). Its second routing pass, which reroutes every signal
wire even with no change, was stopped unfinished to leave time for the
sign-off run, so the database below is the ECO's first-pass result
(``eco/6_final`` before the second pass, copied to
``build/g900/snap_prehold``). It holds the same netlist and placement as the
second pass would.

A copy of ``signoff/warmouth_mtt_900.toml`` pointed at that database read:

    SIGNOFF FAIL warmouth_mtt_900 (not signed off): 29 passed; failed: slack,
    record; not applicable: antenna, levels, faults
    fail setup/func/SS: -0.005476 ns (at least 0), hrd_rsp_valid to
    u_host_read/u_return_gate/ENA; 1 of 25370 endpoints miss

``record`` fails because ``runs/signoff.csv`` has no row for the grade yet.
``frozen`` passed: the ports, pins, pin order and outline are release 1.2's.
The one missing path is the one that the gate buffer of 2.3 takes to
+29.1 ps after the tree.

2.6 make signoff from an empty build (run clean8)
-------------------------------------------------

Run clean8 is a clean clone of commit 33603a7 with an empty ``build/``, in
which ``make signoff G900_RECORD=--record`` was started at 16:19. It built
the release (release 1.1's database and its timing ECO) and the grade from
synthesis, side by side at 8 and 7 threads: the release's flow and ECO
ended at about 18:17, the grade's at 18:37. ECO 1's target then ran the
release's timing ECO a second time (18:19 to 19:24), because the ECO's
stand check never matched: it read its stamp through ``$$$$(cat ...)``,
which the shell took as its process number. The run was stopped at 19:24,
once that ECO had ended, the check was mended (3fac243), and ``make
signoff`` was started again in the same checkout. It found both flows and
the release's ECO standing, built ECO 1 and read "SIGNOFF PASS
warmouth_mtt: 30 passed" and "SIGNOFF PASS warmouth_mtt_eco1: 31 passed",
but ``release-rebuild-check`` failed on one file of 17: ``base/6_final.sdc``
held its two pairs of library-cell derates in the other order from release
1.2's build. OpenROAD's ``write_sdc`` orders them differently from run to
run, so the check now hashes each run of such lines sorted (9357606), and
the clean8 results then matched all 17 files. The run was stopped at 20:02
and started a third time at ca7607a, which also starts the grade's sign-off
run as soon as ECO 1 stands; it found everything built standing but the sign-off
runs, checks and views, and returned 0 after 1 h 25 min, with "SIGNOFF PASS
warmouth_mtt: 30 passed", "SIGNOFF PASS warmouth_mtt_eco1: 31 passed" and
"SIGNOFF PASS warmouth_mtt_900: 30 passed" (the grade's ``record`` row
written by that run and committed as dc8b1eb), and every own check, view
check and model check passing. From 16:19 to 21:27 the three starts took
5 h 8 min of wall time. ``signoff run --release`` of each configuration at
dc8b1eb, in a clone that used run clean8's ``build/``, read SIGNOFF PASS
for all three (30, 31 and 31 checks passed, in 25 to 29 minutes each, side
by side).

The grade's tree was built
with the trunk move of 2.3: the four trunk buffers moved 24 to 51 um and
became BUFx24, and the tree's repair added 1,805 hold buffers, as in the
try. Detailed routing took 51 minutes. The grade's flow, from synthesis to
the ECO's GDS, took 2 h 18 min.

The timing ECO's first pass read, on the extraction with the SRAM reads
designed to 300 ps, -91.5 ps of setup and -14.3 ps of hold before repair,
and changed 942 cells. Its hold pass on the extraction of the routed result
read setup +18.6 ps and hold +9.5 ps, found one endpoint under its 10 ps
margin and changed nothing, so the first pass's database stood and only its
GDS was written (``ECO_HOLD_KEEP_UNCHANGED``).

While the release's chain was still running, a sign-off run of the grade's
database with its own output folder (``build/signoff/g900_early``, not
recorded) read "SIGNOFF FAIL warmouth_mtt_900: 29 passed; failed: frozen,
record": ``frozen`` had no ECO 1 database to compare with yet, and no grade
row was recorded. Every other check passed, slack included.

3 Worst SS path of each group
=============================

The worst setup slack of each group at SS, in ps, is listed below. Release
1.2's column is its sign-off extraction at 1176 ps. The grade's columns are
at 1111 ps: placed with ideal clocks (before and after the RTL patch), after
the tree with placement estimates, and routed with sign-off's extraction
(run g900_s7, and run clean8 with the trunk move of 2.3, the last column).
The unpatched RTL was placed but not routed.

==============  ============  ==========  ==========  ==========  ==========  ==========
Group           Release 1.2   Unpatched,  Patched,    Patched,    Patched,    Patched,
                (850 MHz)     placed      placed      tree        routed      routed
                                                                  (g900_s7)   (clean8)
==============  ============  ==========  ==========  ==========  ==========  ==========
desc_read              195.3       309.3       280.5         6.8        68.3       116.3
line_tag_read          208.0       234.1       218.9       173.6       203.2       191.4
line_bank_read         112.2       121.9       149.9       175.0       112.1        95.5
sram_inputs             50.7       100.5       150.8        52.8        57.8        54.7
merge_loop             201.5       221.7       227.6       151.9       124.9       122.8
request_in              40.5       332.6       343.3       118.8        52.7       109.9
request_out            237.4       159.0        45.4        55.3        60.2        56.1
runs_in                 63.7       277.7       326.6        57.7        69.8        73.0
runs_out               260.4       147.8       160.1       170.5       173.9       168.8
hrd_req_in             170.3       319.8       318.4       114.4        33.9       176.4
hrd_req_out            379.4       214.6       173.3       182.7       165.5       160.2
hrd_rsp_in              83.2       262.4       146.3       -20.7         2.8        54.5
hrd_rsp_out            192.7        85.3        68.8        77.1        75.5        67.1
ahb_in                1000.1      1174.7      1160.2       929.9       926.8       927.5
ahb_out                890.5      1017.7      1006.2       988.8       980.0       976.6
core_to_fabric         265.8       556.8       578.5        70.2        74.3       128.9
fabric_to_core         930.3       905.2       913.9       913.0       921.3       920.0
register                38.9        53.8       137.7        19.8        17.0        18.6
==============  ============  ==========  ==========  ==========  ==========  ==========

The patch took the register group from +53.8 to +137.7 ps and the SRAM
inputs from +100.5 to +150.8 ps on the placement, and ``request_in`` and
``runs_in`` no longer end at a gate enable. After routing, the register
group reads +17.0 ps (``issue_valid`` to ``issue_line``, through a hold
buffer of the scan link) and every path after an SRAM read keeps 60 ps
(``desc_read`` +68.3 ps, the closest). ``hrd_rsp_in`` (+2.8 ps here, -5.5 ps
in sign-off's own session) is the gate enable of 2.3. In run clean8, with
the gate buffer and the trunk move, that path reads +150.1 ps at TT in
sign-off and no longer leads the group at SS: ``hrd_rsp_in`` is +54.5 ps
on a return data register, ``desc_read`` +116.3 ps and ``register``
+18.6 ps (``issue_valid`` to ``issue_line`` again), which is the grade's
worst setup path.

4 Clock tree
============

``make clock-tree`` on runs g900_s7 and clean8, worst slew in ps at SS,
against release 1.2 (run clean6):

===================  ============  ==========  ==========  ======
Kind of pin          Release 1.2   g900_s7     clean8      Target
===================  ============  ==========  ==========  ======
Tree net             246.7         127.3       77.6        100
Register clock pin   58.2          43.4        39.8        60
Clock gate CLK       28.7          32.6        39.0        60
SRAM clock pin       76.7          27.2        27.4        60
===================  ============  ==========  ==========  ======

Run g900_s7 missed the tree-net target on the free tree's trunk
(``clknet_2_3_0_clk_core_regs``, a BUFx12f with 14 to 17 loads). With the
trunk move of 2.3, run clean8 meets all four targets at SS, and its worst
tree net is 73.9 ps at TT and 73.2 ps at FF. ``make clock-tree`` in run
clean8's ``make signoff`` gave these figures, as did a reading on the
extraction of the grade's early sign-off run (2.6). Insertion delay and skew in func mode, late rising arrival
in ps:

======  ====================  =============  =============  =============
Corner  Sinks                 Release 1.2    g900_s7        clean8
                              mean / skew    mean / skew    mean / skew
======  ====================  =============  =============  =============
SS      core registers        363.7 / 125.0  465.3 / 75.3   422.4 / 101.5
SS      SRAMs                 303.2 / 35.7   430.8 / 58.6   392.6 / 66.8
SS      port registers        323.5 / 70.0   443.5 / 60.3   408.4 / 54.9
SS      clk_fabric registers  189.4 / 17.3   196.9 / 12.8   196.8 / 12.5
FF      core registers        217.8 / 104.5  292.5 / 47.7   266.8 / 62.6
FF      SRAMs                 179.2 / 21.7   260.1 / 30.8   243.4 / 39.6
FF      port registers        198.1 / 50.8   282.2 / 43.9   260.9 / 37.9
FF      clk_fabric registers  109.7 / 17.3   117.8 / 13.9   117.7 / 13.7
======  ====================  =============  =============  =============

The grade's tree is about 60 ps deeper than the release's at SS in run
clean8 (100 ps in run g900_s7, with the builder's 62 delay buffers, 2.3).
Its clock power is 2.87 mW in run clean8 (3.19 mW in g900_s7) against
2.43 mW. The port registers lie within 44.2 ps of the mean arrival at SS
(sign-off ``clocks``, window 55.6 ps).

5 Hold buffers, power, drop and utilization
===========================================

Hold buffers by class (``make hold-buffers``: buffer chains that start
with a cell that the repair named ``hold*``), release 1.2 against runs
g900_s7 and clean8:

=============  ===========  =======  ======
Class          Release 1.2  g900_s7  clean8
=============  ===========  =======  ======
SRAM input     0            48       84
Scan link      1,511        1,936    1,953
Input port     765          1,302    1,219
Flop to flop   844          1,391    1,455
Total          3,120        4,677    4,711
=============  ===========  =======  ======

Every class grows. The gate buffer and the trunk move cut the hold
buffers that the tree's repair reported inserting (1,805 in run clean8,
1,980 with the gate buffer alone and 3,361 with neither, section 2.3), but
the global-route repair and the timing ECO added more than in the release,
so the final count stands near run g900_s7's. By stage, cells named
``hold*`` in run clean8's databases:

=======================  ===========  ======
Stage                    Release      Grade
=======================  ===========  ======
After the tree           2,247        2,628
After global routing     (not read)   3,013
Final (timing ECO)       2,531        3,538
=======================  ===========  ======

The causes were not separated by a run. The figures that bear on them:

- SRAM inputs: the SRAM clock pins lead the core registers by 29.8 ps at
  SS and 23.4 ps at FF in the grade, against 60.5 and 38.6 ps in release
  1.2 (section 4), and their inputs need about 50 ps of hold at every
  corner, so the smaller lead leaves their inputs short.
- Flop to flop and scan links: the core registers' insertion delay at FF
  is 266.8 ps against 217.8 ps, so the part of each clock path that is not
  common to launch and capture is longer, and the clock derates take more
  of the hold slack on it. This is reasoning from the tree's figures.
- Input ports: the port registers' mean arrival at FF is 260.9 ps against
  198.1 ps; the input delays count from the mean arrival, so this class
  follows the spread of the port registers around it (37.9 ps at FF
  against 50.8 ps), which does not explain the growth by itself. Its
  cause is open.

Sign-off's figures of runs g900_s7 and clean8 against release 1.2 (slacks
in ps):

=========================  =====================  =====================  =====================  ========
Figure                     Release 1.2            g900_s7                clean8                 Bound
=========================  =====================  =====================  =====================  ========
Power on the workload      33.04 mW               35.46 mW               35.15 mW               36.0 mW
Clock power                2.43 mW                3.19 mW                2.87 mW
Static drop at SS, worst   2.52% (VSS)            2.69% (VSS)            2.69% (VSS)            3%
Setup SS / TT / FF         38.9 / 192.4 / 257.4   -5.5 / 109.0 / 169.5   18.6 / 150.1 / 206.9   0
Hold SS / TT / FF          30.3 / 17.9 / 8.6      27.0 / 19.1 / 12.7     31.2 / 18.6 / 9.5      0
Shift setup SS             1000.5                 921.3                  891.3                  0
Placed cells               43,501                 45,754                 45,743
SLVT share                 14.0%                  12.2%                  12.2%                  35%
Utilization over the L     50.6%                  51.6%                  51.5%
=========================  =====================  =====================  =====================  ========

In run clean8 the drop on VDD is 2.60%, both worst at the line banks.

6 Layout
========

Both pictures are written by ``make g900-pictures`` (with
``flow/scripts/layout_image.py``) from run clean8's databases: release 1.2
(ECO 1's database, rebuilt there) on the left, the grade on the right.

.. image:: g900_placement.png

.. image:: g900_layout.png

The grade keeps the release's floorplan, power grid and M7 feed points, and
its placement follows the release's, with 677 more cells placed (39,025
against 38,348 without fill, decap and tap cells) and 45,743 cells in the
final database against 43,501.

7 The 850 MHz release
=====================

Run clean7 was a clean clone of 5195e43 (after the grade's tree hooks were
added) with an empty ``build/``. ``make -C flow eco`` rebuilt release 1.1's
database from synthesis, at 8 threads, and ``release-rebuild-check``'s
script found the synthesized netlist, the final DEF, netlist, SDC and GDS of
the base variant and of the timing ECO, and the scan chains, the same as in
the manifest of release 1.2's build. ECO 1 was not rebuilt in that run.

Run clean8 (2.6) rebuilt all three from an empty ``build/`` at 33603a7,
with the grade's hooks, ``ECO_EXTRACTION`` and ``ECO_HOLD_KEEP_UNCHANGED``
in the scripts and set by the grade alone. The release's timing ECO ran
twice there, and ECO 1 was built on the second result. All 17 files of the
manifest (base, timing ECO, ECO 1's synthesis, record and final files)
matched release 1.2's build, the three SDC files with their library-cell
derates sorted (2.6). The release's and ECO 1's sign-off runs read SIGNOFF
PASS with the same figures as release 1.2's (run clean6): setup +38.9 /
+192.4 / +257.4 ps and hold +30.3 / +17.9 / +8.6 ps at SS / TT / FF on
ECO 1's database, power 33.04 mW, drop 2.52% on VSS.

8 What failed or went unchecked
===============================

- Run g900_s7 failed sign-off on one setup path (-5.5 ps) and on
  ``record``, and missed the tree-net target (127.3 ps). Run clean8 holds
  neither miss (sections 2.6 and 4).
- In run clean8, ``make signoff`` was started three times in the same
  checkout (2.6): the first run was stopped after the stand-check fault had
  run the release's timing ECO twice, and the second after the release
  rebuild check had failed on the order of the SDC's derates. So
  ``make signoff`` has no single time from an empty ``build/`` at the
  release commit.
- The hold-buffer growth (section 5) was not separated into its causes by a
  run, and the cause of the input-port class is not known.
- The grade's early sign-off run of 2.6 was read before ECO 1's database
  existed, so its ``frozen`` check could not run; the grade's sign-off run
  in ``make signoff`` compares with ECO 1's database.
- The seeded mutant draws on the patched RTL left survivors (seed 11: 29 of
  30, control 17 of 20; seed 23: 28 of 30, 19 of 20; seed 37: 29 of 30, 20
  of 20; drawn through a private copy of the configuration on the same
  patched sources, before run g900_s7). Seed 11 no. 99 (``waiting[4]`` not cleared
  by a fill, in the slot table) is new to the draws and survives on release
  1.2's RTL too; by reading it could corrupt a fill when a join owner is
  granted a second read while its joiner waits, which no test reaches.
  Seed 37 no. 22 (``page_unit[11]`` forced low) matters only for a page
  shift of 23, which the bench never uses. The bench is locked for this
  job.
- Release 1.2's clock tree is not held to the grade's tree targets (246.7 ps
  on a trunk net and 76.7 ps on the SRAM clock pins at SS).
