==================================
First placement of the real RTL
==================================

1 Run
=====

``make -C flow place`` took the netlist of commit 870b0b6 (see
``synthesis_first.rst``) through floorplan, scan swap, power grid, global
placement, repair and detailed placement on the resized L of 242 by
151.25 um, with 8 threads and both corners (SS and FF, with the typical SRAM
views at both). Setup was repaired after detailed placement by
``hooks/place_post.tcl``. Clocks are ideal at this stage, so hold is shown
but not repaired.

2 Timing
========

The table below gives setup per path group and corner, from
``make -C flow report-place`` on ``3_place.odb`` with placement parasitics,
OCV derates and uncertainty in. The group "path delay" holds the crossings and
the reset and ``scan_en`` paths that ``set_max_delay`` bounds.

============ ====== ========= ========= =========
Group        Corner  WNS (ps)  TNS (ps)  Failing
============ ====== ========= ========= =========
clk_core     slow       97.0       0.0         0
clk_core     fast      243.3       0.0         0
clk_fabric   slow      990.8       0.0         0
clk_fabric   fast     1207.0       0.0         0
path delay   slow      547.7       0.0         0
path delay   fast      787.6       0.0         0
============ ====== ========= ========= =========

Worst hold at the fast corner, with ideal clocks, was -14.5 ps. The stage
target for clk_core (no worse than -59 ps at the slow corner) is met with
156 ps to spare.

3 Worst paths
=============

The worst clk_core paths at the slow corner are listed below, one for each
kind. Depth counts the logic cells between the launching register (or port)
and the endpoint.

======== ===== ===================================== ======================================== =====================================
Slack    Depth Start                                 End                                      Units
======== ===== ===================================== ======================================== =====================================
97.0     5     u_core_reset_sync/stage2_n_reg        hrd_rsp_ready (port, 640 ps outside)     reset sync, host read
103.8    14    u_host_read/return_tag[3]_reg         line_bank0/macro/addr_in[1]              host read, slot table, line store
170.5    21    u_region_check/s3_shift_excess[3]_reg u_segmenter/seg[135]_reg/D               region check, segmenter
171.2    14    u_host_read/return_tag[3]_reg         desc_hi/macro/addr_in[4]                 host read, descriptor cache
======== ===== ===================================== ======================================== =====================================

The first path reaches the port through a NOR2x1 in ``u_host_read`` that
forces ``hrd_rsp_ready`` low in reset. It carries 151 ps at a slew of 112 ps
and then 54 ps of wire to the left edge, so the port is not driven straight
from a register. The second compares the return tag with the slots'
(XNOR2, OR4, AND5) and steers the line bank address; every line bank and the
descriptor RAMs sit at the end of it. The third is the shift and compare
chain of the region check's cycle 3, 21 cells of mostly SLVT AO and OA gates.

4 Floorplan and checks
======================

``make -C flow check-floorplan`` passed all seven groups, with 47.9% of the L
filled at the floorplan and 48.0% once placed (40,072 instances with taps,
35,162 logic cells). The SLVT share was 17.9% of the placed cells, and the
early sign-off run (``make -C flow early``) ended SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing in both modes. The picture
of the placement is ``placement.png``.

5 Not covered
=============

No global route was run at this stage, so there is no congestion figure yet,
and the SRAM paths rest on the typical view (an estimate). The placed timing
has ideal clocks; the tree, the hold repair and the SRAM clock arrival change
it.
