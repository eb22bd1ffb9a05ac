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
but not repaired. The figures below are from the second placement, after the
line bank channels were narrowed (see ``route_trial.rst``); the first gave a
clk_core WNS of 97.0 ps at the slow corner.

2 Timing
========

The table below gives setup per path group and corner, from
``make -C flow report-place`` on ``3_place.odb`` with placement parasitics,
OCV derates and uncertainty in. The group "path delay" holds the crossings and
the reset and ``scan_en`` paths that ``set_max_delay`` bounds.

============ ====== ========= ========= =========
Group        Corner  WNS (ps)  TNS (ps)  Failing
============ ====== ========= ========= =========
clk_core     slow      121.8       0.0         0
clk_core     fast      280.7       0.0         0
clk_fabric   slow      968.1       0.0         0
clk_fabric   fast     1201.0       0.0         0
path delay   slow      567.8       0.0         0
path delay   fast      804.8       0.0         0
============ ====== ========= ========= =========

Worst hold at the fast corner, with ideal clocks, was -14.5 ps. The stage
target for clk_core (no worse than -59 ps at the slow corner) is met with
181 ps to spare.

3 Worst paths
=============

The worst clk_core paths at the slow corner are listed below, one for each
kind. Depth counts the logic cells between the launching register (or port)
and the endpoint.

======== ===== ===================================== ======================================== ====================================
Slack    Depth Start                                 End                                      Units
======== ===== ===================================== ======================================== ====================================
121.8    5     u_core_reset_sync/stage2_n_reg        hrd_rsp_ready (port, 640 ps outside)     reset sync, host read
141.9    7     u_core_reset_sync/stage2_n_reg        hrd_req_valid (port, 470 ps outside)     reset sync, host read
156.2    14    u_host_read/return_tag[1]_reg         desc_hi/macro/addr_in[1]                 host read, descriptor cache
178.2    15    u_host_read/return_tag[2]_reg         line_bank0/macro/addr_in[3]              host read, slot table, line store
182.2    11    u_line_store/ls_seg[79]_reg           u_splitter/held_link[1]_reg/D            line store, splitter
182.3    21    u_region_check/s3_shift_excess[0]_reg u_segmenter/seg[147]_reg/D               region check, segmenter
======== ===== ===================================== ======================================== ====================================

The first two paths reach their ports through gates in ``u_host_read`` that
force ``hrd_rsp_ready`` and ``hrd_req_valid`` low in reset. In the first
placement a NOR2x1 there carried 151 ps at a slew of 112 ps, and 54 ps of wire
followed to the left edge, so these ports are not driven straight from a
register. The next paths compare the return tag with the waiting tags
(XNOR2, OR4, AND5) and steer the address of the descriptor RAMs and the line
banks. The last is the shift and compare chain of the region check's cycle 3,
21 cells, mostly SLVT AO and OA gates.

4 Floorplan and checks
======================

``make -C flow check-floorplan`` passed all seven groups, with 47.9% of the L
filled at the floorplan and 48.0% once placed (35,231 logic cells). The SLVT
share was 17.9% of the placed cells. The early sign-off run
(``make -C flow early``) on the first placement ended SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing in both modes. The
picture of the placement is ``placement.png`` (cells light, flops and clock
gates dark, SRAMs grey, M7 straps gold).

5 Not covered
=============

The SRAM paths rest on the typical view and are estimates. Global route and
the tree are covered in ``route_trial.rst``. The placed timing
has ideal clocks; the tree, the hold repair and the SRAM clock arrival change
it.
