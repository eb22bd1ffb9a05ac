=====================================================
Release 1.2: ECO 1, the fault-offset register
=====================================================

1 Change
========

``FAULT_OFFSET`` at 0x028 holds the ``run_offset`` of the fault run that
``FAULT_INFO`` holds, and ``ID`` reads revision 0x02 (Warmouth-MTT
Interface Specification, section 5.1). The change is kept as patches of the
release 1.1 sources under ``eco/`` (RTL, bench and model), which
``make eco1-src`` applies to a copy in ``build/eco1/src``. The patched RTL
adds two index flags to the register crossing, the offset beside the fault's
code and tag in the counters, and a select in the counters' read data. It is
synthesized once (``make -C flow eco1-synth``) for sign-off's equivalence
only. The release's RTL, flow and database are unchanged, and
``signoff/warmouth_mtt.toml`` still signs off the release database.

2 Plan
======

The plan is the specification's section 13, written before the script. It
taps, by query on the release netlist, the address inputs behind their
buffers, the D pins of ``data_target[3]``, ``data_target[0]`` and ``ready``,
the QN outputs of ``data_word``, the B2 inputs of the two AO32 gates that
drive ``ahb_hrdata[1:0]`` (the ID constant), the input of each
``run_offset`` output buffer, the reset term of ``info_tag[0]`` and the D
pins of ``counter_rdata[31:0]``. It adds 153 cells: 42 scan flops and 111
gates and buffers. The flops hang on the leaves of the clock gates of their
neighbours in function and follow the last flop of that clock branch in its
scan chain.

3 Method and what it took
=========================

``flow/scripts/eco1.tcl`` makes the edits on a copy of the release
database, places each new cell in the fillers nearest to the cells that it
connects, repairs hold with every start cell and unchanged net held, and
writes the changed nets' global routes. ``flow/scripts/eco1_route.py``
routes only those nets, and ORFS's fill, final report and GDS steps follow
(``make -C flow eco1``). Four attempts failed before the method stood.

- Detailed routing of the whole block with the release's wires in place
  stopped in its second pass with DRT-1231 (``u_splitter/run_offset[7]_reg``
  SI had no access point), on a net that the ECO had not touched, after
  reaching 631 violations in its first pass.
- Held nets turned into special nets that kept their pins: the router
  crashed while writing its access points (``dbITerm::setAccessPoint``).
- Held wiring as pinless special nets: the router ended with no violation,
  but it had let vias land on that wiring. Sign-off's LVS found 33 and then
  37 shorts, and its routing check 159 M2 shorts and end-of-line errors.
- New cells placed only by the fillers: the fillers were placed after
  routing, so the release's M1 wires, patches and V1 vias cross them, and
  the scan flop's own M2 crosses the release's M2 wires.

The method that stands holds the release's wiring as routing obstructions,
each via by its own boxes on each layer, in a scratch copy of the database
whose other nets are removed. It keeps every new cell clear of the
release's M1 and V1 shapes (scan flops of its M2 too), with one free site
on either side. A violation that the router cannot settle against the
obstructions names the held nets under it, which the next round routes
anew with the ECO's nets. The wires are then appended to the release's
wiring, net by net.

4 Results
=========

Run clean6 is ``make signoff ECO1_RECORD=--record`` on a clean checkout of
c2cc146, whose ``build/`` held the flow results of run clean5 (the release
1.1 database, built from an empty ``build/``). The flow stages stood, since
their inputs are unchanged, and the release's sign-off run, the ECO and the
ECO's sign-off run were made anew. Both configurations read SIGNOFF PASS:

- ``warmouth_mtt``, the release database: "30 passed; not applicable:
  frozen, antenna, levels, faults".
- ``warmouth_mtt_eco1``, the ECO's database: "30 passed; not applicable:
  antenna, levels, faults, record". The run wrote the ECO's row of
  ``runs/signoff.csv``, committed as de1ab75.

The ECO's own lines, from its log:

.. code-block:: text

   eco1: 153 cells added by the plan
   eco1: 255584 M1 wires, patches and vias of the release kept clear
   eco1: 153 cells placed in fillers, farthest 15.1 um from its target, 169 fillers removed
   eco1: 20 registers after u_counters/fault_tag_seen\[0\]_reg in its chain
   eco1: 20 registers after u_counters/info_tag\[0\]_reg in its chain
   eco1: 6 cells added by repair
   eco1: 153 planned cells, 6 repair cells, 171 fillers removed, 248 nets to route
   eco1_route: 44133 nets held as obstructions (991697 shapes) in 15 s; 248 ECO nets and 0 nets of earlier violations to route
   eco1_route: 28 violations left, 39 held nets in them
   eco1_route: 44094 nets held as obstructions (989068 shapes) in 15 s; 248 ECO nets and 39 nets of earlier violations to route
   eco1_route: 287 nets routed into the release wiring, 39 of them held at first

Sign-off's figures of the change are listed below against the ECO's own
goals.

====================  ========  =======================================
Figure                Measured  Goal
====================  ========  =======================================
``cells_added``       159       at most 306 (twice the plan's 153)
``cells_moved``       0         0
``cells_removed``     0         recorded
``cells_resized``     0         recorded
``nets_rerouted``     286       at most 484 (twice the plan's 242)
====================  ========  =======================================

The frozen check keeps ports, pins, pin order, outline, placement and clock
tree, with the 42 new flops as the only exceptions (0 changes in each
class). Equivalence proves all 8,092 registers and 235 outputs of the ECO's
netlist equal to the synthesized patched RTL.

The release database and the ECO's are compared below, both from run
clean6.

=================================  ===================  ===================
Figure                             Release 1.1          ECO 1
=================================  ===================  ===================
Setup, func SS / TT / FF (ps)      +38.9 / +192.9 /     +38.9 / +192.4 /
                                   +257.3               +257.4
Hold, func SS / TT / FF (ps)       +30.3 / +20.1 / +9.2 +30.3 / +17.9 / +8.6
Setup, shift SS / TT / FF (ps)     +1000.4 / +1059.1 /  +1000.5 / +1059.1 /
                                   +1090.4              +1090.5
Hold, shift SS / TT / FF (ps)      +30.3 / +20.1 / +9.2 +30.3 / +17.9 / +8.6
Clock-pin slew at TT (ps)          55.7 (8,050 pins)    56.0 (8,092 pins)
Port registers around the mean     53.1 of 58.8         53.3 of 58.8
Drop VDD / VSS at SS               2.43% / 2.52%        2.43% / 2.52%
Power on the workload (mW)         33.03                33.04
Utilization (sign-off)             42.83%               42.90%
Cell area (um2)                    6,598.1              6,624.7
Placed cells                       43,342               43,501
Wire length (um)                   491,229             495,940
Coverage, lines / branches         99.47% / 99.03%      99.48% / 99.03%
Mutants, default draw              30 of 30, 20 of 20   30 of 30, 20 of 20
=================================  ===================  ===================

The worst hold at TT moved to a new flop (``fault_offset_seen[10]``,
+17.9 ps) and at FF from 9.2 to 8.6 ps. Drop and setup are unchanged within
0.1 ps and 0.1%. The picture ``runs/eco1_layout.png`` shows the new cells
around the counters and the register slave, and beside the ``run_offset``
registers, where the offset's buffers sit.

5 Own checks on the ECO's database
==================================

The project's own checks ran on the ECO's database in run clean6, after the
same checks on the release database.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Layers, outline, notch, pins, SRAMs,   pass; 16 chains traced, 8,084 flops;
chains (check-final)                   utilization over the L 50.6% final
Vt share                               SLVT 14.0% of 43,501 cells
Scan shift simulation, 16 chains       pass (chain 11 is 559 flops long)
Four-state reset simulation            pass, none of 6 control outputs
                                       unknown
Paths after an SRAM read at SS         112.2 ps worst (line banks)
Hold buffers by class                  3,120 (3,114 in the release)
IR map at SS                           VDD 15.3 mV, VSS 15.9 mV worst tile
ECO chains and clock gates             pass: chains 10, 11 and 15 are the
(eco1-checks)                          release's with 1, 40 and 1 flops
                                       inserted; 20, 20, 1 and 1 new flops
                                       behind their planned gates
Patches against the release sources    rejected on a changed release file
(test-eco1-src)
Chains and gates on bad inputs         a chain list short of one new flop,
(test-eco1-checks)                     and a netlist with one on another
                                       gate's leaf, both rejected
=====================================  =====================================

6 Hand-off views and the second make signoff
============================================

The first ``make signoff`` (c2cc146) returned 2 at its last step: the views'
SDC check compared the plain OpenSTA slacks of the ECO's hand-off SDC with
the release's sign-off run, 2.1 ps apart on TT hold (17.9 against 20.1 ps,
the ECO's new flops). With the check reading the viewed database's run
(4e05343), ``make signoff`` in the same checkout found the ECO standing and
returned 0 in 53 minutes, with both sign-off runs passing again (the ECO's
with its record compared: 31 passed) and every own check passing.

- Hand-off SDC in plain OpenSTA: all 12 slacks within 1 ps of the ECO's
  sign-off run.
- Timing views against derated flat timing, six modes and corners, at the
  hand-off conditions, ``BUFx2`` with 20 fF and ``BUFx12f`` with 2 fF: no
  optimism over 0.2 ps (early clock-to-output of ``ahb_hrdata[5]``, BUFx2
  and 20 fF), pessimism up to 6.9 ps (input hold, BUFx12f and 2 fF). The
  figures equal those of the release 1.1 database in every entry.
- The abstract and the pin order are byte-identical to release 1.1's.
- Clock tree slew, worst, SS / TT / FF: register clock pins 58.2 / 56.0 /
  56.6 ps (57.8 / 55.7 / 56.3 before), balance buffers 120.7 / 114.1 /
  116.3 ps (120.4 / 113.8 / 116.0), tree buffers, clock gates and SRAM
  clock pins unchanged (246.7 / 242.1 / 246.8, 48.2 / 31.8 / 23.7 and
  76.7 / 62.8 / 56.4 ps).
- ``signoff run --release`` of each configuration on the database, at
  de1ab75: SIGNOFF PASS for both (30 and 31 checks).

7 What failed or went unchecked
===============================

- Sign-off's DRC ran its default draw of 80 of 400 windows on the ECO's
  database; other draws were not run.
- The mutant draws with seeds 11, 23 and 37 ran on the patched RTL through
  a private copy of the configuration, not in run clean6 (default draw
  only there).
- The router's own violation count fell to 0 in the second round. Rounds
  are bounded at five; a sixth would fail the stage.
- No mutant of any draw falls on a line that the patch adds or changes.
- The scratch routing holds the release's patches by their DEF rectangles,
  since the wire decoder gives their offsets only to C++ references.
