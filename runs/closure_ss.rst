=====================================================
Closure at the slow corner: supply drop, reads, hold
=====================================================

1 Starting point
================

Sign-off run 5 of the ECO 7 database (flow of commit 9f95288, RTL 2f3d524)
passed every check with the limits of that day. The locked limits then added
the outline goal (``die_area_um2`` at most 37,946 um2) and moved the static
drop to the closing corner (``power.corner = "SS"``). The ECO 7 database was
judged again with ``signoff run --only power,ir`` under the new lock:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 368 s
           fail drop/VDD: 3.2646 % (at most 3), 20.6 mV at u_desc_cache/desc_hi/macro (236.908, 110.688)

VSS read 2.52% (15.9 mV at ``line_bank2``). The map of that run
(``ir_map_ss_before.png``) puts the two worst VDD tiles at x = 200 to 240 um,
over the descriptor pair. The VDD straps on M7 stand at x = 10 + 40k um, so
the last one is at 210 um and the next would be outside the die. The right
partial column of tiles (240 to 246.4 um) and the 36 um beside it had no VDD
strap of their own.

The worst setup path of each group at SS (``make -C flow path-groups``, the
run's own SS extraction) showed the paths after a read of the line banks
below the 60 ps that the specification (section 10.2) asks of every path after
an SRAM read:

.. code-block:: text

   line_bank_read  52.4 ps  line_bank3/macro/rd_out[45] -> u_splitter/held_tail[1]_reg/D
     clock: clkbuf_leaf_11 -> 7 x BUFx2 (clkbal7574..7579, 7671) -> BUFx12f -> 65.5 ps of wire -> line_bank3 clk at 372.9 ps
   sram_inputs     13.6 ps  u_host_read/return_valid_reg -> line_bank1/macro/addr_in[6]
     four BUFx2 hold buffers in the path (hold16630, hold10255, hold22944, hold16631)

The tree stage had hung the SRAM clock pins on a register leaf up to 83 um
away, and the branch balancing then delayed them like any register branch,
to the 90th percentile of the branch arrivals. The SRAMs were thus clocked
as late as the latest registers, which took time from every read and forced
hold buffers onto every SRAM input.

The hold buffers of the final netlist, counted by ``make -C flow
hold-buffers`` (every instance that the repairs named ``hold*``, followed
through its chain to the loads and back to the source):

======================  ==============  ==============
Class                   Base, run 2     ECO 7 (run 5)
======================  ==============  ==============
SRAM inputs             927             939
Scan links              1,802           6,676
Input ports             3,326           3,602
Flop to flop            2,274           3,830
Total                   8,329           15,047
======================  ==============  ==============

The earlier figure of 12,242 came from the repair logs. The netlist holds
more, because the flow's global-route repair also inserts hold buffers. Of
the input-port buffers, 2,745 sat on ``hrd_rsp_data``: at FF the return
registers were clocked 46 ps after the mean arrival that the port budgets
count from, and each bit took five to six BUFx2.

2 Correlation of the hold estimate
==================================

The ECO repairs hold on the global-route estimate. On the ECO 7 database the
estimate's hold slack at FF was set against the extraction of sign-off run 5
for every endpoint under 60 ps (estimate minus extraction, ps):

=============  ======  ======  ======  ======  ========  ======
Endpoints      Count   Min     1%      Median  99.9%     Max
=============  ======  ======  ======  ======  ========  ======
Scan inputs    7,925   -10.4   -3.6    +0.9    +10.8     +17.7
Data inputs    5,310   -13.8   -9.5    +2.6    +18.1     +22.5
Other          458     -29.0   -25.5   -9.5    +8.8      +8.8
=============  ======  ======  ======  ======  ========  ======

A positive difference is slack that the estimate promised and the
extraction did not give. The cause is on the clock side: the estimate put
the register clock arrivals at FF 18 ps late at the median (7.5 to 25.9 ps
between the 1st and 99th percentiles), and the SRAM clock pins 37 to 40 ps
late, all on long wires. The ECO's margin of 25 ps covers the largest
difference, 22.5 ps, so it stays.

An attempt to close the gap at its cause failed. The routed clock nets were
extracted (``extract_parasitics`` with the kit's rules; on its own this
extraction equals sign-off's to 0.0 ps on every endpoint) and read over the
global-route estimate. ``read_spef`` in this OpenROAD replaces the parasitics
of every net, so the data nets lost their wires and the hold slack fell by up
to 85 ps. A repair on the extraction of the routed database would need a
second detailed route in the ECO, and was not tried.

3 Fixes
=======

Supply grid
-----------

``flow/hooks/pdn.tcl`` adds one VDD strap on M7, 0.544 um wide, 3 um inside
the core's right edge (x = 242.27 um). The feed list of
``make power-sources`` then has a VDD point in each of the three tiles of the
right partial column that the straps reach (25 VDD and 21 VSS points), one a
rail in every tile, all on the M7 straps. The lower leg keeps its M6 tracks.

SRAM and return-bus clocks
--------------------------

``flow/hooks/clock_balance.tcl`` now keeps the SRAM clock pins in groups of
their own on each leaf and balances them 50 ps ahead of the domain's target.
Their buffers stand at the SRAM pins, so that the leaf drives the long wire
and each macro sees a short one. The registers that take ``hrd_rsp_*``
through buffers only (518) are balanced 40 ps ahead, which keeps them inside
the window that sign-off's ``clocks`` check gives port registers around the
mean arrival.

Hold cells
----------

The platform's don't-use pattern ``*xp*`` also barred the kit's hold buffers
HB1xp67 to HB4xp67. The tree stage and the ECO free them for their hold
repairs, which choose the buffer with the most delay for its area. At FF an
HB4xp67 gives about 34 ps at a light load, where a BUFx2 gives 12.8 ps,
for 1.4 times its area.

Trial at the tree stage
-----------------------

The tree stage of the run-2 placement, rerun with each change:

=====================================  =======  =======  =======  =======  ======
Tree stage                             SRAM     Scan     Input    Flop to  Total
                                       inputs   links    ports    flop
=====================================  =======  =======  =======  =======  ======
As in run 2                            891      1,445    3,236    1,576    7,148
SRAMs and return bus early             635      1,464    2,183    1,168    5,450
Also SRAM buffers at pins, HB cells    0        1,330    705      654      2,689
=====================================  =======  =======  =======  =======  ======

The tree stage's own repair then left its worst setup path at
``u_host_read/u_return_gate/ENA`` with +10.9 ps on the placement estimate:
the return bus's gate is now clocked earlier, and the enable from
``hrd_rsp_valid`` has that much less time.

4 Result
========

Runs
----

Run clean3 was ``make signoff`` from a clean checkout of 9805e27, which
holds the grid, clock and hold-cell changes, at 8 threads. Its sign-off run
passed every check except ``record``, since its figures had left those of
run 5. Its paths after a line-bank read, though, read +43.2 ps at SS:

.. code-block:: text

   line_bank_read  43.2 ps  line_bank1/macro/rd_out[124] -> u_splitter/held_tail[0]_reg/D
     line_bank1 clk at 297.1 ps (372.9 ps in run 5), rd_out 536.9 ps, D 1384.9 ps

The SRAMs were clocked 76 ps earlier, but the compare behind the read had
come out of the ECO slower (848 ps against 773 ps), because the ECO's setup
repair saw the read at 240 ps and let the path be. The ECO (``eco.tcl``) and
its hold pass now derate the SRAM arcs to a 300 ps read, so that their
margins apply on top of the specification's 60 ps. The same ECO also
repairs hold only to the flow's 15 ps on its estimate, and the new hold
pass (``eco_hold.tcl``) reads the ECO's routed result with the extraction of
its final report, which equals sign-off's on every endpoint, and repairs
hold to 10 ps. In run clean4 it found 29 endpoints under 10 ps (the worst
at +4.5 ps) and mended them with 5 hold buffers and one resize, before a
second detailed route ended with no violation.

Run clean4 took clean3's base stages (unchanged in content at fc71b43) and
redid the ECO and its hold pass at 8 threads. Its ``make signoff`` ran
sign-off with ``--record``, which read **SIGNOFF PASS** (29 checks passed;
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, and
``record`` not applicable while recording) and renewed ``runs/signoff.csv``.
Every own check of ``make final-checks`` and every view check passed.
After the renewed record was committed (5d25758, release 1.0), a pull into
the same checkout and ``make signoff`` found the ECO standing and returned 0
in 28 minutes, its sign-off run at SIGNOFF PASS with 30 checks, ``record``
included. ``signoff run signoff/warmouth_mtt.toml --release`` on the same
database read "SIGNOFF PASS warmouth_mtt: 30 passed; not applicable: frozen,
antenna, levels, faults".

Figures
-------

The figures of the three databases are given below, each from its whole
sign-off run (SS extraction for the path groups, ``make -C flow
path-groups``).

==================================  ============  ============  ============
Figure                              ECO 7, run 5  clean3        clean4
==================================  ============  ============  ============
Static drop at SS, VDD              3.26%         2.43%         2.43%
Static drop at SS, VSS              2.52%         2.52%         2.52%
Setup WNS func SS                   +13.6 ps      +41.7 ps      +38.9 ps
Hold WNS func FF                    +11.0 ps      +10.9 ps      +9.2 ps
Worst clock-pin slew, TT            57.4 ps       59.7 ps       55.7 ps
Paths after a descriptor read       +153.8 ps     +191.7 ps     +195.7 ps
Paths after a ``line_tag`` read     +137.7 ps     +207.6 ps     +207.7 ps
Paths after a line-bank read        +52.4 ps      +43.2 ps      +112.2 ps
Paths into the SRAMs                +13.6 ps      +49.1 ps      +51.1 ps
Merge loop                          +215.0 ps     +206.6 ps     +202.2 ps
Hold buffers, final netlist         15,047        8,951         3,114
Placed cells                        55,338        49,179        43,342
Cell area                           7,390 um2     7,194 um2     6,598 um2
Power on the workload               33.7 mW       33.1 mW       33.0 mW
==================================  ============  ============  ============

The ECO 7 drop is that of the ``--only power,ir`` run under the new lock;
run 5 itself was judged at TT. The hold buffers of clean4 by class:

======================  ============  ============
Class                   ECO 7         clean4
======================  ============  ============
SRAM inputs             939           0
Scan links              6,676         1,511
Input ports             3,602         765
Flop to flop            3,830         838
Total                   15,047        3,114
======================  ============  ============

Worst SS setup path of each group on the clean4 database, with its three
largest stages:

================  ========  ==================================  ====================================
Group             Slack     Start, end                          Largest stages
================  ========  ==================================  ====================================
desc_read         +195.7    desc_lo rd_out[90],                 OR5x1 66.7, XOR2x2 55.1,
                            u_intake/u_skid_gate/ENA            AND5x1 46.5
line_tag_read     +207.7    line_tag rd_out[36],                OR5x1 85.0, BUFx3 76.9, OR3x1 57.3
                            u_slot_table/issue_wanted[2]
line_bank_read    +112.2    line_bank0 rd_out[15],              MAJx2 61.4, AO221x1 60.2,
                            u_splitter/held_tail[0]             AO32x1 48.8
sram_inputs       +51.1     u_host_read/return_valid,           OR4x2 105.0, AO21x1 104.7,
                            line_bank3 addr_in[4]               OA22x2 62.2
merge_loop        +202.2    u_splitter/open_valid,              NAND2x1 91.0, BUFx3 74.7,
                            u_splitter/run_len[14]              OA22x2 71.8
request_in        +37.2     req_valid, u_intake/u_s0_gate/ENA   see the report
runs_in           +60.1     run_ready,                          see the report
                            u_counters/u_fault_event_gate/ENA
hrd_req_in        +166.4    hrd_req_ready, u_out_gate/ENA       see the report
hrd_rsp_in        +79.3     hrd_rsp_valid, u_return_gate/ENA    see the report
request_out       +243.6    core reset synchronizer, req_ready  see the report
runs_out          +266.6    core reset synchronizer, run_valid  see the report
hrd_req_out       +385.5    core reset synchronizer,            see the report
                            hrd_req_valid
hrd_rsp_out       +199.0    core reset synchronizer,            see the report
                            hrd_rsp_ready
ahb_in            +1015.7   ahb_hwdata[1], command hold gate    see the report
ahb_out           +900.4    fabric reset synchronizer,          see the report
                            ahb_hrdata[20]
core_to_fabric    +262.3    scan_en, u_ahb_regs data_word[3]    see the report
fabric_to_core    +940.1    fabric reset synchronizer,          see the report
                            its core-side synchronizer
register          +38.9     u_line_store/ls_seg[76],            see the report
                            u_splitter/held_tail[1]
================  ========  ==================================  ====================================

Every path that starts at an SRAM output shows more than 60 ps. The worst
path of the block, +38.9 ps, starts at a register. The full report of each
group is ``build/reports/path_groups_SS.txt`` of the run; ``path-groups``
fails where a path after a read has less than 60 ps, and it failed on the
ECO 7 database (+52.4 ps).

5 What failed or went unchecked
===============================

* The correlation attempt of section 2 failed, and the margin on the
  global-route estimate was not changed. The hold pass on the extraction
  closes the gap instead.
* The hold pass removes every signal wire and routes the block again from
  its global routes, since a detailed route around the old wires stopped on
  pins that lost their access points (DRT-1231, in a trial on the ECO 7
  database). The extraction that the pass reads is therefore not the final
  one, and the 10 ps margin has to cover the difference. Sign-off read
  +9.2 ps at FF.
* The tree-stage trial of section 3 ran on the run-2 placement only. Runs
  clean3 and clean4 share one placement, so the effect of the grid change on
  placement was not judged apart.
* The paths into the SRAMs gained the most from the removed hold buffers,
  and the worst port path is now ``req_valid`` to ``u_intake/u_s0_gate/ENA``
  at +37.2 ps. Neither is held to the 300 ps read, since neither starts at
  an SRAM output.
* The worst register clock pin read 55.7 ps at TT against sign-off's
  60 ps; clean3 read 59.7 ps on the same pin.
