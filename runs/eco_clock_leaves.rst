=====================================
ECO of the clock leaves and hold
=====================================

1 Starting point
================

Run ``final`` (first full pass) failed only sign-off's ``clocks`` check. Twelve
register clock pins read 63.7 ps of slew at TT against 60 ps, all on
``clknet_4_9__leaf_u_desc_cache/s1_gclk``. A probe of the run's own
parasitics (``TT.spef`` and ``SS.spef``) showed the cause.

.. code-block:: text

   clkbuf_4_9__f_u_desc_cache/s1_gclk/A     slew 16.1 ps
   clkbuf_4_9__f_u_desc_cache/s1_gclk/Y     slew 10.8 ps
   u_desc_cache/s1_request[20]_reg/CLK      slew 63.7 ps (TT), 65.3 ps (SS)

The BUFx24 stood at x = 188 um beside its three sibling leaves and their
parent, while its eleven registers sat at x = 212 to 217 um. The wire sets
the slew, so the slow corner reads almost the same as the typical one, and
the ECO's limit of 85 ps on the slow corner's estimate had let the net pass.
Of the 1,047 clock drivers of the base database, 40 stand more than 20 um
from the centre of their loads. The tree builder had placed this gated
branch's leaves by their parent.

2 Runs
======

Each ECO ran on the same base database (run 2 of the first full pass) with
8 threads, except ECO 5 with 6. The sign-off runs were whole runs of
``signoff/warmouth_mtt.toml``.

======================================  ==========  ==========  ==========
Figure                                  ECO 5       ECO 6       ECO 7
======================================  ==========  ==========  ==========
Register-pin limit on the estimate      50 ps       50 ps       50 ps
Far loads split                         if 280 ps   if 280 ps   if either
                                                                limit
Hold margin                             15 ps       25 ps       25 ps
Clock nets mended                       5           6           6
Hold buffers added                      82          6,468       6,718
Cells added, moved or resized           359         6,653       6,904
Sign-off run                            run 3       run 4       run 5
Clock-pin slew at TT, worst             57.8 ps     60.5 ps     see 3
Signal slew, worst                      0.484 ns    met         see 3
Hold at FF, worst                       -0.3 ps     met         see 3
======================================  ==========  ==========  ==========

ECO 5 moved the leaf to the centre of its loads and met the clock-pin limit.
It broke two other things. Its mending pass read each net after the last
one had changed, and once a cell had moved, the nets behind it had no
parasitics and read low. The splitter's level-2 net, split in every earlier
ECO, was not split, and five leaf inputs reached 0.48 ns against 0.32.
Hold at FF also missed by 0.3 ps on two slot registers. The estimate had
given that path 15.3 ps, with the launch clock at 200.4 ps and the capture
clock at 249.5 ps. Sign-off read 174.4 ps and 235.2 ps, so the skew was
12 ps larger than estimated.

ECO 6 took every decision on one estimate before changing any cell, ran the
splits first (``insert_buffer`` stops with EST-0104 after ``replace_cell``
has left nets without parasitics) and repaired hold to 25 ps. The margin is
costly, because the tree step's hold repair leaves most endpoints just above
its own 15 ps. The estimate before the hold repair counted the register and
clock-gate data pins below each slack as shown below.

==========  =====  =====  =====  =====  =====  =====  =====  =====
Below (ps)  0      5      10     15     18     20     22     25
Pins        8      16     20     51     3,279  4,445  5,513  7,116
==========  =====  =====  =====  =====  =====  =====  =====  =====

Sign-off of ECO 6 passed slack and electrical, and failed ``clocks`` on one
pin. ``u_slot_table/granted_tag[4]_reg`` read 60.5 ps at TT, 26.4 um from
``clkbal7558``, which the ECO had upsized from BUFx12f to BUFx16f. Its other
16 loads lie within 7 um. An upsized driver cannot cure a long wire, so ECO
7 gives the far loads of such a net a buffer of their own, whichever limit
the net passes. It split four nets (one far load each on ``clkbal7558`` and
``clkbuf_leaf_42_u_splitter/capture_clk``, five on the splitter's level-2
net, two on ``clkbal7564``), upsized one and moved one.

Two traps of the estimator were met on the way. A cell moved outside a
repair command leaves the estimator's list of stale nets filled, and the
next repair stops with EST-0104: an estimate from placement empties the list
before the global-route estimate. The global-route estimate of a moved
driver's net still joins the driver at its old place: the moved desc_cache
leaf read 77 ps on 16.5 um of new global route, against 15 ps from
placement. Sign-off's extraction decides.

3 Sign-off of ECO 7
===================

The whole ``signoff run signoff/warmouth_mtt.toml -j 8 --record`` of the ECO
7 database (run 5, flow of commit 9f95288, RTL 2f3d524) passed. Its verdict line is quoted below.

.. code-block:: text

   SIGNOFF PASS warmouth_mtt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slack of each mode and corner is given below.

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +13.6        +27.8
func     TT      +200.4       +18.6
func     FF      +261.3       +11.0
shift    SS      +1000.6      +27.8
shift    TT      +1059.5      +18.6
shift    FF      +1090.9      +11.0
=======  ======  ===========  ==========

The worst register clock pin read 57.4 ps at TT
(``u_slot_table/slot_seg[1675]_reg/CLK``), and the worst signal slew
0.3075 ns at SS. The design grew from 48,717 to 55,338 placed cells and
from 6,907 to 7,390 um2 of cell area, almost all of it hold buffers: the
final netlist holds 12,242, against 6,049 in the base flow's routed netlist. Power
on the workload rose from 33.6 to 33.7 mW and wire length from 520,550 to
532,037 um. The IR drop stayed at 2.65% on VDD and 2.06% on VSS of 0.7 V.
The run renewed ``runs/signoff.csv``.

4 ``make signoff`` from a clean checkout
=======================================

Three runs of ``make signoff`` at 8 threads started from a fresh clone with
an empty build folder. Run clean1 (commit 194ac03) reached the base
variant's final database in under 80 minutes, and its ``6_final.v`` and
``6_final.def`` equal those of the build folder byte for byte. It was
stopped in its ECO once the ECO had changed. Run clean2 (commit 0bd85ee)
went through in one piece in 145 minutes: synthesis to GDS with ECO 6, the
whole sign-off run, the own checks of the final layout (all passed) and the
hand-off views. Its sign-off run failed only ``clocks`` (60.5 ps, the same
figure as run 4, since the flow repeats exactly at a fixed thread count) and
``record`` (cell area and wire length more than 2% over the record of run
``final``). After a pull of 9f95288 into the same checkout, ``make signoff``
found the stages up to routing unchanged, redid the ECO (ECO 7) and all
that follows in 82 minutes, and returned 0. Its own checks and views
passed, and its sign-off run, with the figures of run 5 to the digit, read
the line below.

.. code-block:: text

   SIGNOFF PASS warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults
