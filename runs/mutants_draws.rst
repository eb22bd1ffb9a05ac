=====================================
Mutant draws with seeds 11, 23 and 37
=====================================

1 Runs
======

The bench caught every mutant of the default draw, but the draws with seeds
11, 23 and 37 left 16 survivors between them. Each draw was run with signoff
1.6d on the RTL as committed, before and after the bench was extended, by
``signoff run signoff/warmouth_mtt.toml --only mutants --seed S --out DIR -j 4``
(no ``--seed`` for the default draw). The draw comes from the RTL alone, so
each seed drew the same mutants both times. The bench check
(``--only design,bench``) passed all twelve runs after the change, in 75 s
with its build and 4.1 s of simulation.

The table below gives the mutants caught over all modules and in control
logic, as the tool printed them.

=========  ================  ================  ================  ================
Draw       Before, all       Before, control   After, all        After, control
=========  ================  ================  ================  ================
default    30 of 30 (100%)   20 of 20 (100%)   30 of 30 (100%)   20 of 20 (100%)
seed 11    27 of 30 (90%)    18 of 20 (90%)    29 of 30 (96.7%)  18 of 20 (90%)
seed 23    26 of 30 (86.7%)  17 of 20 (85%)    28 of 30 (93.3%)  19 of 20 (95%)
seed 37    27 of 30 (90%)    19 of 20 (95%)    30 of 30 (100%)   20 of 20 (100%)
=========  ================  ================  ================  ================

The bars are 85% over all modules and 70% in control logic. A mutant proved
equivalent or set aside by rule is redrawn by the tool and not counted above.
Seed 11 had one of each in control logic, seed 23 one of each over all
modules and one set aside in control logic, and seed 37 one set aside over
all modules.

2 Survivors and new tests
=========================

Every survivor was repeated with the command file of its last run
(``mutants/runs/N.log.cmd``) in the draws before and after the change.
Before, each of the 16 passed its last run (reset_both). After, the ten
caught ones fail in the run named below, with first errors such as these
(seed 11 mutants 2 and 26, seed 23 mutant 9, seed 37 mutants 12 and 91):

.. code-block:: text

   BENCH FAIL 1 error(s), first: host read issued on tag 13 while that tag is still owed
   BENCH FAIL 1 error(s), first: line read at tag step 31 not issued and returned within 1000 cycles, 31 reads owed
   BENCH FAIL 1 error(s), first: run 0 of request tag 894 differs from the reference model
   BENCH FAIL 1 error(s), first: back-to-back read 3 of round 0, register 044, reads 0cdc0001, expected 00000123 under mask ffffffff
   BENCH FAIL 1 error(s), first: CNT_REQUESTS reads 0, the ports saw 8

The survivors are listed below with the phase that now answers them. The
loop index of a mutant (tag *t*, slot *i*, entry *j*) was read from the
mutated netlist of its draw. Phases are in ``tb/mtt_tb_tests.svh`` and
described in the Warmouth-MTT Testbench and Verification document, sections
4.1 and 4.2.

=====  ====  ===================================================  ==========================================  ========
Draw   No.   Place and change                                     New test                                    After
=====  ====  ===================================================  ==========================================  ========
11     1     ``mtt_splitter.sv:130``, ``line_last_entry[7]``      none, no port effect (section 3)            survives
             compares ``entry_last`` with 5
11     2     ``mtt_host_read.sv:212``, ``owed[13]`` never set     reset_core, every host-read tag in use      caught
11     26    ``mtt_host_read.sv:237``, ``for_descriptor[31]``     reset_core, every host-read tag in use      caught
             loads on tag 30
11     106   ``mtt_slot_table.sv:124``, ``tag_here[13]`` ignores  none, no port effect (section 3)            survives
             ``slot_tagged[13]``
11     108   ``mtt_slot_table.sv:307``, ``issue_load`` stuck      none, read order only (section 3)           survives
             at 1
23     2     ``mtt_host_read.sv:237``, tag compare of             reset_core, every host-read tag in use      caught
             ``for_descriptor[15]`` inverted
23     9     ``mtt_line_lookup.sv:185``, ``recent_last[11]``      collide, older line behind a conflict       caught
             ignores newer matches
23     10    ``mtt_counters.sv:160``, read gate enable stuck      none, sampling instant only (section 3)     survives
             at 1
23     27    ``mtt_splitter.sv:156``, ``line_bound[6]`` takes     none, no port effect (section 3)            survives
             ``entry_last`` with bit 0 set
23     98    ``mtt_slot_table.sv:301``, ``from_head`` loads       none, read order only (section 3)           survives
             with no release
23     101   ``mtt_host_read.sv:238``, ``for_descriptor[15]``     reset_core, every host-read tag in use      caught
             loads every cycle
23     108   ``mtt_host_read.sv:237``, ``for_descriptor[26]``     reset_core, every host-read tag in use      caught
             loads every cycle
37     12    ``mtt_ahb_regs.sv:133``, ``data_target[1]``          registers, back-to-back reads of the core   caught
             toggles while held                                   side
37     20    ``mtt_host_read.sv:228``, ``live[16]`` cleared       reset_core, every host-read tag in use      caught
             every cycle
37     21    ``mtt_host_read.sv:228``, ``live[26]`` cleared       reset_core, every host-read tag in use      caught
             with no return
37     91    ``mtt_cdc.sv:303``, ``access_request`` set by a      reset_fabric, counters kept through a       caught
             reset                                                fabric reset
=====  ====  ===================================================  ==========================================  ========

The host-read mutants showed only on a high tag, which the traffic reached
rarely or never, because a free tag is taken from the low end. Mutant 91
repeats the last AHB access after a fabric reset, which is seen only when that
access was a counter write. Mutant 12 picks the wrong core-side register when
a read waits in its data phase for the handshake before it, which only
back-to-back reads do.

3 Survivors left
================

Three of the six survivors left change no value at any port. This was
reasoned from the RTL, and the tool's proof did not decide them in its time.

* Seed 11, mutant 1. ``line_last_entry[7]`` reaches the ports only through
  ``limit_ok``, ANDed with ``open_limit[7]``. ``open_limit`` holds the
  entries below the cursor at which the open run began, so bit 7 is never
  set, and the term is 0 with and without the mutant.
* Seed 23, mutant 27. ``line_bound[6]`` changes only on the last segment of
  a request with ``entry_last`` 4. Entries 5 to 7 are then out of range, so
  the merge loop stops at boundary 5 at the latest, and ``held_bound[6]`` is
  never selected.
* Seed 11, mutant 106. It rewrites the tag of a waiting slot only if the
  slot's owner is granted a second read while the slot waits. The owner
  issues one read for each allocation and releases only after the fill that
  the slot also waits on, so that never happens.

Probes for these three conditions, added to a copy of the RTL built outside
the repository, did not fire in the twelve runs. The probes were not seen to
fire on a bad input, so they support the reasoning and prove nothing.

The other three change what the ports show, but only in ways that the
Interface Specification leaves free, so no check written from it can fail.

* Seed 11, mutant 108, and seed 23, mutant 98. The slot table still picks
  only slots whose reads may issue, but in another order (mutant 98 takes the
  lowest slot number instead of the oldest, and mutant 108 drops a pick that
  waits for a tag or for the host-read skid). Only the order and the cycle
  of host reads change, and the specification sets no order of reads.
* Seed 23, mutant 10. The counters' read register reloads in every cycle,
  so the fabric captures the count a few cycles after the core took the
  access. Both are values that the counter held during the transfer, and the
  specification does not fix the instant at which a read samples.

4 Release 1.4's RTL
===================

The three draws were repeated on release 1.4's RTL with release 1.4's bench
(cb847cc), by ``signoff run signoff/warmouth_mtt_eco2.toml --only mutants
--seed S -j 2`` in run clean12's clone. The RTL differs from release 1.2's,
so each seed drew other mutants than in section 1. The same draws on the
bench before cb847cc gave the same counts and survivors. The table gives
the counts as the tool printed them.

=========  ================  ================
Draw       All               Control
=========  ================  ================
seed 11    28 of 30 (93.3%)  18 of 20 (90%)
seed 23    29 of 30 (96.7%)  19 of 20 (95%)
seed 37    30 of 30 (100%)   20 of 20 (100%)
=========  ================  ================

Five of the six survivors have the place and kind of a survivor of
section 3. Their loop indices were not read from the mutated netlists.

* Seed 11, mutant 2: bit 1 of the constant inverted in the compare of
  ``line_last_entry`` with ``entry_last`` (section 3, seed 11 mutant 1).
* Seed 11, mutant 105: ``slot_tagged[13]`` stuck at 0 in ``tag_here``
  (seed 11 mutant 106).
* Seed 11, mutant 107: ``issue_grant`` stuck at 1 in ``issue_load`` (seed
  11 mutant 108).
* Seed 23, mutant 27: ``entry_last`` bit 0 stuck at 1 in ``line_bound``
  (seed 23 mutant 27).
* Seed 23, mutant 97: ``release_head`` inverted as the condition of
  ``from_head`` (seed 23 mutant 98).

The sixth is new in release 1.4. Seed 11, mutant 14, leaves
``both_stage2_n`` of the core's reset synchronizer out of the asynchronous
clear. An overlap of the two reset pins still clears ``both_stage1_n``, so
``both_stage2_n`` falls at the first ``clk_core`` edge after the overlap
and rises at the second, and ``rst_both`` is high at that second edge
rather than from the overlap on. The core is in reset through that edge in
both cases, and the record of owed reads is cleared there, so the state
after the reset is the same. This was reasoned from the RTL and not
proven.
