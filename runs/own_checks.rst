=====================================
Own flow checks seen to fail
=====================================

1 Checks
========

The flow through placement stops on each of the faults below. The following
table names the check, the hook or script that holds it and the stage at which
it runs. ``check_placement`` also runs after detailed placement.

============================= =============================== =====================
Fault                         Check                           Stage
============================= =============================== =====================
SDC name that matches nothing ``hooks/synth_post.tcl``        1_synth
unconstrained endpoint        ``hooks/constraint_checks.tcl`` 1_synth, 3_5, 4_1
illegal macro                 ``hooks/macro_checks.tcl``      2_2, 3_5
unconnected supply            ``hooks/supply_checks.tcl``     2_4, 3_5
floorplan and scan targets    ``scripts/check_floorplan.tcl`` after 3_place
SLVT share over 35%           ``scripts/vt_share.py``         after 1_2 and 3_place
============================= =============================== =====================

2 Failures met in the flow itself
=================================

Two of the checks failed on real faults while the flow was brought up. The
first macro placement put the descriptor pair 24 nm above the core, because
``place_macro`` moves a macro onto the M4 track pitch:

.. code-block:: text

   macro_checks: u_desc_cache/desc_hi/macro leaves the core
   macro_checks: u_desc_cache/desc_lo/macro leaves the core

``hooks/macros.tcl`` now takes each position to that pitch, downwards at the
top edge and upwards at the bottom edge. The supply check then stopped the
power grid stage on tie cells that the floorplan stage had not yet legalised,
and later stopped placement on repair buffers, which ORFS connects to the
supplies only in its final report:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_desc_cache/desc_hi/macro_18/VDD at location (1.161um, 83.274um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   supply_checks: input145/VDD is not on a POWER net

The grid check right after ``pdngen`` now runs with ``-floorplanning``, which
judges only the fixed instances, and the placement hook runs ``global_connect``
before the full check.

3 Failures on bad inputs
========================

The remaining faults were planted in a session on the placed database of the
first placement (``make -C flow orfs-run RUN_SCRIPT=...``): a copy of
``func.sdc`` naming ``run_redy``, an output delay removed from
``run_addr[7]``, ``line_bank3`` moved into the notch, and one cell of the slot
table taken off VDD. Each check stopped with these lines:

.. code-block:: text

   DEMO sdc name: stopped with: Error: bad_name.sdc, 65 SDC: get_ports run_redy matches nothing
   constraints: unconstrained endpoint run_addr[7]
   macro_checks: u_line_store/line_bank3/macro is not fixed (PLACED)
   macro_checks: u_line_store/line_bank3/macro reaches into the notch
   supply_checks: u_slot_table/place4568/VDD is not on a POWER net

``check_floorplan.tcl`` and ``vt_share.py`` keep their bad inputs in
``tests/cases``, and ``make -C flow test-check-floorplan test-vt-share`` shows
both failing. On the rectangular die with the notch keep-outs, the bad
floorplan gave 20 failures (no keep-out over the notch, utilization, an SRAM
in the notch, pin side and order, SRAM places, a plain flop, scan ports and
supplies), and the netlist with 4 SLVT cells of 7 was rejected at 57.1%.

4 Not covered
=============

The SDC check runs at 1_synth only, where the SDC is first read; later stages
read the SDC that OpenSTA wrote, from which an unmatched query has already
been dropped. ``check_floorplan.tcl`` does not trace stitched scan chains, and
fails when it finds them, until the stitching stage adds that tracing.
