===============================
Warmouth-MTT Integration Notes
===============================

1. Views
========

The block is handed over as one flat, routed level. From release 1.2 the
hand-off is the database of ECO 1 (the fault-offset register, specification,
section 13), made on the routed database of release 1.1. ``make views``
writes the views below into ``build/views`` from that database, and ``make
signoff`` writes them after both sign-off runs. The abstract and the pin
order of release 1.2 are byte-identical to those of release 1.1, since the
ECO moved no pin and added no cell outside the L.

Release 1.4 repairs the function of both configurations (the README and
the Specification) and is laid out anew in the same slot, with the same
ports, pin order and outline. ``make views`` and ``make g900-views`` write
its views from the final database of each configuration, the 850 MHz
block's after its clock pin and threshold-swap steps (run clean11,
``runs/release_1_4.rst``, section 5). The figures in the tables
below are release 1.2's and the grade's of release 1.3 where they name no
release; release 1.4's own figures are in the README and the run record.
The rule for two resets in section 3 is release 1.4's. Release 1.2's block
clears its record of owed reads only when both synchronized resets meet at
a ``clk_core`` edge, which a brief overlap of the pins may not give.

==================================  ==========================================
File                                Content
==================================  ==========================================
``warmouth_mtt.gds``                Layout on M1 to M7, streamed with the
                                    platform's layer map
``warmouth_mtt.lef``                Abstract: bounding rectangle, pins and
                                    obstructions over the L on every layer
                                    that the block uses (section 6)
``warmouth_mtt_func_SS_late.lib``   Late timing view of the functional mode
                                    at SS, 0.63 V, 100 C (section 2.2)
``warmouth_mtt_func_SS_early.lib``  Early timing view of the functional mode
                                    at SS
The TT and FF files of both, and    The same at TT (0.7 V, 25 C) and FF
``warmouth_mtt_shift_*.lib``        (0.77 V, 0 C), and for the scan shift mode
``warmouth_mtt.v``                  Final netlist, without filler and tap
                                    cells
``warmouth_mtt.spef``               Parasitics of the routed block
``warmouth_mtt_func_SS.sdc`` and    Constraints of the functional mode, one
the TT and FF files                 file for each corner (section 2.1)
``warmouth_mtt_shift_SS.sdc`` and   Constraints of the scan shift mode, one
the TT and FF files                 file for each corner
``ir_map.png``, ``ir_map_VDD.csv``  Static drop at SS on the 40 um feed
and ``ir_map_VSS.csv``              tiles, from the sign-off run (section 4)
``warmouth_mtt_pins.csv``           Pin order: name, direction, layer, centre
                                    and side of every signal pin (section 7)
``warmouth_mtt_scan_chains.json``   The 16 scan chains: clock, ports and
                                    length
==================================  ==========================================

The target fails if a view is missing or empty, if the SDC of a timing
view's skeleton still holds ``set_driving_cell``, if a hand-off SDC still
leans on the sign-off helper, or if the SPEF names pins or nets that the
netlist lacks (the SPEF reader's warnings in the timing views' sessions).
``make views`` then runs the view checks of sections 2, 6, 7 and 8 and their
tests on bad inputs, and writes three records: the clock tree's slew
(section 3), the timing views between their fit conditions and the
model writer's treatment of derates (section 2.2). The last two failure
conditions were seen to fail, on an SDC with the command indented and on
the base variant's netlist read with the ECO's SPEF, which gave 11,897 of
the reader's warnings. The SPEF is the flow's final extraction with the
kit's RC rules. The macros have a typical-only timing view, so every figure
that rests on an SRAM path is an estimate (specification, section 10.2).

2. Constraints and timing models
================================

2.1 Standalone constraints
--------------------------

The committed SDC of each mode places the port budgets at the mean clock
arrival of a domain's registers. It does so through a sign-off helper that
picks the register nearest the mean and names its clock pin with
``-reference_pin``. The integrator has no such helper, and a top level that
sees the block as its Liberty cell has no such pin. ``make handoff-sdc``
therefore writes one SDC for each mode and corner, in which each budget is
the reference register's clock latency from the ideal edge plus the
specification's outside share (section 10.3). An input's ``-max`` delay adds
the late latency and its ``-min`` delay the early one. An output's delay
subtracts them in the same way. This gives the same timing as the reference
pin, because OpenSTA starts such a delay at the pin's clock arrival on the
same side and applies no pessimism removal to it. The files hold no
``source``, and their clocks are propagated.

The reference register moves from corner to corner, so the numbers differ.
Its latencies on the final database (run clean4), which are the same in
both modes, are listed below.

======  ==========  ===========================================  ========  =========
Corner  Clock       Reference register clock pin                 Late, ps  Early, ps
======  ==========  ===========================================  ========  =========
SS      clk_core    ``u_cdc/cfg_table_line[34]_reg``             359.67    305.04
SS      clk_fabric  ``u_ahb_regs/table_lo[19]_reg``              190.28    159.12
TT      clk_core    ``u_slot_table/slot_seg[2872]_reg``          266.98    227.33
TT      clk_fabric  ``u_cdc/config_hold_line[12]_reg``           139.10    115.80
FF      clk_core    ``u_segmenter/seg[40]_reg``                  216.12    184.75
FF      clk_fabric  ``u_ahb_regs/table_lo[26]_reg``              110.06     93.36
======  ==========  ===========================================  ========  =========

The files are read in a plain OpenSTA session with the netlist, the SPEF,
the kit's Liberty of the corner and the two SRAM views. Recovery, removal
and clock gating checks must be enabled in the session
(``sta::set_recovery_removal_checks_enabled 1`` and
``sta::set_gated_clk_checks_enabled 1``), since sign-off counts them. The
kit's sequential Liberty must be read with the clock gates' fall condition
removed, as ``checks/handoff/mend_icg_liberty.py`` does. Otherwise the
``when`` on the ``CLK`` to ``GCLK`` fall arc disables the rising arc of every
gate that ``scan_en`` holds open, and in ``shift`` the registers behind those
gates are not timed. With the kit's files unchanged, on the database of
sign-off run 5, ``shift`` gives setup
slacks 28.6, 19.7 and 13.5 ps and hold slacks 11.5, 4.0 and 0.6 ps above
sign-off's at SS, TT and FF, and ``func`` is unchanged.

``make handoff-sdc-check`` compares the worst setup and hold slack of such a
session with sign-off's, and fails beyond 1 ps. The results on the final
database (run clean4) are listed below.

======  ======  ===============  ================  ==============  ===============
Mode    Corner  Setup, sign-off  Setup, hand-off   Hold, sign-off  Hold, hand-off
======  ======  ===============  ================  ==============  ===============
func    SS      38.926           38.926            30.303          30.303
func    TT      192.894          192.894           20.085          20.085
func    FF      257.317          257.317           9.240           9.240
shift   SS      1000.393         1000.393          30.303          30.303
shift   TT      1059.060         1059.060          20.085          20.085
shift   FF      1090.439         1090.439          9.240           9.240
======  ======  ===============  ================  ==============  ===============

The single ``warmouth_mtt.spef`` serves every corner. The kit has one set of
RC rules, and sign-off's three extractions of the final layout are
identical to each other and hold the same values as the flow's final SPEF.
Only 1,692 net names differ, in how a slash inside a name is escaped. The
check was seen to fail on the SS functional SDC with 2 ps more setup
uncertainty.

2.2 Timing views
----------------

Each mode and corner has a late and an early Liberty view of the block as
one cell, ``warmouth_mtt``. The late view gives setup at the inputs and the
late clock-to-output. The early view gives hold at the inputs and the early
clock-to-output. Both carry the block's OCV derates (5% on cells and nets,
10% on the SRAMs), so the block's instance must not be derated again. The
block's own worst cases are setup at SS and hold at FF, but the top level
should time every corner, since its own paths may turn the other way. A plain OpenSTA session of one corner reads them as
below, with the kit's Liberty of that corner for the rest of the top, where
``u_mtt`` stands for the block's instance.

.. code-block:: tcl

   read_liberty -max warmouth_mtt_func_SS_late.lib
   read_liberty -min warmouth_mtt_func_SS_early.lib
   # after link_design and read_sdc
   set_timing_derate -cell_delay -early 1.0 [get_cells u_mtt]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_mtt]

A session of several corners gives each pair its corner
(``read_liberty -corner ss -max ...`` and ``-corner ss -min ...``). If the
instance is derated with the rest of the top, the late clock-to-output
grows and the early one shrinks, which is pessimistic on both sides. The
check arcs carry no derate.

The views are made in plain OpenSTA sessions, one for each mode and corner,
from the netlist, the SPEF and the hand-off SDC of section 2.1, because
``write_timing_model`` alone can't give them. It sets the SDC's derates
aside (at ``func`` SS, a skeleton written with the derates and one written
without them hold the same 3,910 tables, as ``make model-writer-derates``
records), it writes one clock-to-output table for each output from the late
paths, its check arcs are scalars, and none of its arcs depends on the
transition at the clock pin. Its ports, arcs and output load tables are
kept as a skeleton, which is then fitted to the routed block's derated flat
timing in two steps.

1. Shape (``checks/handoff/model_shape.py``). The block and the skeleton are
   timed at seven data points, each with one ideal transition on every data
   input (5 to 320 ps) and one load on every output (1.44 to 92.16 fF), the
   clock ports being driven as in the hand-off SDC. They are also timed at
   seven clock points, each with one ideal transition on both clock ports
   (5 to 320 ps) and 20 ps on every data input. Each index of a
   clock-to-output table moves by what the skeleton gives over the block at
   its load, and each check becomes a table over the constrained pin's
   transition. Every arc also gets an index over the clock pin's transition
   (``related_pin_transition`` for a check, ``input_net_transition`` for a
   clock-to-output table), which moves by what the skeleton gives over the
   block at each clock point. The two moves are added. The output pin's own
   capacitance, which the skeleton sets to the internal net's load, counts
   on the load axis.
2. Fit (``checks/handoff/model_liberty.py``). The shaped views and the block
   are timed at three fit conditions: the hand-off SDC (a ``BUFx4`` driver
   on every input and 10 fF on every output), and the same SDC with a
   ``BUFx2`` and with a ``BUFx12f`` driver on every input. Each arc moves by
   the largest slack that it gives over the block at any of them, plus a
   guard of 0.5 ps, so that no port is optimistic after rounding. What is
   left is the spread over the three conditions.

This was chosen over an interface logic model because the views stay single
Liberty cells that any STA tool reads, the fit is exact at the fit
conditions by construction, and the shape keeps the error small between
them. An interface logic model was not built.

``rst_core_n``, ``rst_fabric_n`` and ``scan_en`` reach both clocks and are
bounded by ``set_max_delay -ignore_clock_latency``. Their setup arcs are
fitted and checked for each clock apart, under that constraint, so they
hold no clock latency. The top level must keep the same constraint on
them. Under an ordinary clocked check they would be pessimistic by the
block's clock latency (about 330 ps at SS).

The clock points and the fit over three drivers were added after views
fitted at the hand-off conditions alone, with one-dimensional tables, were
timed against the block with other drivers and loads. At ``func`` SS they
were up to 9.3 ps optimistic on input hold with a ``BUFx2`` driver and
20 fF, and up to 7.8 ps optimistic on input setup with a ``BUFx12f`` driver
and 2 fF, both on ``hrd_rsp_valid``. The causes were separated by changing
the driver on the clock ports alone, with 10 fF kept on the outputs, and on
the data inputs alone, with the off-point's load on the outputs, and by
running both with the resistance of the changed ports' nets scaled by
10\ :sup:`-4` in the SPEF, which leaves each net as one lumped load. The
table below gives, at ``func`` SS, the largest gain in optimism over the
same views at the hand-off conditions, in ps, for the side that each
driver makes optimistic.

===================================  ==========  ==========  ===========  ===========
Driver changed on                    Input hold  Late clock  Input setup  Early clock
                                     ``BUFx2``   to output   ``BUFx12f``  to output
                                                 ``BUFx2``                ``BUFx12f``
===================================  ==========  ==========  ===========  ===========
Every input                          9.8         7.5         8.3          5.6
Clock ports alone                    7.4         7.4         5.4          5.4
Clock ports alone, nets lumped       7.7         7.7         5.9          5.9
Data inputs alone                    2.4         0.5         3.9          0.3
Data inputs alone, nets lumped       0.9         0.5         0.9          0.3
===================================  ==========  ==========  ===========  ===========

Most of the error comes with the clock ports' driver and stays when their
nets are lumped, so it is not the clock net's resistance. It is the
transition at the clock pin, which the one-dimensional arcs did not index
and on which the block's clock root buffer depends. At SS the early delay
of ``clkbuf_0_clk_core`` (``BUFx24``) is 36.1 ps with the ``BUFx4`` driver,
41.6 ps with ``BUFx2`` and 30.9 ps with ``BUFx12f``. The clock points remove
this share. The rest comes with the data inputs' driver and falls from 3.9
to 0.9 ps when their nets are lumped. It is the lumped input pin
capacitance of the skeleton (18.9 fF on ``hrd_rsp_valid``), behind which the
layout's net shields part of its load, so that the top level's driver gets
another delay than it has in the layout. The fit over the three drivers
covers it. A pin capacitance chosen for each side was not built, because
with the fit held at ``BUFx4`` a lower value in the late view moves the
weak and the strong driver's error in opposite directions, and so trades
the one driver's optimism for the other's.

``make model-check`` times both views of each mode and corner in a wrapper
that holds the block as one cell, against the routed block's derated flat
timing (netlist, SPEF, kit Liberty and hand-off SDC), at every port and on
each edge. It does so at the hand-off conditions and at two off-points: the
hand-off SDC with a ``BUFx2`` driver on every input and 20 fF on every
output, and with a ``BUFx12f`` driver and 2 fF. It compares the setup and
hold slack of each input and the setup and hold slack of each output, which
its late and early clock-to-output set. It fails if any mode, corner or
condition gives optimism over 1 ps, which is taken as rounding, or
pessimism over 23.5 ps, 2% of the ``clk_core`` period. The results on the
release 1.1 database, views made by ``make handoff-models``, are listed
below. Each entry gives the worst optimism and the worst pessimism over all
ports and both edges, in ps. The views of the ECO's database (run clean6) give the same worst
figures in every mode, corner and condition.

======  ======  =================  ============  ============  ============  ============
Mode    Corner  Conditions         Input setup   Input hold    Late clock    Early clock
                                                               to output     to output
======  ======  =================  ============  ============  ============  ============
func    SS      Hand-off           0.0 / 3.2     0.0 / 3.0     0.0 / 1.1     0.0 / 2.6
func    SS      ``BUFx2``, 20 fF   0.0 / 4.1     0.0 / 0.5     0.0 / 1.7     0.2 / 1.0
func    SS      ``BUFx12f``, 2 fF  0.0 / 4.1     0.0 / 6.9     0.0 / 1.8     0.0 / 4.2
func    TT      Hand-off           0.0 / 3.3     0.0 / 3.3     0.0 / 1.0     0.0 / 2.0
func    TT      ``BUFx2``, 20 fF   0.0 / 5.1     0.0 / 0.8     0.0 / 1.9     0.2 / 0.7
func    TT      ``BUFx12f``, 2 fF  0.0 / 3.3     0.0 / 6.4     0.0 / 0.9     0.0 / 3.4
func    FF      Hand-off           0.0 / 2.9     0.0 / 2.8     0.0 / 1.3     0.0 / 1.7
func    FF      ``BUFx2``, 20 fF   0.0 / 4.9     0.0 / 1.6     0.0 / 2.5     0.2 / 0.6
func    FF      ``BUFx12f``, 2 fF  0.0 / 3.0     0.0 / 4.7     0.0 / 0.6     0.0 / 3.1
shift   SS      Hand-off           0.0 / 3.2     0.0 / 3.0     0.0 / 1.1     0.0 / 2.6
shift   SS      ``BUFx2``, 20 fF   0.0 / 4.1     0.0 / 0.5     0.0 / 1.2     0.2 / 1.0
shift   SS      ``BUFx12f``, 2 fF  0.0 / 4.1     0.0 / 6.9     0.0 / 1.8     0.0 / 4.2
shift   TT      Hand-off           0.0 / 3.0     0.0 / 3.3     0.0 / 1.0     0.0 / 2.0
shift   TT      ``BUFx2``, 20 fF   0.0 / 5.1     0.0 / 0.8     0.0 / 1.4     0.2 / 0.7
shift   TT      ``BUFx12f``, 2 fF  0.0 / 3.3     0.0 / 6.4     0.0 / 0.9     0.0 / 3.4
shift   FF      Hand-off           0.0 / 2.2     0.0 / 2.8     0.0 / 1.3     0.0 / 1.7
shift   FF      ``BUFx2``, 20 fF   0.0 / 4.1     0.0 / 1.6     0.0 / 2.5     0.2 / 0.6
shift   FF      ``BUFx12f``, 2 fF  0.0 / 3.0     0.0 / 4.7     0.0 / 0.6     0.0 / 3.1
======  ======  =================  ============  ============  ============  ============

The input arcs are fitted at the drivers of the off-points, so their
optimism is zero there by construction. The outputs are fitted at 10 fF
only, and their 20 fF and 2 fF figures rest on the load axis of the shape.
The 0.2 ps of early clock-to-output optimism at 20 fF is on
``ahb_hrdata[5]`` at every corner. The largest pessimism, 6.9 ps, is the
input hold of ``hrd_rsp_valid`` with the ``BUFx12f`` driver at SS, which is
the spread that the fit leaves on that pin.

The 1.0 views, timed by the same check at the hand-off conditions, were
optimistic at every corner. Each was read as both the late and the early
view of its corner, with the instance not derated, and the results are
listed below (worst optimism, ps).

======  ======  ==============  ==============  =================  =================
Mode    Corner  Input setup     Input hold      Late clock-to-     Early clock-to-
                                                output             output
======  ======  ==============  ==============  =================  =================
func    SS      296.0           39.2            47.3               411.0
func    TT      226.3           28.2            35.9               304.4
func    FF      188.3           20.9            32.0               248.0
shift   SS      29.1            39.2            45.5               411.0
shift   TT      21.8            28.2            35.9               304.4
shift   FF      18.3            20.9            32.0               248.0
======  ======  ==============  ==============  =================  =================

The largest 1.0 input setup figures are on ``rst_fabric_n``, whose arc held
the clock latency that the SDC ignores. The 1.0 views were written from the
functional SDC alone, and in ``shift`` they were also up to 157.6 ps
pessimistic on outputs that the functional paths drive. The check was seen
to fail on the ``func`` SS views with the early clock-to-output of
``req_ready`` 20 ps longer (optimistic by 17.5 ps at the hand-off
conditions) and with the setup arc of ``req_valid`` 30 ps longer
(pessimistic by 32.0 ps). Both runs stay in ``make test-model-check``. The
off-points were seen to fail on the views fitted at the hand-off conditions
alone, which passed at the hand-off conditions in every mode and corner and
failed at both off-points in every one (9.3 ps optimism at SS with
``BUFx2``, 2.9 ps at FF with ``BUFx12f``, both on ``hrd_rsp_valid``).

``make model-offpoint`` records the same comparison between the fit
conditions, with a ``BUFx3`` driver and 15 fF and with a ``BUFx6f`` driver
and 5 fF, in both modes at every corner. It is not held to the bounds. On
the release 1.1 database, views made by ``make handoff-models``, no port was
optimistic at either, and the worst pessimism over both modes is listed
below, in ps.

=================  ======  ===========  ==========  ===========  ===========
Conditions         Corner  Input setup  Input hold  Late clock   Early clock
                                                    to output    to output
=================  ======  ===========  ==========  ===========  ===========
``BUFx3``, 15 fF   SS      4.1          1.6         1.4          2.0
``BUFx3``, 15 fF   TT      4.0          2.7         1.8          1.6
``BUFx3``, 15 fF   FF      3.7          2.3         2.3          1.5
``BUFx6f``, 5 fF   SS      3.2          4.7         2.2          3.3
``BUFx6f``, 5 fF   TT      2.3          5.4         1.2          2.4
``BUFx6f``, 5 fF   FF      2.1          4.1         1.3          2.3
=================  ======  ===========  ==========  ===========  ===========

A top level that drives the block harder than ``BUFx12f`` or more weakly
than ``BUFx2``, or that loads an output far outside 2 to 20 fF, is outside
what was checked and should take margin or time the block flat.

With ``MODEL_JOBS=6``, ``make handoff-models`` took 331 s and
``make model-check`` 102 s on the release 1.1 database, on a shared
machine. Each data point and each off-point needs a session of its own,
because a new ``set_load`` after a timing update drops the parasitics of
the output's net in OpenSTA. The clock points and the fit conditions share
one session for the layout and one for the views.

The views leave out the following. The SRAM arcs rest on the kit's
typical-only SRAM view (section 5) and are estimates. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins
are ``write_timing_model``'s, without derates, and serve only to report the
insertion delay. The views hold no power, noise or internal slack, and
they time no path that starts and ends inside the block.

The port budgets of the specification (section 10.3) hold at the boundary.
The top level must meet the outside share of each budget, at every corner,
with its own clock latency to the block's clock pins. The table below gives
the outside and inside share of each port group. The inside share holds the
block's clock latency to its port registers.

=====================  ===============  ========  ========
Interface              Ports            Outside   Inside
=====================  ===============  ========  ========
Request                ``req_*``        590 ps    551 ps
Runs                   ``run_*``        530 ps    611 ps
Host-read request      ``hrd_req_*``    470 ps    671 ps
Host-read return       ``hrd_rsp_*``    640 ps    501 ps
AHB                    ``ahb_*``        1000 ps   1465 ps
=====================  ===============  ========  ========

3. Clocks, resets and test
==========================

``clk_core`` and ``clk_fabric`` enter on the top edge and are asynchronous to
each other. The mean clock arrival at each domain's registers, from the
clock pin, is given below for the final database (run clean4 of ``runs/closure_ss.rst``). The
hand-off SDC files count the port budgets from these arrivals.

==============  ========  ========  ========
Clock           SS        TT        FF
==============  ========  ========  ========
``clk_core``    332.4 ps  247.2 ps  200.4 ps
``clk_fabric``  174.7 ps  127.4 ps  101.7 ps
==============  ========  ========  ========

Sign-off judges the tree's slew at TT alone, on the register clock pins
(limit 60 ps), and the top level sees the tree only through the timing
views. ``make clock-slew`` records the worst slew at every pin of the clock
network, in both modes at SS, TT and FF, on the netlist and SPEF with the
hand-off SDC. The two modes give the same figures, and the register clock
pins at TT give sign-off's figure. The ECO's database (run clean6) is
listed below against the release 1.1 database (run clean5), in ps. ECO 1
added 42 registers to six leaves and changed the tree no further.

The table below gives, for each kind of pin, the number of pins and the
worst slew, as release 1.2 / release 1.1.

====================  ==============  =============  =============  =============
Kind of pin           Pins            SS             TT             FF
====================  ==============  =============  =============  =============
Tree buffer           3,184           246.7 / 246.7  242.1 / 242.1  246.8 / 246.8
Balance buffer        120             120.7 / 120.4  114.1 / 113.8  116.3 / 116.0
Clock gate            116             48.2 / 48.2    31.8 / 31.8    23.7 / 23.7
Register clock pin    8,092 / 8,050   58.2 / 57.8    56.0 / 55.7    56.6 / 56.3
SRAM clock pin        7               76.7 / 76.7    62.8 / 62.8    56.4 / 56.4
====================  ==============  =============  =============  =============

The tree buffers' worst input slews are on the trunk nets that feed the
leaf buffers of ``u_splitter``'s gated clock, whose wires carry up to 67 fF.
Every pin is within the kit's Liberty limit of 320 ps. The SRAM clock pins
exceed 60 ps at SS and TT. No limit of the specification applies to them, and the SDC was not
changed for this record.

The SRAM clock pins are clocked 50 ps ahead of the latest register branches
and the return-bus port registers 40 ps ahead, within the window that
sign-off allows port registers around the mean (5% of the period). The top level needs no lockup latch and no constraint between
them beyond the block's own SDC. Both resets are active low and
asynchronous at the pin, and each must last at least 20 ns (specification,
section 6.4). Whenever both pins are low at the same time, in either order
and for any overlap, the host-read fabric must drop every read that it has
accepted and not yet returned, and at no other time (Interface
Specification, section 6.2). The two pins either do not overlap or overlap
by at least 0.1 ns.

In the ``shift`` mode ``test_mode`` and ``scan_en`` are high and both clock
ports carry the 100 MHz scan clock. Chains 0 to 14 are on ``clk_core`` and
chain 15 is on ``clk_fabric``. The kit's scan flop has only an inverted
output, so a bit is inverted once at every flop and inverter of its chain.
``warmouth_mtt_scan_chains.json`` gives each chain's clock, ports and
length, and ``doc/netlist_checks.rst`` the shift rule.

4. Floorplan and power
======================

The lower-right notch, 110.88 by 61.6 µm, belongs to the DMA engine's buffer
array and holds no cell, wire or pin of this block. The run pins sit on both
inner edges of the notch in the DMA engine's pin order.

The supply pins are the M7 straps. The top level must feed one VDD and one
VSS point in every 40 by 40 µm tile of the grid that holds a strap of the
rail, at the points listed in ``signoff/power_sources.toml``, which
``make power-sources`` writes from the routed database (25 VDD and 21 VSS
points). A VDD strap 3 µm inside the right edge gives the partial column of
tiles at x = 240 µm its own VDD point.

The block's static drop is judged at SS (0.63 V, 100 C) from those points
and must stay within 3% of the supply, 18.9 mV, on each rail. The final
database (run clean4) reads 15.3 mV (2.43%) on VDD and 15.9 mV (2.52%) on
VSS, both at the line banks. The top level's own drop to the feed points
comes on top of the block's, so the chip's budget must hold both, and the
block leaves the difference to 18.9 mV unused. ``ir_map.png`` shows the
drop in each tile.

5. SRAM timing view
===================

The SRAMs have one timing view, at 0.7 V and 25 C, derated by 10% in the
SDC. Every figure that rests on an SRAM arc is therefore an estimate: setup
and hold at the SRAM pins, the paths after a read, the SRAM rows of the
timing models and the SRAM power in the drop. The ECO designs every path
after a read to a 300 ps read, so that those paths show at least 60 ps of
setup slack against the derated view (specification, section 10.2).

6. Abstract and notch
=====================

The abstract is a cover abstract. Its ``SIZE`` is the bounding rectangle of
the L, 246.4 by 154 µm with the origin at the lower-left corner, and its pins
are the block's own pin shapes. Every layer that the block uses (the six
threshold-voltage implants and M1 to M7) is obstructed over the L by the two
rectangles below. No obstruction, pin or other shape of the abstract lies
inside the notch.

The obstructions on each used layer are listed below.

========================  ==================  ==================
Obstruction               Lower left (µm)     Upper right (µm)
========================  ==================  ==================
Band above the notch      0, 61.6             246.4, 154
Leg left of the notch     0, 0                135.52, 61.6
========================  ==================  ==================

The kit's technology LEF has its ``OVERLAP`` layer commented out, and the
seven-layer platform only removes layers from it, so the L cannot be given on
an overlap layer. The obstructions are plain ``RECT`` statements, which every
LEF reader takes. OpenROAD and KLayout both read the abstract with two
rectangles on each of the 13 layers, covering 31,115.39 µm² on each, the area
of the L. ``write_abstract_lef -bloat_occupied_layers`` covers the whole die
on every used layer, notch included, so ``scripts/views.tcl`` replaces each of
its rectangles by the two above and stops if the tool writes any other
obstruction.

The top level must treat the notch as follows.

* The notch is free on every layer, and top-level wires may cross it.
* A placer that takes ``SIZE`` as the block's footprint sees the notch as
  part of the block. The DMA engine's buffer array is placed into the notch
  as a fixed instance, and the overlap of its box with the block's ``SIZE``
  rectangle is expected there. The notch holds the buffer array alone.
* The run pins end exactly on the notch edges, so shapes in the notch must
  keep each layer's minimum spacing from those edges.
* The top level reads the LEF and not the block's DEF. The DEF keeps the die
  as the rectangle and a hard placement blockage over the notch and the
  1.08 µm core margin next to it, which are the block's own keep-outs. The
  database also holds a routing obstruction over the notch on each of M1 to
  M7, which the DEF writer leaves out.

The hand-off GDS draws the die outline (``DIEAREA``, 235/0) as the L. The
flow's GDS draws the die rectangle there and the placement blockage on a
layer of its own (26/0), both over the notch, so ``checks/views/outline_gds.py``
cuts those two shapes to the L when the views are written. It changes no
drawn layer.

6.1 Notch checks
----------------

The checks below read the views in ``build/views``, the final DEF and the
platforms. The notch is read from ``NOTCH_AREA`` in
``flow/settings/floorplan.mk``. A shape that only touches a notch edge passes,
because the run pins end on it.

====================  ================================  ==========================
Target                Reads                             Fails when
====================  ================================  ==========================
``notch-views``       Abstract, GDS, final DEF          A shape reaches into the
                                                        notch, or an obstruction
                                                        layer leaves part of the
                                                        L open
``pin-order-view``    Pin-order view, abstract, run     See section 7
                      pin order
``platform-layers``   Seven-layer platform, kit         See section 8
====================  ================================  ==========================

In the GDS every layer and datatype is searched through the whole hierarchy,
texts included. In the DEF the check covers cells, rows, regions, pins, the
power grid, routed wires and vias, and fill. The DEF's blockages are listed
as keep-outs and are not counted. ``make view-checks`` runs the three, and
``make test-view-checks`` runs each on faulty copies, which it must reject:
the abstract with one obstruction moved into the notch, the GDS with one M4
box added there, the DEF with one cell moved there, the pin-order view with
two run pins swapped, and the platform with the kit's M8 put back or with
another M4 pitch. Each was seen to fail with its expected message.

7. Pin order
============

``warmouth_mtt_pins.csv`` lists every signal pin shape with its name,
direction, layer, centre in µm and side. The side is the edge of the L that
the pin lies nearest to, so each notch edge is a side of its own.

The sides are listed in the order below, and the pins along each side in the
direction given.

==============  ==================================  ============================
Side            Edge (µm)                           Pins listed
==============  ==================================  ============================
``left``        x = 0                               Upwards
``bottom``      y = 0, x from 0 to 135.52           Rightwards
``notch_left``  x = 135.52, y from 0 to 61.6        Downwards from the notch
                                                    corner
``notch_top``   y = 61.6, x from 135.52 to 246.4    Rightwards from the notch
                                                    corner
``right``       x = 246.4, y from 61.6 to 154       Upwards
``top``         y = 154                             Rightwards
==============  ==================================  ============================

The run pins take the two notch sides, 46 on ``notch_left`` and 84 on
``notch_top``, in the DMA engine's order given by
``flow/pin_order/run_pins.txt``. A bus name there stands for all its bits,
least significant first. The block has no pin on ``bottom`` or ``right``.
``make pin-order-view`` fails unless the rows of each notch side name exactly
the pins of that file in its order, each centre lies on its notch edge, each
pin lies further from the notch corner than the one before, and every signal
pin of the abstract is listed.

8. Seven-layer technology script
================================

``flow/platform/derive_platform.py`` derives the seven-layer platform from the
installed ASAP7 kit. It needs Python 3 and its standard library only, and it
runs on its own as below.

.. code-block:: sh

   python3 flow/platform/derive_platform.py --out <folder> [--kit <kit>]

The kit defaults to ``$FLOW_HOME/platforms/asap7``, or to
``/opt/orfs/flow/platforms/asap7`` when ``FLOW_HOME`` is not set. The kit is
copied into ``<folder>.partial`` and changed there, and the copy is renamed to
``<folder>`` only when every change was made and nothing above M7 is named in
the files that the flow reads. The flow runs it with ``make -C flow platform``
into ``build/platform/asap7_m7``. A run from another working folder, with
nothing set but ``FLOW_HOME``, gave a platform identical to that one, file by
file.

The script changes the kit's files listed below and copies every other file
unchanged.

================================  ==============================================
File                              Removed
================================  ==============================================
``lef/asap7_tech_1x_201209.lef``  Layers V7, M8, V8, M9, V9 and Pad, vias
                                  VIA78, VIA89 and VIA9Pad, via rules M8_M7,
                                  M9_M8 and Pad_M9
``openRoad/make_tracks.tcl``      Tracks of M8, M9 and Pad
``setRC.tcl``                     Via resistance of V7 and V8
``KLayout/asap7.lyt``             Layer map entries, connections and symbols of
                                  the removed layers
================================  ==============================================

V9 and Pad sit on M9 alone, so they go with it. ``make platform-layers`` fails
if M8, M9, V7 or V8 is named in the technology LEF, a cell LEF, the KLayout
layer map, ``config.mk``, ``make_tracks.tcl``, ``setRC.tcl`` or
``fastroute.tcl``. It also fails if a layer, via or via rule of the kit up to
M7 is missing or differs from the kit's in any character, if the technology
LEF holds any other, or if a cell LEF or a layer map entry differs from the
kit's. The kit's ``openlane/config.tcl`` and layer properties
``KLayout/asap7.lyp`` are copied as they are and still name M8 and M9. The
flow reads neither, and the check does not read them or the cell GDS files.

9. Registers
============

The block's AHB-Lite registers are defined in the Warmouth-MTT Interface
Specification, section 5.1. The table below gives the map of release 1.2 and
what differs in the database of release 1.1, so that software can tell the
two apart by the revision in bits 7:0 of ``ID``.

=======  ==================  ======  ====  ==============  ==================
Address  Name                Access  Side  Release 1.2     Release 1.1
=======  ==================  ======  ====  ==============  ==================
0x000    ``ID``              RO      fab   0x4D54_5402     0x4D54_5401
0x004    ``CTRL``            RW      fab   Same            Same
0x008    ``TABLE_BASE_LO``   RW      fab   Same            Same
0x00C    ``TABLE_BASE_HI``   RW      fab   Same            Same
0x010    ``STATUS``          RO      fab   Same            Same
0x014    ``CMD``             RW      fab   Same            Same
0x018    ``CMD_KEY``         RW      fab   Same            Same
0x01C    ``CMD_STATUS``      RW      fab   Same            Same
0x020    ``FAULT_STATUS``    RW      core  Same            Same
0x024    ``FAULT_INFO``      RO      core  Same            Same
0x028    ``FAULT_OFFSET``    RO      core  Offset, 19:0    Reads 0, unused
0x040    ``CNT_REQUESTS``    RW      core  Same            Same
0x044    ``CNT_RUNS``        RW      core  Same            Same
0x048    ``CNT_DESC_MISS``   RW      core  Same            Same
0x04C    ``CNT_LINE_MISS``   RW      core  Same            Same
0x050    ``CNT_JOINS``       RW      core  Same            Same
0x054    ``CNT_FAULTS``      RW      core  Same            Same
=======  ==================  ======  ====  ==============  ==================

In release 1.1, 0x028 is an unused address: it reads 0 with an OKAY response
and no wait state, and ignores writes. In release 1.2 it is a core-side
register, answered after wait states and with the ERROR response while the
core domain is in reset.

10. 900 MHz grade
=================

The grade ``warmouth_mtt_900`` (specification, section 14) is meant to
replace release 1.2's block in the same slot: the module is still
``warmouth_mtt``, and its ports, pin shapes, pin order, outline, power grid
and M7 feed points are release 1.2's. Sign-off's ``frozen`` check compares
the first four with release 1.2's database, and the feed points are the
same list, ``signoff/power_sources.toml``, rebuilt from the grade's
database. The top level changes only its clock, to 1111 ps, and the outside
delays of the ports stay as the specification gives them.

The registers and their reset values, and the bench's view of every port,
are release 1.2's. The grade's RTL patch adds 37 registers inside the block,
and its scan chains are stitched anew, so the chain lengths and the scan
chain file differ from release 1.2's. The clock tree is about 60 ps deeper
than release 1.2's at SS, so the mean clock arrivals, from which the
hand-off SDC counts the port budgets, are later (run clean8: ``clk_core``
390.8 ps at SS, 299.6 ps at TT, 248.1 ps at FF; ``clk_fabric`` 181.5, 134.8
and 109.2 ps). A top level that balances its clock to the block's must use
the grade's SDC files and views, not release 1.2's.

``make g900-views`` writes the grade's views into ``build/g900/views``, with
the same files and checks as section 1, and they are the grade's hand-off.
From run clean8's database (signed off, 3fac243 to ca7607a), the abstract
LEF and the pin order file are byte-identical to release 1.2's, built in
the same run, and the timing views hold within 0.2 ps of optimism (early
clock-to-output of ``ahb_hrdata[9]``, ``shift`` TT, ``BUFx2`` and 20 fF)
and 6.5 ps of pessimism (input hold of ``scan_in[12]``, ``shift`` SS,
``BUFx12f`` and 2 fF) at the hand-off conditions and both off-points, in
both modes at every corner. The hand-off SDC in plain OpenSTA gives
sign-off's slack to 0.0 ps in all 12 checks. The GDS, the Liberty views, the netlist, the SPEF, the
SDC files (their clock arrivals and the grade's 1111 ps), the scan chain
file and the IR map differ from release 1.2's.
