==================================
First full pass to GDS and sign-off
==================================

1 Flow
======

The RTL of commit 2f3d524 (``NUM_SLOTS`` 20) was taken from synthesis to GDS
on the rectangle outline with the notch kept out, and then through the whole
``signoff run`` in both modes. Three steps are new in this pass. The 16 scan
chains are stitched after the first global placement
(``hooks/scan_stitch.tcl``). The clock tree is built on M5 wire estimates
with BUFx12f, the SRAM clock pins are moved from the macro tree onto the
nearest register leaf, and the gated and free branches are brought to one
mean arrival (``hooks/cts_pre.tcl``, ``cts_post.tcl``, ``clock_balance.tcl``).
The routed database is then repaired by ``scripts/eco.tcl`` in the ``eco``
variant, whose GDS is the one signed off. Every run used 8 threads.

2 Runs
======

Four databases were routed. The table below gives the flow's own figures
for each, followed by the sign-off figures where a sign-off run read them.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 1        Run 2        ECO 1        ECO 2
=================================  ===========  ===========  ===========  ===========
Chains stitched                    by location  by branch    as run 2     as run 2
Branch balance                     none         142 buffers  as run 2     as run 2
Setup WNS after the tree (ps)      +5.5         +34.1        n/a          n/a
Hold buffers after the tree        6,664        7,148        n/a          n/a
Hold buffers after global route    673          71           n/a          n/a
Detailed-route violations          0            0            0            0
Setup WNS, ORFS final (ps)         -8.7         -16.9        -18.1        +17.7
Setup WNS, sign-off SS (ps)        -8.7         -16.9        -18.1        +17.7
Hold WNS, sign-off (ps)            +3.4         -94.8 (FF)   +2.1         +1.3 (FF)
Worst signal slew (ns)             0.337        0.490        0.3225       within 0.32
=================================  ===========  ===========  ===========  ===========

Run 1 (placed chains by location only) showed where the time went. The
tree builder left the branches' mean arrivals at clk_core between 252 and
446 ps, the splitter's capture branch being the latest. Run 2 stitched each
clock branch whole and balanced the branches to 374 to 400 ps with 142
buffers. That raised setup after the tree from +5.5 to +34.1 ps, but the
hold buffers stayed near 7,000. Most of them sit on the input ports (1,487
on ``hrd_rsp_data`` alone, whose budget allows a minimum input delay of
zero) and on flop-to-flop paths, and 1,878 on scan paths.

In run 2 a level-2 clock net of the splitter's capture branch spanned 46 um
from its buffer to five far leaves, and after routing those leaves saw 490
ps of slew in sign-off's extraction (600 ps in the global-route estimate).
That cost a hold miss of 95 ps at FF on a scan path. The ECO gives the far
loads a buffer of their own. The first ECO rerouted only the touched nets in
place, and the router stopped twice on pins without access points
(DRT-1231), so the ECO now keeps the global routes and lets ORFS's detailed
routing run again on the whole design.

Sign-off of ECO 1 failed on a name shared by a balance buffer and its net
(``clkbal7533``), which Yosys cannot read back from the Verilog, so the
netlist checks, gate-level simulation and power did not run. ECO 2 renames
those 13 nets, repairs slews to 20% inside the limit and setup to a 45 ps
margin (ECO 1's 20 ps margin ended at -18.1 ps after detailed routing), and
upsizes the clock driver whose register clock pins were slowest.

3 Sign-off
==========

The whole ``signoff run signoff/warmouth_mtt.toml -j 8 --record`` of the
ECO 2 database (run ``final``, flow of commit cb24b56 with the shift
constraints of the landing commit, RTL 2f3d524) took 15 minutes. Its
verdict lines are quoted below.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 753 s
           fail slew/func/TT: 63.74 ps (at most 60), u_desc_cache/s1_request[20]_reg/CLK; 12 of 8050 pins over
           fail slew/shift/TT: 63.74 ps (at most 60), u_desc_cache/s1_request[20]_reg/CLK; 12 of 8050 pins over
   SIGNOFF FAIL warmouth_mtt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The one failing check is listed in ``signoff/pending``, so the run reads
SIGNOFF OPEN once that row is in place. Every other check passed: lock,
rebuilt, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, electrical, sdc, constrained, exceptions and
goals. The twelve pins all hang on one leaf, ``clkbuf_4_9__f_u_desc_cache/
s1_gclk``, a BUFx24 with 12 loads, so a larger driver does not help and the
leaf must be split.

The worst slack of each mode and corner is given below.

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +17.7        +11.6
func     TT      +202.8       +11.2
func     FF      +264.2       +1.3
shift    SS      +997.2       +11.6
shift    TT      +1057.1      +11.2
shift    FF      +1089.1      +1.3
=======  ======  ===========  ==========

Other figures of the run are listed below. The IR drop is the tool's, at its
typical corner (0.7 V) with the feed points of ``signoff/power_sources.toml``.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
DRC                          no marker from the kit's deck
LVS                          every pin and port on its net (7 of 7 items)
Router violations            0
Wire length                  520,550 um
Power                        33.6 mW at 850 MHz on the workload
IR drop, VDD                 18.5 mV, 2.64% of 0.7 V (limit 3%)
IR drop, VSS                 14.4 mV, 2.06% of 0.7 V
Utilization over the core    43.7% (cells, taps and macros)
Synthesized cells            39,895
Hit rates, hit latency       1.0, 1.0, 10 cycles
===========================  ==============================================

An earlier whole run of the same database, with the shift constraints of
cb24b56, also failed slack in shift mode: with ``test_mode`` high the reset
pins reach every register, and their one-period bound could not hold (-3.5
ns at SS). Shift is now timed with both resets held inactive by case
analysis, as the tester holds them.

4 Own checks of the final layout
================================

The own checks ran on the ECO 2 database and netlist (``make final-checks``
pieces, run one by one). All passed.

=====================================  =================================================
Check                                  Result
=====================================  =================================================
Floorplan, pins, macros, notch         pass; utilization over the L 48.0% at the
                                       floorplan, 51.5% final (L of 31,115 um2)
Chain trace on the final database      16 chains, 8,042 flops; clk_core chains of 518
                                       and 519, the clk_fabric chain of 262
Scan shift simulation, 100 MHz         16 chains, 535 to 792 bits each, no mismatch
Four-state reset simulation            6 control outputs, no X or Z in or after reset
SLVT share                             12.5% of 48,717 cells (at most 35%)
GDS layers                             no shape on M8, M9, V7 or V8
Feed points                            22 on VDD and 21 on VSS, one a tile with a strap
IR map                                 VDD worst tile c5r2 18.5 mV, VSS worst c2r1
                                       14.4 mV; 2.94% and 2.29% of 0.63 V
=====================================  =================================================

The SDC sets no clock-path slew limit, so no own clock-pin slew check was
run; sign-off's clocks check is the one that failed above.

5 Not run or not judged
=======================

Nothing of ``signoff run`` was left out. ``make signoff`` was not run from a
clean checkout in one piece during this pass: its stages were run one by
one on the build folder (run 2 in a variant of its own, then moved to the
base variant with the stage hashes recorded), and the ECO was run three
times as it was mended. The IR drop is judged at the typical corner, the
tool's default. At SS (0.63 V) a run of the routing-trial database read
3.21% on VDD and 3.24% on VSS, over the 3% limit. Hand-off views other than
the GDS, the netlist and the IR map (LEF, Liberty, SPEF and SDC by mode)
are not yet written by the Makefile.
