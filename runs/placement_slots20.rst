=======================================
Placement with 20 slots
=======================================

1 Run
=====

The RTL and settings of commit 2f3d524 (``NUM_SLOTS`` 20, L of 246.4 by
154 um) were taken through ``make -C flow place`` with 8 threads, then
``make -C flow report-place check-floorplan image``. Clocks are ideal at this
stage. The SRAM paths rest on the typical view and are estimates.

2 Why 20 slots
==============

The first placement, with 16 slots (commit 870b0b6, ``placement_first.rst``),
held 40,072 instances, of which 35,162 are logic cells and the rest taps and
the seven SRAMs. Each slot costs about 750 cells in the slot table, the claim
search and the host read. The plan allows 12 to 20 slots, so 20 comes nearest
to the planned 50,000 placed cells. The following table compares the two.

============================ ============== ==============
Figure                       16 slots       20 slots
============================ ============== ==============
cells after synthesis        36,465         39,902
placed instances             40,072         43,049
placed logic cells           35,162         38,209
scan flops                   7,124          8,046
outline W x H (um)           242 x 151.25   246.4 x 154
notch (um)                   108.9 x 60.5   110.88 x 61.6
L area (um2)                 30,015         31,115
utilization over the L       48.0%          48.1%
clk_core setup WNS, SS (ps)  +97.0          +143.9
============================ ============== ==============

The outline was sized again at 20 slots because the same L would have been
49.8% full at the floorplan. The bench passes at 20 slots.

3 Timing
========

The table below is the report's own, per path group and corner, with
placement parasitics, derates and uncertainty in.

.. code-block:: text

   group        corner   WNS (ps)     TNS (ps)  failing
   clk_core     slow        143.9          0.0        0
   clk_core     fast        286.8          0.0        0
   clk_fabric   slow        966.4          0.0        0
   clk_fabric   fast       1184.8          0.0        0
   path delay   slow        563.3          0.0        0
   path delay   fast        805.7          0.0        0
   worst hold at fast, ideal clocks: -14.6 ps
   

The worst clk_core paths at the slow corner are listed below.

.. code-block:: text

      slack  depth  start                                    end                                      units
      143.9     13  u_line_store/line_bank2/macro/rd_out[55] u_splitter/held_tail[1]_reg/D            u_line_store > u_splitter
      143.9     13  u_line_store/line_bank2/macro/rd_out[55] u_splitter/held_tail[0]_reg/D            u_line_store > u_splitter
      144.7     14  u_host_read/return_tag[1]_reg/QN         u_line_store/line_bank0/macro/addr_in[6] u_host_read > top > u_slot_table > u_line_store
      145.0     14  u_host_read/return_tag[1]_reg/QN         u_line_store/line_bank0/macro/addr_in[0] u_host_read > top > u_slot_table > u_line_store
      145.3     14  u_host_read/return_tag[1]_reg/QN         u_line_store/line_bank0/macro/addr_in[7] u_host_read > top > u_slot_table > u_line_store
      146.3     14  u_host_read/return_tag[1]_reg/QN         u_line_store/line_bank1/macro/addr_in[6] u_host_read > top > u_slot_table > u_line_store

The worst path now runs from a line bank's read data through the splitter's
capture into ``held_tail``, 13 cells deep, at +143.9 ps. The return-tag path
into the line bank address, the worst at 16 slots, follows at +144.7 ps.

4 Checks
========

``check_floorplan`` passed all seven groups. The early sign-off and global
route were not run on this database; the picture is ``placement.png``.
