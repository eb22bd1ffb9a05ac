======================================
Trial through routing on the L outline
======================================

1 Purpose
=========

The outline was first drawn as a polygonal die and core (the L itself)
rather than as the bounding rectangle with blockages over the notch. That
choice holds only if every stage takes the polygon, so the placed design of
commit 870b0b6 was taken on through the tree, global route and detailed route
with ``make -C flow route``. These stages are not yet tuned; the run was made to
test the outline and to see what the floorplan leaves for them.

2 First attempt
===============

With 12 um bank channels and 24 um of room for the splitter, the lower leg
left a strip of 9.6 um of rows between the left edge and ``line_bank0``. All
512 capture flops of the host-read return were placed there, beside the 520
return pins. Hold repair after global route added 750 buffers, and the
detailed placement that follows it failed:

.. code-block:: text

   Total Placement Failures:        133
   [INFO DPL-0035]  u_host_read/return_data\[5\]_reg
   [ERROR DPL-0036] Detailed placement failed.

The SRAM channels need room only for the hold buffers on the SRAM inputs, so
``hooks/macros.tcl`` now gives the bank channels 10 um and the splitter 18 um.
The strip at the left edge is then 19.6 um of rows.

3 Second attempt
================

The second attempt ran through detailed route and fill. The table below
compares the two.

=============================== ============= ==============
Figure                           First         Second
=============================== ============= ==============
clk_core WNS at placement (ps)   97.0          121.8
hold buffers after the tree      1,645         7,022
global route overflow            0             0
hold buffers after global route  750           209
detailed placement after GRT     133 failures  legal
detailed route violations        not reached   0
wire length (um)                 not reached   431,689
vias                             not reached   473,225
detailed route time (8 threads)  not reached   24.6 min
=============================== ============= ==============

Global route used at most 32.2% of any layer (M6), with no overflow on M2 to
M7, so no soft blockage was put at the mouths of the SRAM channels. The
detailed router finished with no violation and no antenna violation on the
polygonal outline.

4 Final report on the polygon
=============================

The RTL then moved to commit f6e2524, and the flow ran again from synthesis
through ``make -C flow orfs-finish``. Detailed route again ended with no
violation (476,381 vias, 26.3 min), and fill passed, but ORFS's final report
stopped where it removes the routing obstructions before writing the DEF:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

A polygonal die makes such obstructions over the notch, and the stock final
report deletes every obstruction. Since not every stage takes the polygon, the
die and core are now the bounding rectangle of the L. ``hooks/notch.tcl``
cuts the rows back from the notch by the core margin, puts a hard placement
blockage over the notch and that margin, and an obstruction on each of M1 to
M7 over the notch, standing off its edges by the layer's spacing. The power
grid generator leaves the obstructed area empty, and the run pins stay on the
notch's edges.

5 Rectangle through GDS
=======================

The placed design of commit 2f3d524 on the rectangle (see
``placement_rectangle.rst``) then ran through ``make -C flow finish``. The
table below gives the stages after placement. These stages are not tuned yet,
so the figures show what the floorplan leaves for them.

================================= ==========================
Figure                             Rectangle, 2f3d524
================================= ==========================
hold buffers after the tree        7,086
global route overflow              0 (M6 at most, 33.7%)
hold buffers after global route    1,504
detailed route violations          0
wire length (um)                   483,897
vias                               525,161
detailed route time (8 threads)    30.3 min
final report, worst setup (ps)     +30.9
final report, worst hold (ps)      -39.8
================================= ==========================

The final report, the DEF, the GDS merge and the SPEF all completed. The GDS
holds no shape on V7, M8, V8, M9 or V9 (GDS layers 75 to 95); its highest
metal is M7 (70). The worst hold path runs from
``u_host_read/return_data[305]_reg`` into ``line_bank2/macro`` (an SRAM
input, which needs about 50 ps of hold).

6 Open
======

The tree builder put 58 sinks of clk_core, the SRAMs among them, on a macro
tree apart from the 928 registers that the clock reaches ungated, and built
each gated branch on its own, so the branches arrive apart. It left
5,255 hold violations (worst -70.5 ps at ``u_intake/ev_request_reg/SI``) and
took 7,086 hold buffers, against 1,645 in the first attempt at 16 slots.
Taking the SRAM clock pins onto the register tree, and balancing the gated
branches, are the next changes for the tree stage. The sign-off routing, grid,
IR and deck checks have not been run on any of these databases.
