===============================================
Placement on the rectangle with notch keep-outs
===============================================

1 Run
=====

The RTL of commit 2f3d524 (``NUM_SLOTS`` 20, 39,895 cells after synthesis)
was placed with ``make -C flow place`` on the outline of 246.4 by 154 um,
now drawn as the bounding rectangle with the notch kept out by
``hooks/notch.tcl`` (see ``route_trial.rst`` for why). Everything else was as
in ``placement_slots20.rst``, which placed the same RTL on the polygonal L.

2 Results
=========

The following table compares the two outlines at placement, slow corner,
with ideal clocks, derates and uncertainty in.

============================== ============== ===================
Figure                          Polygonal L    Rectangle, kept out
============================== ============== ===================
clk_core setup WNS, SS (ps)     +143.9         +140.5
clk_core setup WNS, FF (ps)     +286.8         +288.5
clk_fabric setup WNS, SS (ps)   +966.4         +967.5
worst hold, FF, ideal (ps)      -14.6          -14.3
utilization over the L          48.1%          48.1%
SLVT share, placed              15.1%          15.1%
============================== ============== ===================

The report's worst clk_core paths at the slow corner are these:

.. code-block:: text

      slack  depth  start                                    end                                      units
      140.5     13  u_line_store/line_bank2/macro/rd_out[61] u_splitter/held_tail[0]_reg/D            u_line_store > u_splitter
      154.1      6  u_core_reset_sync/stage2_n_reg/QN        req_ready                                u_core_reset_sync > top > u_intake > top
      160.7      7  u_core_reset_sync/stage2_n_reg/QN        run_valid                                u_core_reset_sync > top > u_splitter > top
      162.1     15  u_host_read/return_tag[1]_reg/QN         u_desc_cache/desc_hi/macro/addr_in[3]    u_host_read > top > u_host_read > u_desc_cache
      162.8     13  u_host_read/return_tag[0]_reg/QN         u_line_store/line_bank0/macro/addr_in[7] u_host_read > top > u_slot_table > u_line_store
      163.1     22  u_region_check/s3_shift_excess[1]_reg/QN u_segmenter/seg[127]_reg/D               u_region_check > u_segmenter

``check_floorplan`` passed all seven groups (die 246.4 by 154 um with the
notch of 110.88 by 61.6 um kept out on M1 to M7, nothing in the notch, 8,046
scan flops). The early sign-off run on this database ended SIGNOFF PARTIAL,
with lock, placement, constrained, exceptions and sdc passing.

3 Not covered
=============

The SRAM paths rest on the typical view and are estimates. Routing on the
rectangle is recorded in ``route_trial.rst`` as far as it has run.
