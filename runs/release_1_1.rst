==========================================
Release 1.1: timing views fitted to layout
==========================================

1 Cause
=======

The Liberty views of release 1.0 came from ``write_timing_model`` alone, one
for each corner, from the functional SDC. Timed as the block's cell against
the routed block's derated flat timing, they were optimistic at every port
group and corner, by up to 411.0 ps on output hold at SS. Three things in the
model writer cause this.

- It sets the SDC's derates aside. At ``func`` SS, a skeleton written from
  the hand-off SDC with its ``set_timing_derate`` lines and one written
  without them hold the same 3,910 tables (``make model-writer-derates``).
  In OpenSTA's source, ``MakeTimingModel::saveSdc`` moves the port delays, the port loads and the
  derating factors to a side copy before the arcs are found (read in the
  public OpenSTA repository, not in the installed build).
- It writes one clock-to-output table for each output, from the late
  paths, so the early side reads the late arrival.
- Its checks are scalars, taken at the SDC's input transition, and the arcs
  of ``rst_core_n``, ``rst_fabric_n`` and ``scan_en`` count a clock latency
  that their ``set_max_delay -ignore_clock_latency`` leaves out.

2 Fix
=====

The views are made in plain OpenSTA sessions, one for each mode and corner
(``make handoff-models``, called by ``make views``). The skeleton's tables
are shaped at seven points of input transition and output load against the
block's derated flat timing (``model_shape.py``), then fitted at the hand-off
conditions with a guard of 0.5 ps (``model_liberty.py``). Each mode and
corner gets a late and an early view. The method and its reasons are in the
integration notes, section 2.2.

A first version fitted only at the hand-off conditions (commit 28abc21).
It was exact there, but with a ``BUFx2`` driver and 20 fF the late
clock-to-output of ``scan_out[13]`` was 19.1 ps optimistic at SS, since
nothing but the hand-off point had been fitted. After shaping, the worst
late clock-to-output at that point is 7.0 ps optimistic (``scan_out[7]``),
and the worst of any quantity 9.3 ps (input hold of ``hrd_rsp_valid``). The
off-point record changes the clock ports' driver too, and the lumped
capacitance of the input and clock pins is the likely cause of what
remains (integration notes, section 2.2). The shape first missed by up to 16.8 ps at the hand-off load, because
the model's output arc sees its pin's own capacitance (26.15 fF for 10 fF of
load on ``scan_out[12]``). The shape now counts it.

3 Model check before and after
==============================

``make model-check`` on the release database, worst optimism / worst
pessimism over all ports and both edges, in ps. Before: the 1.0 view of
each corner read as both the late and the early view. After: run clean5.

======  ======  ============  ============  ============  ============  ============  ============  ============  ============
Mode    Corner  Setup, 1.0    Setup, 1.1    Hold, 1.0     Hold, 1.1     Late, 1.0     Late, 1.1     Early, 1.0    Early, 1.1
======  ======  ============  ============  ============  ============  ============  ============  ============  ============
func    SS      296.0 / 0.0   0.0 / 0.5     39.2 / 0.0    0.0 / 0.5     47.3 / 0.0    0.0 / 0.5     411.0 / 0.0   0.0 / 0.5
func    TT      226.3 / 0.0   0.0 / 0.5     28.2 / 0.0    0.0 / 0.5     35.9 / 0.0    0.0 / 0.5     304.4 / 0.0   0.0 / 0.5
func    FF      188.3 / 0.0   0.0 / 0.5     20.9 / 0.0    0.0 / 0.5     32.0 / 0.0    0.0 / 0.5     248.0 / 0.0   0.0 / 0.5
shift   SS      29.1 / 0.0    0.0 / 0.5     39.2 / 0.0    0.0 / 0.5     45.5 / 157.6  0.0 / 0.5     411.0 / 0.0   0.0 / 0.5
shift   TT      21.8 / 0.0    0.0 / 0.5     28.2 / 0.0    0.0 / 0.5     35.9 / 120.2  0.0 / 0.5     304.4 / 0.0   0.0 / 0.5
shift   FF      18.3 / 0.0    0.0 / 0.5     20.9 / 0.0    0.0 / 0.5     32.0 / 99.7   0.0 / 0.5     248.0 / 0.0   0.0 / 0.5
======  ======  ============  ============  ============  ============  ============  ============  ============  ============

The 1.0 figures were recorded in release 1.0 by another check, which timed
the model without the derates and left the reset and ``scan_en`` inputs out.
It read 19.2, 16.2 and 16.0 ps at SS, TT and FF against underated timing.

4 Release run
=============

Run clean5 is a clean clone with an empty ``build/``. At 6d8a1bd,
``make signoff`` at 8 threads built the flow from synthesis to the ECO's
GDS in 1 h 52 min, and was stopped once the ECO stood. The checkout was
then pulled to 214f7bc, where ``make signoff`` found the ECO standing and
returned 0 in 33 min: the whole sign-off run read "SIGNOFF PASS
warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults",
and every own check, view check and test on bad inputs passed, the timing
views' check included. ``signoff run signoff/warmouth_mtt.toml --release``
on the same database read "SIGNOFF PASS warmouth_mtt: 30 passed; not applicable: frozen, antenna, levels, faults".

The flow did not change, and the database repeats release 1.0's. The final
netlist and DEF of clean5 are byte-identical to clean4's, and so is the
SPEF but for its date line. Of the sign-off run's 100 figures, 99 equal
clean4's. The one that moved is ``rtl_simulation_s`` (2.877 s to 3.161 s),
because the bench has four more phases. The main figures are listed below.

==========================  ==================  ==================
Figure                      1.0 (clean4)        1.1 (clean5)
==========================  ==================  ==================
Setup slack, func SS        +38.926 ps          +38.926 ps
Hold slack, FF              +9.240 ps           +9.240 ps
Clock-pin slew, TT          55.661 ps           55.661 ps
Static drop at SS, VSS      2.518%              2.518%
Power on the workload       33.03 mW            33.03 mW
Die area                    37,945.6 um2        37,945.6 um2
Cells, synthesized          39,895              39,895
Cells, placed               43,342              43,342
DRC violations              0                   0
Mutants, default draw       100%, control 100%  100%, control 100%
Lines and branches covered  99.47%, 99.03%      99.47%, 99.03%
==========================  ==================  ==================

Sign-off's drc runs the kit's deck on 80 of the die's 400 windows in each
draw. On the clean5 database, the default draw (in the sign-off run) and
the draws with seeds 11, 23 and 37 (``--only drc --seed S``) each passed
with no judged marker. The seeded draws took 623, 620 and 606 s at
``-j 4``. In each, the tool set aside as not judged the markers of the
rules that stock blocks break too (its own note).

5 Records of the views
======================

``make views`` in the same run gave the clock tree's slew at every pin and
corner, the timing views away from the hand-off conditions and the model
writer's record, which are given in the integration notes, sections 2.2
and 3. The off-point record, for ``func`` SS and FF:

.. code-block:: text

   BUFx2, 20 fF, SS     worst optimism 9.3 ps (input hold, hrd_rsp_valid), worst pessimism 7.0 ps
   BUFx2, 20 fF, FF     worst optimism 4.3 ps (input hold), worst pessimism 4.1 ps
   BUFx12f, 2 fF, SS    worst optimism 7.8 ps (input setup, hrd_rsp_valid), worst pessimism 12.0 ps
   BUFx12f, 2 fF, FF    worst optimism 2.9 ps (input setup), worst pessimism 4.9 ps

6 Not done
==========

No interface logic model was built, so the off-point residue above was not
compared with one. The SRAM arcs of the views rest on the typical-only SRAM
view. The mutant draws' six survivors stay, with their reasons in
``runs/mutants_draws.rst``. CI (``.ci/run`` on a clean clone of b604838 with
an empty HOME) passed in 13 min 9 s; the commits after it change documents
only.
