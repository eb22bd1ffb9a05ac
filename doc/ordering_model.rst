=======================================
Warmouth-MTT Ordering Protocol Models
=======================================

1. Design
=========

The slot table keeps runs in request order while host-read returns arrive in
any order. Every segment takes one slot in segment order, and a slot is
released only from the head once its presence bit is set, as in the buffer of
"Algorithm for micropipeline buffer control" (section "Pipeline's buffer
algorithm for servicing"). A segment that needs a line whose fetch is already
owned by an older slot joins that fetch, and one return then sets the presence
bit of every slot that waits on the line, as for tasks with the same input
data in the same paper (section "Tasks with same data"). The claims, the
outcome table, the host-read tags, the owed-tag vector and the invalidation
rule are those of the Warmouth-MTT Architecture Plan, section 5.

The protocol is checked with two explicit-state models for the Murphi checker
rumur, at the smallest size at which requests collide. The message model takes
each transfer as one atomic step and covers resets and invalidation. The
pipeline model steps the lookup and the slot table one clock cycle at a time,
with the stalls and bypasses of the design and no others. The rules in
section 3 come from these models.

2. Models
=========

2.1 Sizes
---------

The sizes of the models are compared with the design's in the following table.

==========================  ========  =========  ===============
Quantity                    Message   Pipeline   Design
==========================  ========  =========  ===============
Slots                       2         2          16 (12 to 20)
Sets                        2         2          256
Lines that map to one set   2         2          any
Host-read tags              3         2          32
Segments per request        1         1          up to 33
==========================  ========  =========  ===============

Sets, lines and tags are symmetric in both models, so the checker merges
states that differ only by a renaming of them.

2.2 Slot states
---------------

Each open slot is in one of the states below. A free slot holds no fields at
all, so that idle contents do not multiply the states.

============  ==================================================================
State         Meaning
============  ==================================================================
``PRESENT``   The line is in its bank
``ISSUE``     Waits to issue its own read, once no older slot is open on its set
``FETCH``     Owns a read in flight and records its tag
``JOIN``      Waits on the fetch of an older slot, whose index it records
``FAULT``     The fetch failed, and the slot will give a faulting run
``NO_LINE``   Message model only, a request faulted by a descriptor read error
============  ==================================================================

The claim of a set is the newest open slot on it. The outcome at allocation
follows the table of the Architecture Plan, section 5, with a claim in
``ISSUE``, ``FETCH`` or ``JOIN`` on the same line giving a join.

2.3 Message model
-----------------

The message model (``model/murphi/messages.m``) holds the slot table, one
descriptor cache entry, the tag RAM and one bank for each set, the owed-tag
vector, the host-read fabric, a stage register between the descriptor read
and slot allocation, and the splitter's output register. The fabric accepts a
read on any tag that is not owed and returns every read exactly once, in any
order, with or without an error. A return on a tag that no slot or descriptor
miss waits on is discarded.

A core reset alone empties the slots, the stage, the output register and the
caches, and keeps the owed-tag vector and the reads in the fabric. A reset of
both domains also drops the reads in the fabric and clears the vector.
Software may rewrite the descriptor and its lines once, and then issue one
invalidation command that clears the descriptor and every tag. Host data
carries a version, 0 before the rewrite and 1 after it, so a run from old
contents can be told apart.

2.4 Pipeline model
------------------

The pipeline model (``model/murphi/pipeline.m``) fires one rule for each clock
cycle. In each cycle, a new segment on any line may arrive at cycle 4, and a
return on any owed tag may arrive with or without an error. A core reset or a
reset of both domains takes a cycle of its own. Every register is updated from
the values at the start of the cycle, except for the bypasses named below.

===========  ===================================================================
Step         Work in each cycle
===========  ===================================================================
Cycle 4      The segment reads the tag RAM. A fill takes the port, and the segment stays in cycle 4.
Cycle 5      The outcome is decided on the tag read of the previous cycle and on the slot table at the start of the cycle, which holds the slot allocated in the previous cycle. The return of the same cycle is bypassed into the claim, as present on a fill and as failed on an error. The slot is allocated at the tail.
Stall        With the table full, or with no tag read in hand, the segment stays in cycle 5 and reads the tag RAM again. A fill takes the port, and the segment waits one more cycle.
Cycle 6      The oldest slot not yet read drives the bank address if it is present. A fill takes the port, and the read is retried. A faulted slot passes without the port.
Cycle 7      The head's data is captured and the head is released. The slot behind it drives the bank address in the same cycle.
Return       A fill writes the bank and the tag RAM and sets the presence of the owner and its joined slots. An error writes neither and faults them.
Issue        One read a cycle, from the oldest slot in ``ISSUE`` with no older open slot on its set, on a tag that is not owed.
===========  ===================================================================

2.5 Checks
----------

The checks are listed in the following table. An assertion is made at the
step that it names, an invariant in every state, and the drain check from
every state.

===========  =========  ===========================================================
Form         Models     Check
===========  =========  ===========================================================
invariant    both       At most one fetch is in flight on each set
invariant    both       A joined slot's owner is open, older, on the same line and waiting or fetching, and a fetching slot's tag is owed
assertion    both       A fill replaces no line that an open present slot has not yet read
assertion    both       A present slot reads the line that it asked for
assertion    both       Slots release in allocation order
assertion    both       A return arrives only on an owed tag
assertion    both       The fabric gets no read on a tag that it still owes
assertion    message    Presence is set only on a waiting slot
assertion    message    No run from old contents leaves after done
liveness     both       Every request drains (see below)
===========  =========  ===========================================================

The drain check requires that, from every reachable state, a state can be
reached in which the slot table, the stages and the owed-tag vector are empty.
Each reachable state is also reached with resets switched off, and the check
is made on that copy, so a reset cannot serve as the way out.

Each model also carries covers of the cases that it is meant to reach, and a
run in which a cover is not reached fails. The pipeline model's covers include
a claim allocated one cycle earlier on the same line and on another line, that
claim overruling a tag RAM hit, a claim made present by a fill in cycle 5, a
claim failed by an error in cycle 5, a join on a slot waiting to issue, an
error that faults a joined slot, a lookup and a head read displaced by a fill,
a lookup stalled on a full table, a read waiting for a free tag, and a
discarded return. The message model's covers include each outcome of the
table, a request faulted by a descriptor error, a core reset with reads
outstanding and an invalidation that waits for an owed tag.

3. Decisions
============

The models settled the following rules, which the slot table RTL must follow.

1. The return of a cycle is bypassed into the cycle-5 outcome with its error
   flag. A claim whose fetch fails in that cycle counts as failed, so the new
   slot waits for the older slots on the set and then issues its own read
   (section 4.1).
2. A joined slot records the index of the slot that owns the fetch, not a tag,
   because a slot in ``ISSUE`` has no tag yet when another slot joins it. A
   return sets the presence of the owner and of every slot that names it. The
   owner is always older, so its index cannot be reused while a joined slot
   waits.
3. The cycle-5 outcome needs no bypass of a release or of a read issued in
   the same cycle. The allocation of the previous cycle is already in the
   table. The bypass of the fill's tag write into the compare is never used,
   because the set of a fill always holds the fetching slot, which is then the
   claim.
4. A stalled lookup decides only on a tag read made in the previous cycle. A
   fill in between takes the port, so a read that a fill could have made stale
   is never used.
5. A full table is judged on the slot count at the start of the cycle, and a
   release makes room from the next cycle.
6. Reads are issued at most one a cycle, no earlier than the cycle after
   allocation, and a tag freed by a return is issued again no earlier than the
   next cycle. Any tag that is not owed may be used.
7. A return that no slot waits on takes no RAM port.
8. A descriptor read error gives the waiting request one slot that is faulted
   at once, so the request still leaves one faulting run in order.
9. The invalidation command reports done only when intake is blocked, every
   stage from the descriptor read to the splitter's output register is empty,
   the slot table is empty and no tag is owed (section 4.2). An open run held
   by the merge loop counts as a stage that is not empty, although the model
   has no open runs.

4. Counterexamples
==================

4.1 Error return in the decision cycle
--------------------------------------

With the bypasses exactly as the Warmouth-MTT Architecture Plan, section 5,
states them, the pipeline model fails the invariant on joined slots in the
fifth cycle. Segment A needs line X, which is not cached, so its slot issues
the read on tag 0. Segment B, two cycles behind, also needs X. In B's cycle 5
the claim is A's fetch in flight, and the return on tag 0 arrives in the same
cycle with an error. A is faulted, and B is allocated joined to a fetch that
has already failed. No return will set B's presence, so B would hold the head
for ever. Rule 1 of section 3 removes the case, and the run
``pipeline_no_error_bypass`` keeps the counterexample.

The testbench case places an error return at every cycle offset around a
join, including the join's decision cycle, for a burst of requests to one cold
line. The first request must end with a host-read error, and each later
request must issue its own read and leave with the right entries.

4.2 Invalidation done on the weaker rule
----------------------------------------

With done reported on an empty slot table and no owed tag alone, the message
model fails the check on old contents in two ways.

* A run that left its slot before the command is still in the splitter's
  output register when the sweep ends, and it leaves after done with the old
  line.
* A request that read the descriptor before the rewrite is still between the
  descriptor read and slot allocation when the sweep ends. It is allocated
  after done and leaves a run computed from the old descriptor.

The testbench case issues each invalidation command at every cycle offset from
the acceptance of a request, so that the request is between the descriptor
read and slot allocation, and again with a run held in the output register by
``run_ready`` low. No run from the old descriptor or
line may leave after done, and the next request must fetch the new contents.

4.3 Rules that the design replaced
----------------------------------

Each variant in the following table puts back one rule that the design has
replaced, and fails on the check named, which shows that the check can fail.
The findings are those of the Warmouth-MTT Design Review of the Architecture
Plan, section 2.

============================  =======  ====================================================================
Run                           Finding  Rule put back, and the check that fails
============================  =======  ====================================================================
pipeline_no_claim_bypass      R1       Claims read without the slot allocated in the previous cycle. A fill replaces a line that an open present slot has not yet read.
pipeline_no_presence_bypass   R2       No bypass of a fill in cycle 5 into a join. A joined slot waits on a fetch that has completed.
messages_reset_clears_owed    R3       A core reset clears the owed tags. The descriptor miss after the reset issues a read on a tag that the fabric still owes.
pipeline_no_stall_reread      none     A stalled lookup keeps its first tag read. A present slot reads another line.
============================  =======  ====================================================================

The testbench cases for R1, R2 and R3 are those that the review names for
each finding. The last variant is the stale read that rule 4 of section 3
answers.

A lookup waits on a full table with a hit on line X. Meanwhile a fetch of
line Y on the same set is filled and its slot is released, so no claim is
left on the set. On the first tag read the lookup is allocated present on X,
and it reads Y from the bank. The testbench case holds the table full while a
fill replaces the line of the waiting lookup's set, and the only claim on that
set releases before the lookup is decided.

5. Results
==========

The runs of ``make -C model/murphi`` are listed in the following table, with
four threads for the models that must pass and one thread for the variants
that must fail. The times are wall-clock times on a shared machine and change
with its load.

============================  ==========  =========  ========  ===========================================
Run                           Required    States     Time (s)  Result
============================  ==========  =========  ========  ===========================================
messages                      pass        2,893,324  170       no error, 12 covers reached
pipeline                      pass        495,818    65        no error, 12 covers reached
messages_weak_done            fail        7,020      0         run from old contents leaves after done
messages_reset_clears_owed    fail        19         0         read on a tag that the fabric still owes
pipeline_no_claim_bypass      fail        11,756     1         fill replaces a line an open slot needs
pipeline_no_presence_bypass   fail        590        0         joined slot waits on a completed fetch
pipeline_no_error_bypass      fail        591        0         joined slot waits on a failed fetch
pipeline_no_stall_reread      fail        83,237     6         present slot reads another line
============================  ==========  =========  ========  ===========================================

Each variant is the model file with one constant changed, made in the build
folder by the make target, which checks that the variant fails on the check
named above and on no other.

6. What the models leave out
============================

The models do not cover the following, and the testbench must.

* Sizes beyond those of section 2.1, and requests of more than one segment.
  The merge loop, runs carried across lines and the fault run that ends a long
  request are not modelled.
* Back-pressure. In the pipeline model ``hrd_req_ready`` and ``run_ready`` are
  always high, and a captured head leaves at once.
* The descriptor path in the pipeline model, and more than one key in the
  message model. A descriptor miss there holds no intake register, and the
  invalidation command clears the descriptor and all lines together, so the
  commands for one key and for all descriptors are not checked apart.
* Resets during an invalidation. The message model stops resets once the
  table is rewritten, because with them the run did not finish within five
  minutes.
* The sweep's duration, which is folded into the reset step, and the edge on
  which a reset arrives. A fabric reset alone, the clock crossings and the
  AHB-Lite slave are not modelled.
* Page entries, their present bits and fault codes other than the host-read
  error. Line contents are a line identity and, in the message model, a
  version.
* Latency and throughput. The drain check shows that every request can leave,
  not how soon.

7. Running the models
=====================

``make -C model/murphi`` builds and runs every model and variant. It needs the
Debian package ``rumur`` and gcc, and it writes the generated C, the verifiers
and their logs to ``build/murphi``. The verifiers are compiled with
``-O2 -mcx16``, and each run stops as failed after 300 s. The target prints one
PASS or FAIL line for each run and a final line, and it exits non-zero if a
model fails, if a variant passes or fails on another check, or if rumur or the
compiler is missing. The runs of section 5 used rumur 2025.02.02 and gcc
12.4.
