============================
Warmouth-MTT Design Review
============================

1. Scope
========

The architecture plan of Warmouth-MTT was reviewed against the requirements
before design work began. Concrete cases were worked through the plan by hand,
and its budgets were recomputed. Only faults that could be shown with a
failing case were kept. The plan was then changed, and the specification
states the result. Each serious finding names the testbench run or flow run
that covers it. Testbench runs are named by their ``test`` setting.

2. Findings on the plan
=======================

The findings on the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Set *s* holds line L0 with no open slot. Request A needs L1 on *s*,
       and B, one cycle behind, needs L0. B searches the claims in cycle 4
       before A is allocated, hits L0 in the tag RAM, and is then served
       L1's pages after A's fill.
     - Serious
     - The outcome is decided in cycle 5 against the claims at the end of
       that cycle, including the slot allocated one cycle earlier.
     - ``test=collide``, Murphi pipeline model
   * - R2
     - Slot Q joins P's fetch, and P's return is written while Q is in
       cycle 5. The return sets presence only for slots already joined, so
       Q stays absent for good and release stops at Q.
     - Serious
     - A joining slot copies its owner's presence bit at allocation, and a
       return in cycle 5 counts as present.
     - ``test=collide``, Murphi pipeline model
   * - R3
     - A core reset falls while tag 3 is out for line X. The sweep ends
       before the host round trip, tag 3 is reused for line Y, and the old
       return is written as Y.
     - Serious
     - Tags come from a free list. The owed vector survives a core reset
       alone, returns on tags that nothing waits on are discarded, and an
       owed tag is not reused before its return.
     - ``test=reset_core``, Murphi message model
   * - R4
     - A reset arrives 200 ps before an edge with ``req_valid`` and
       ``req_ready`` high. The sender counts the request as taken while the
       intake register is cleared at that edge.
     - Serious
     - The ready and valid outputs are gated by the domain's reset. The
       point at which a reset of one domain alone is taken was later moved
       to a clock edge (S3).
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
   * - R5
     - A 1 MB request spans 33 lines. A page that is not present in line
       32, or a failed read of it, is found long after the first run has
       left, so the request cannot end in a single fault run.
     - Serious
     - A check fault gives one zero-length run with both flags. A later
       fault ends the request with one zero-length fault run after the runs
       already sent.
     - ``test=faults``
   * - R6
     - VA at the region base with length 0 gives a last-byte offset of
       2\ :sup:`64` - 1, so a legal request faults or walks 2\ :sup:`52`
       pages.
     - Serious
     - The last-byte offset is computed at 65 bits, and a zero-length
       request gives one zero-length run and takes one slot.
     - ``test=faults``, model tests
   * - R7
     - Slot 2 owns the fetch of X and slot 3 joins it. The return fails,
       both fault, and a new lookup for X reads slot 3's claim as present
       or in flight.
     - Serious
     - A failed return writes no bank or tag and marks the claim failed. A
       lookup on a failed claim issues its own read once the older slots on
       the set have released.
     - ``test=faults``
   * - R8
     - "Invalidate all lines" is issued while a read of the old line is in
       flight. The return sets the tag valid after the sweep, and open
       slots on the line serve new lookups.
     - Serious
     - A command runs only with the intake closed, the slots empty and no
       tag owed (widened by S1).
     - ``test=invalidate``
   * - R9
     - With the configuration handshake idle, a fabric reset alone starts no
       transfer, so the core keeps ``enable`` and the old table base while
       software writes a new base with requests in flight.
     - Serious
     - Each reset is carried into the other domain, the core treats a
       fabric in reset as ``enable`` low, and the configuration is sent
       again when either domain leaves reset.
     - ``test=reset_fabric``
   * - R10
     - Cycle 2 held VA minus base, plus length minus 1, and the bounds
       compare in series, about 930 ps against 925 ps of logic time.
     - Serious
     - Both offsets are computed side by side at 65 bits in cycle 2, the
       compare moves to cycle 3, and the budget gains the skew and clock
       derate line.
     - Placement run "Placement on the rectangle with notch keep-outs": cycle 3 at +163 ps at SS
   * - R11
     - The SRAM view is typical only. A read at SS is nearer 300 ps than
       the 240 ps that sign-off sees.
     - Minor
     - Paths after a read are designed to 300 ps, and figures that rest on
       the view are marked as estimates.
     - Same placement run: worst SRAM-to-flop path +140.5 ps (estimate, typical view)
   * - R12
     - During a core reset the slot gates are closed, so slot valid bits
       keep old values and release stale runs afterwards.
     - Minor
     - Every clock gate's enable includes its domain's reset.
     - ``test=reset_core`` and ``test=reset_both`` from a random start.
       The four-state reset simulation is not written yet
   * - R13
     - Slot B waits behind an older slot to issue its read of Y, and C then
       needs Y. The outcome table had no row for this claim.
     - Minor
     - C joins B's fetch.
     - ``test=collide``, Murphi pipeline model
   * - R14
     - Eight-page hit requests at random alignment cross a line seven times
       in eight and run at about 0.53 requests a cycle.
     - Serious as raised
     - No change. A line is read whole and the open run is carried into the
       next line, so each extra line costs one cycle. Both rates are stated.
     - ``test=workload``
   * - R15
     - The top level's drop to the feed points adds to the block's own 3%.
     - Minor
     - No change. The 3% is the block's limit, measured from the feed
       points, and the integration notes state that the top level's drop
       comes on top.
     - Sign-off IR check

3. Later findings
=================

Five further cases raised against the plan are listed below with their
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An invalidation reports done while a request still holds the old
       descriptor. A request between its descriptor read and its slot, or a
       run held in the output buffer by ``run_ready`` low, is not covered
       by an empty slot table with no tag owed.
     - Serious
     - Every stage from the intake to the splitter's output buffer,
       including an open run, must be empty before a sweep starts.
     - ``test=invalidate``
   * - S2
     - A lookup reads the tag as A in cycle 4 and waits in cycle 5 with the
       table full. B's fill replaces the set and B's slot releases, so no
       claim remains, and the stale tag read decides "present".
     - Serious
     - A lookup that stalls in cycle 5 reads the tag again and is decided
       only on a read made while it waits.
     - ``test=collide`` (full-table wait), Murphi pipeline model variant
       without the fresh read fails
   * - S3
     - ``rst_core_n`` falls just before an edge and forces
       ``hrd_req_valid`` low at once, while the fabric, with 470 ps outside,
       still samples it high. ``hrd_rsp_ready`` fails the same way with
       640 ps outside.
     - Serious
     - A reset of one domain alone is sampled at its clock edge. Assertion
       at once is kept only for both resets together.
     - ``test=reset_core``, ``test=reset_fabric``
   * - S4
     - Both resets asserted in mid-traffic clear the owed vector, while the
       fabric still returns an old read, which later fills a new line.
     - Serious
     - The Interface Specification states that both resets together also
       reset the host-read fabric, which drops its outstanding reads. The
       testbench's fabric model does the same.
     - ``test=reset_both``
   * - S5
     - After a fabric reset alone, the core accepts requests under the old
       ``enable`` for a few cycles until the cleared registers arrive by
       handshake.
     - Serious
     - The core clears its copy of ``enable`` as soon as it sees the fabric
       in reset, until new configuration arrives. A table base is applied
       only with no request in flight.
     - ``test=reset_fabric``, ``test=registers``

4. Figures recomputed
=====================

The review recomputed the outline against the macros, the descriptor pair in
the upper band, the pitch of the return pins, the M6 tracks over the line
banks, the merge loop, cycle 3 and the hit latency. All of them close, and
they are derived in the specification, sections 2 and 10.

5. Review of the 900 MHz grade plan
===================================

The plan of the 900 MHz grade (specification, section 14) was read against
release 1.2's measured paths before any work on the grade. Three serious
faults were found, and the plan and the grade's limits were changed. They
are listed below with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The port budgets were scaled with the period, which gave the
       host-read return 605 ps outside. Its top-level route still takes
       640 ps, so the chip path needs 640 + 471 + 35 = 1146 ps in a
       1111 ps cycle while both sides pass. The other core interfaces fail
       the same way by 26 to 32 ps.
     - Serious
     - The grade keeps the specification's outside delays (590, 530, 470
       and 640 ps), and the shorter cycle comes out of the block's share.
     - Sign-off timing of ``warmouth_mtt_900``, ``make path-groups`` on
       the grade (run clean8)
   * - G2
     - Sign-off holds port registers within 5% of the period of the mean
       clock arrival, 55.6 ps at 1111 ps. Release 1.2 reads 53.3 ps because
       the return bus's registers are clocked early, so useful skew at the
       port registers has 2.3 ps of room.
     - Serious
     - Port registers and the clock gates ahead of them take no useful
       skew, the return bus's early offset is set again against 55.6 ps,
       and the request and run inputs are closed in the RTL.
     - Sign-off ``clocks`` on the grade, ``make hold-buffers`` (run
       clean8)
   * - G3
     - The clock tree was counted as a setup lever. Its trunk nets are
       common to launch and capture, so reconvergence pessimism removal
       already takes out their derate. Moving the line banks' clock pins
       trades their inputs against their reads, and skewing the splitter's
       capture flops later takes about 15 ps from a hold slack of 8.6 ps
       at FF.
     - Serious
     - The tree counts for no slack. An RTL patch on release 1.2's sources
       is planned from the start for the fill-priority address select, the
       line store to ``held_tail`` and the request and run gate enables.
       The tree keeps slew targets for quality, and hold buffers are
       counted by class against release 1.2's.
     - Path groups before and after the patch (runs g900_trial,
       g900_patched_place, clean8), bench, coverage, mutants and
       equivalence on the patched RTL and ``make clock-tree`` (run clean8)

The same reading found that the shift constraints bound the crossings to
1176 ps, which must follow the grade's 1111 ps. It recomputed as sound the
clocks of both modes, the SRAM powers, the power figure of 36.0 mW, the
outline, the cell ceiling and a drop of about 2.75% on VSS at the grade's
power.
