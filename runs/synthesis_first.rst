====================================
First synthesis of the complete RTL
====================================

1 Run
=====

The flow's own Yosys script (``flow/synth/synth.tcl``) synthesised the RTL of
commit 870b0b6, the first in which all 19 files of ``design.json`` exist, with
``make -C flow synth``. The libraries were the SS (WC) views of LVT, RVT and
SLVT, with LVT as the primary flavour, and the clock period for ABC was
1,176 ps. Every module kept its level of hierarchy. The run took 71 s.

2 Cells per unit
================

The cells of each unit are counted from ``1_2_yosys.v`` by
``flow/scripts/unit_cells.py``, with areas from the cell LEFs and the SRAMs
left out of the area. The table below gives them, largest first.

============================ ======== ====== ===========
Unit                            Cells  SRAMs  Area (um2)
============================ ======== ====== ===========
u_slot_table                    11251      0      1573.0
u_splitter                       7163      0       931.8
u_region_check                   3841      0       493.2
u_line_store                     3573      4       336.1
u_line_lookup                    2602      1       359.5
u_host_read                      2416      0       342.7
u_counters                       1456      0       191.4
u_desc_cache                     1211      2       156.6
u_segmenter                       907      0       109.4
u_intake                          777      0       129.0
u_cdc                             638      0       104.8
u_ahb_regs                        581      0        72.7
(top level glue)                   25      0         1.8
u_core_reset_sync                   8      0         1.3
u_fabric_reset_sync                 8      0         1.3
u_core_reset_to_fabric              4      0         0.7
u_fabric_reset_to_core              4      0         0.7
total                           36465             4806.0
============================ ======== ====== ===========

The netlist holds 7,124 plain flops (all DFFHQNx1), the 4 reset synchronizer
flops (DFFASRHQNx1) and 54 clock gates, one ICGx1 for each ``mtt_clock_gate``
instance. The slot table is 31% of the cells, against about a quarter in the
plan, and the whole is about 14,000 cells short of the planned 50,000. The
SLVT share is 21.8% (``vt_share.py``: LVT 10,883, RVT 17,638, SLVT 7,944).

3 Outline
=========

The first cut of 256 by 160 um left the cells and SRAMs at 43% of the L once
the scan flops were in, so the outline was sized again to 48%. The floorplan
database after the scan swap holds 35,330 cells of 5,238 um2 (taps and endcaps
aside) beside 9,129 um2 of SRAMs. The following table compares the two cuts.

======================== ============ ============
Figure                    First cut    Resized
======================== ============ ============
W x H (um)                256 x 160    242 x 151.25
notch, 0.45 W x 0.4 H     115.2 x 64   108.9 x 60.5
L area (um2)              33,587       30,015
cells and SRAMs (um2)     14,367       14,367
utilization over the L    42.8%        47.9%
======================== ============ ============

The descriptor pair (84 um tall) keeps 4.5 um to spare in the upper band of
the resized L, against 12 um in the first cut, and the line banks with their
channels leave 11.7 um at the left edge of the lower leg.

4 Not covered
=============

The RTL was still being written when this ran, so the figures hold for commit
870b0b6 only. The cell count comes from the netlist before the scan swap,
placement buffering and repair.
