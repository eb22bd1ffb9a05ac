=======================================
Warmouth-MTT Testbench and Verification
=======================================

1. Design
=========

The top-level testbench ``warmouth_mtt_tb`` drives every port of
``warmouth_mtt`` from models of its neighbours and checks the block against
the Warmouth-MTT Interface Specification. It was written from that
specification and from the Warmouth-MTT Architecture Plan, sections 1, 2, 5
and 6, without reference to the units of the RTL. The one exception is the
choice of start slots in the claim-search sweep (section 4.1), which was made
with the lookup and slot-table RTL in view. Its expected results come from
the Warmouth-MTT Specification alone. The bench instantiates the design
once as ``dut`` and reads nothing inside it. It uses no DPI, overrides no
parameter and writes no file.

The bench runs on Verilator (``--binary --timing``) from the project root,
once for each run of section 4. ``clk_core`` takes its period from
``+period_ns``, and ``clk_fabric`` runs at 2.5 ns with an offset of 0.313 ns,
so the two clocks drift against each other. Inputs change a quarter period
after the rising edge of their clock, and outputs are sampled at the edge. A
run ends with ``BENCH PASS`` only when every check has passed. The first
failed check prints its time, the port values involved and ``BENCH FAIL``
with the reason (``+max_errors=N`` lets a run go on to N failures, and
``+verbose=1`` lists every request, run and host read).

The sources are listed in the following table.

===========================  ================================================
File                         Contents
===========================  ================================================
``tb/mtt_tb_pkg.sv``         Transactions, register map, host memory and
                             reference model
``tb/warmouth_mtt_tb.sv``    Clocks, the design, run control and test choice
``tb/mtt_tb_state.svh``      State shared by the bench units
``tb/mtt_tb_checks.svh``     Scoreboard and port assertions
``tb/mtt_tb_agents.svh``     Request driver, host-read fabric, DMA sink and
                             AHB-Lite master
``tb/mtt_tb_helpers.svh``    Regions, traffic, resets and register sequences
``tb/mtt_tb_tests.svh``      Test sequences selected by ``+test``
===========================  ================================================

The counter wrap is proved apart from the bench (section 3.4), with the files
listed below.

===================================  ========================================
File                                 Contents
===================================  ========================================
``tb/formal/mtt_counters_wrap.sv``   Formal harness of ``mtt_counters``
``tb/formal/mtt_counters_wrap.sby``  Proof and cover tasks
``tb/formal/Makefile``               Runs the proof on the RTL and on a
                                     saturating copy
===================================  ========================================

2. Neighbour models
===================

2.1 Host memory
---------------

Host memory is sparse. It holds 64-byte lines in an associative array, and a
line never written reads as 0, so a descriptor there is invalid and a page
entry there is not present. Descriptor tables are placed at
0x7000_0000_0000_0000 and 0x7000_0001_0000_0000, and page arrays below
2\ :sup:`60`, so every host read is classed as a descriptor read or a line
read by its address. The ignored bits *s*-1 to 1 of every page entry carry
random data.

2.2 Host-read fabric
--------------------

The fabric takes reads under a random ``hrd_req_ready`` and copies the line
when it takes the read. It returns each read once, after a random latency
and in random order, and holds a return on the port until it is taken. A
test can make every read of a line fail, or only the next *n*, and can hold
the reads of a line until it releases them at a chosen cycle. A failed
return carries the inverted line, which the block must ignore. When both
resets are low together, the fabric drops every outstanding read.

2.3 DMA sink, request driver and AHB-Lite master
-------------------------------------------------

The DMA sink drives ``run_ready`` high with a set probability or holds it
low. The request driver presents requests from a queue, with idle gaps or as
a random stream, and holds valid and payload until the request is taken,
also across resets. The AHB-Lite master makes single transfers of any
``ahb_hsize``, back-to-back transfers whose address phases overlap the
previous data phase, IDLE and BUSY transfers, and a NONSEQ transfer during
which ``ahb_hready`` is pulled low as by another slave's wait state.

3. Checks
=========

3.1 Reference model and scoreboard
----------------------------------

The reference model translates each request at the edge that accepts it,
from host memory and the table base that software last enabled. It follows
the Interface Specification, section 4: the four checks in their order,
offsets computed at 72 bits, zero length, merging of up to eight
contiguous present pages across line boundaries, and the run rules of late
faults 5 and 6. Page addresses are summed at 72 bits, so the top page of the
64-bit space never merges with page 0. A failed descriptor read is not
cached, so the model takes every descriptor from host memory as it stands.
The scoreboard compares every field of every run with the model, in request
order. A request ends at its one run with ``run_last``, and a run taken with
no request in flight fails. A core reset ends the requests in flight, so any
later run of theirs fails as unexpected.

Where a test rewrites host memory and then issues an invalidation, a request
in flight between the change and the moment the bench reads ``done`` may
match either the earlier or the new contents. Requests accepted after that
read must match the new contents. A core reset also ends the change, because
the sweep after it drops every cached descriptor and line, and it ends a
running command as done.

3.2 Port assertions
-------------------

The assertions below are checked at every edge of the clock named.

==========================================  =================================
Assertion                                   Clock
==========================================  =================================
Once a reset is taken, ``req_ready``,       ``clk_core``
``run_valid``, ``hrd_req_valid`` and
``hrd_rsp_ready`` are low and no transfer
completes
``req_ready`` stays low for 256 edges       ``clk_core``
after ``rst_core_n`` rises
``hrd_rsp_ready`` is high from the ninth    ``clk_core``
edge after the core domain leaves reset
``run_*`` and ``hrd_req_*`` hold valid and  ``clk_core``
payload until taken, unless a core reset
has fallen
``req_ready`` and ``hrd_rsp_ready`` do not  ``clk_core``
move between the input update and the
next edge
No host read on a tag still owed, every     ``clk_core``
read 64-byte aligned, no line read again
while its read is in flight
No request accepted later than 20 ns after  ``clk_core``
a fabric reset falls, or after
``STATUS.core_enabled`` reads clear, until
software sets ``enable`` again
``ahb_hreadyout`` high and ``ahb_hresp``    ``clk_fabric``
low once a fabric reset is taken
An ERROR response takes exactly two         ``clk_fabric``
cycles
==========================================  =================================

A reset of one domain alone is taken from the third edge of its clock after
the pin falls, which allows for the two-stage synchronizer, and transfers at
the first two edges are scored as usual. Both resets low together are taken
at once. The line-read check compares reads issued since the last core
reset, because reads issued before it stay owed.

3.3 Sequence checks
-------------------

The sequences check the following as well:

* ``CMD_STATUS.done`` is never read while a request accepted before the
  ``CMD`` write is in flight or a read issued before it is owed, and done
  and busy are never set together.
* When the block is quiet, ``CNT_REQUESTS``, ``CNT_RUNS``, ``CNT_FAULTS``,
  ``CNT_DESC_MISS`` and ``CNT_LINE_MISS`` equal the counts seen at the
  ports, and ``FAULT_STATUS`` and ``FAULT_INFO`` equal their values derived
  from the fault runs taken. Counts are compared modulo 2\ :sup:`32`.
  ``CNT_JOINS`` is checked in the directed cases of the registers, collide
  and reset_core runs.
* Directed cases count the host reads of chosen lines and descriptors.
* With ``test_mode`` high the reset synchronizers are bypassed (Warmouth-MTT
  Specification, section 6.1), so ``req_ready``, ``run_valid``,
  ``hrd_req_valid`` and ``hrd_rsp_ready`` must be low before the next
  ``clk_core`` edge after ``rst_core_n`` falls.
* A core-side register answers ERROR while the core is in reset, and an
  access within 40 ns of the core reset's end may answer either way. A
  transfer caught by a fabric reset ends OKAY with read data 0.
* After a core reset that caught a command, ``CMD_STATUS`` reads done with
  busy clear, ``CMD`` and ``CMD_KEY`` keep their values, every counter,
  ``FAULT_STATUS`` and ``FAULT_INFO`` read 0, and no done follows once it
  has been cleared (section 4.2).
* Every read has returned and every request has ended when a run finishes.
* A run stops after 200,000 to 300,000 ``clk_core`` cycles, a wait for the
  block to drain or for an AHB transfer has its own limit, and 30,000 cycles
  without a run or an accepted request while requests are in flight fail.

3.4 Counter wrap proof
----------------------

No run reaches 2\ :sup:`32` events, and software can only clear a counter,
not preset it. The wrap is therefore proved on ``mtt_counters`` alone with
SymbiYosys, by ``make -C tb/formal``. The RTL is read with ``read_slang`` and
its own clock gates, under ``multiclock on``, with ``scan_en`` at 0. The
harness drives the event, reset and write inputs freely and reads one
counter, chosen by the solver, in every cycle. Its own 32-bit count follows
the Interface Specification, section 5.1. An event counts at the edge after
it is seen, a write clears the count, an event at the edge of the write
still counts, and the sum wraps to 0. The start state is free, so the first
read sets the count, and every later read must equal it.

The tasks and the outcome that each needs are listed below.

===================  ==========================  ============================
Run                  Design                      Passes when
===================  ==========================  ============================
``wrap``, prove      ``rtl/mtt_counters.sv``     Proved by k-induction,
                                                 depth 24
``wrap``, cover      ``rtl/mtt_counters.sv``     A read of 0xFFFF_FFFF
                                                 followed by a read of 0,
                                                 with no write or reset
                                                 between, is reached
``wrap_saturating``  Copy whose counter stops    The proof fails
                     at 0xFFFF_FFFF
===================  ==========================  ============================

4. Runs
=======

The runs are listed below with what each covers and the review rows of the
Warmouth-MTT Design Review that each covers. Every run ends with the counter
and fault-status comparison of section 3.3. Runs marked with a random start
add ``+verilator+rand+reset+2 +verilator+seed+N``, which starts every flop
and memory of the design at random values.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - Covers
     - Review rows
   * - ``+test=workload``
     - 4,096 back-to-back single-line hits with one run each and
       ``run_ready`` high, 64 uncontended hits, 1,024 hits that cross one
       line boundary, then 3,000 mixed requests with misses, joins, set
       conflicts, descriptor misses, faults and backpressure. Prints the
       figures of section 5. Then 8 back-to-back hit requests of 8\ *n*
       pages over *n* + 1 cached lines, for *n* = 2 to 5, on a region whose
       pages are contiguous across lines (from entry 3) and on one broken at
       entry 3 of every line (from entry 0), each of which must leave its
       runs within *n* + 1 cycles a request.
     - R14
   * - ``+test=collide +seed=2``
     - Two requests on one set at 0 to 3 cycles apart, for one line and for
       other lines in both orders, warm and cold, at fill latencies of 0, 5
       and 10 cycles. Three requests on a cold line with the return at each
       of 21 cycle offsets, with one read of the line. A request joining a
       fetch that waits behind a conflict. A lookup that waits for a slot
       while the table is full and a fill replaces its set's line, for 10
       to 21 requests ahead of it. The claim search from each of the 20
       start slots of the slot table, and a third request back on the
       older line from each start slot (section 4.1).
     - R1, R2, R13
   * - ``+test=faults +seed=3``
     - Every fault code. The order of the checks, unusable descriptors
       (valid clear, key mismatch, shift 11 and 31), page shifts 12, 21 and
       30. Zero length at the first byte, the last byte, one past and two
       past. Addresses and lengths near 2\ :sup:`64`, including a region
       that runs past it and the whole space as one region. Faults 5 and 6
       in the first, a middle and the last line of 1 MB requests, on a
       request's first page and on a line boundary. A failed descriptor
       read, and the requests after it (section 4.2). Physical pages at the
       top of the 64-bit space (section 4.2). An error return on a line that
       two later requests joined, and a later request that reads the line
       again. A block read for key K whose ``key`` field names another key
       of the same entry, after which that key must be translated from its
       own block. Unusable descriptors (shifts 8, 11, 39 to 43 and 63, at
       offsets from 2\ :sup:`39` to 2\ :sup:`43`) and a failed descriptor
       read, whose fault run and ``FAULT_OFFSET`` must read offset 0.
     - R5, R6, R7
   * - ``+test=invalidate +seed=4``
     - Each command with a line or descriptor miss outstanding and the data
       rewritten, checking that the next request fetches the new contents.
       One-key invalidation keeps other keys cached, also a key that shares
       the entry. A command written right after a request is accepted while
       its runs are held by ``run_ready``. ``CMD`` read-back, writes ignored
       while busy, ``CMD_STATUS`` write 1 to clear, and commands under
       random traffic.
     - R8
   * - ``+test=registers +seed=5``
     - Every register, unused addresses, byte and halfword sizes, IDLE and
       BUSY transfers, ``ahb_hready`` low, back-to-back transfers, counter
       clearing, ``FAULT_STATUS`` cleared bit by bit, ``FAULT_INFO``,
       ``CNT_JOINS``, back-to-back reads of every core-side register
       (section 4.2) and the ERROR response while the core is in reset.
       Counter reads met by a core reset at 16 steps of 0.55 ns across the
       capture of the read word, and command and register crossings met by
       fabric resets, with the held-word assertions of the RTL armed.
     - R4
   * - ``+test=reset_core +seed=6``, random start
     - Core resets in traffic at lengths from 20 ns up, at ten phases of a
       core cycle, with reads owed and returned from 8 cycles before release
       to 400 cycles after it, a core-side read and a request in the first
       cycle after release, every host-read tag in use (section 4.2), four
       core resets with ``test_mode`` high, commands caught by a core reset
       (section 4.2), and at 16 steps of 1.25 ns through the configuration,
       command and core-side register crossings, after each of which
       ``CMD_STATUS`` must read done. Command 3 written with its data phase
       ending on the last and on the next ``clk_fabric`` edge at which the
       slave sees the core in reset, which must end as done at once or run.
     - R3, R4, R12
   * - ``+test=reset_fabric +seed=7``
     - Fabric resets alone in traffic with ``req_valid`` held high, after
       each of which every request accepted before it must complete (within
       400 cycles, seven register reads and 600 cycles more in release
       1.4's bench), with the fabric registers read back as cleared, intake closed until software
       enables again, and fresh keys whose descriptors in the earlier table
       would fault. Counters kept through a fabric reset that follows a
       counter write (section 4.2). An ID read in the first cycle after
       release. Transfers caught by a reset. Resets at 16 steps through
       every crossing. Commands 1, 2 and 3 followed by a fabric reset from
       0.2 to 15 ns after the edge that ends the write, after which a
       command must run and end with done.
     - R4, R9
   * - ``+test=reset_both +seed=8``, random start
     - Both resets together at 20 ns and at random phases with reads
       outstanding, overlapping in both orders, an access in the first
       cycle after release, and at 16 steps through every crossing. Two
       20 ns resets overlapping by 0.1 to 20 ns and with gaps of 0.1 and
       2 ns, in both orders, with six reads outstanding at a latency of 300
       cycles, each followed by misses and command 3. Reads held through
       test mode and a core reset.
     - R3, R4, R12
   * - ``+test=stalls +seed=9``
     - Requests of up to 64 pages with ``run_ready`` down to 10%,
       ``hrd_req_ready`` down to 15%, read latencies up to 300 cycles, and
       ``run_ready`` held low for up to 600 cycles.
     - R2, R5
   * - ``+test=random +seed=1``
     - 64 rounds of random traffic and backpressure, each ended by one of:
       a core, fabric or joint reset, a memory change with its
       invalidation, a table-base change, or a stretch of ``run_ready`` low.
     - R1 to R9, R12, R13
   * - ``+test=random +seed=2``
     - As above with another seed.
     - As above
   * - ``+test=random +seed=3``, random start
     - As above from a random start.
     - As above

4.1 Claim-search sweep
----------------------

The slot table allocates its 20 slots in turn, and the claim of a set is the
newest open slot on that set (Warmouth-MTT Specification, sections 5.1 and
5.2). The collide run checks the claim from every start slot with three
requests on one set. R1 misses line X and R2 misses line Y, so R2's fetch
waits behind R1 while the fabric holds the read of X. R3 on Y is accepted at
least eight cycles after R2 and must join R2's fetch with no read of its own.
Every request of the sweep touches one line and takes one slot, so misses on
other sets ahead of R1 move it to each of the 20 slots in turn.

Each start slot is run in the three cases below. Reads are counted at the
host-read request port.

===============  ===========================================  ====================
Case             Requests between R1 and R2                   Passes when
===============  ===========================================  ====================
Two slots open   None                                         X and Y read once
                                                              each, ``CNT_JOINS``
                                                              reads 1
Table full       18 hits on other sets, so that R3 waits for  X and Y read once
                 a slot while R1's slot is the oldest         each
Back on X        None, and R3 asks for line X instead of Y    X read twice, Y
                                                              once, ``CNT_JOINS``
                                                              reads 0
===============  ===========================================  ====================

In the full case R3 may join R2's fetch or find Y present, depending on when
Y returns, so ``CNT_JOINS`` is not checked there. In the back-on-X case the
claim of R3 is R2, so R3 must not join R1's fetch. It fetches X again once
the splitter has taken R2's line (Interface Specification, section 7), by which time
Y has replaced X in the set. These cases follow the first two sweeps. Each
takes three slots, and 3 and 20 have no common factor, so 20 cases in a row
start R1 on every slot with no spacers.

4.2 Directed cases of the specification
---------------------------------------

The directed phases below check behaviour that the Interface Specification
states in sections 3, 4.2, 5, 6.2 and 7. Every request in them is also scored
against the reference model. Reads are counted at the host-read request
port.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Phase
     - Checked
   * - faults
     - Requests after a failed descriptor read
     - Key A shares its cache entry with key B, which is cached. The next read
       of A's descriptor fails, and that request ends with fault 6. A later
       request on B makes no read, so B stays cached. Two later requests on
       A read A's descriptor once more between them and translate in full.
       Of two requests on key C, queued back to back, the first ends with
       fault 6 and the second reads the descriptor again and translates.
   * - faults
     - Physical pages at the top of the space
     - With page shifts 12, 21 and 30, pages climb to the top page
       (2\ :sup:`64` - 2\ :sup:`s`) and go on with page 0, once within a
       line and once across a line boundary. Requests that cross to page 0
       give two runs, the first ending at 2\ :sup:`64`. Runs end on the last
       byte of the space, one run is the last byte alone, and with 4 KB
       pages eight pages merge into one run that ends at the top. The
       reference model's own answer for each of these requests is checked
       first.
   * - registers
     - Back-to-back reads of the core side
     - With the block quiet and ``CNT_JOINS`` cleared, eight rounds read
       ``FAULT_STATUS``, ``FAULT_INFO`` and the six counters with each
       address phase in the previous data phase, each round starting one
       register later. Every read answers OKAY with the value derived from
       the ports (bits 6:1 of ``FAULT_STATUS``, bits 27:16 and 2:0 of
       ``FAULT_INFO``). Each read waits in its data phase for the handshake
       of the read before, and the two clocks drift, so that wait varies.
   * - reset_core
     - Commands caught by a core reset
     - For commands 1, 2 and 3, a held run keeps the command draining while
       the descriptor or the line is rewritten, and a core reset of 25 to
       35 ns falls. ``CMD_STATUS`` reads done at once. After the sweep, the
       counters, ``FAULT_STATUS`` and ``FAULT_INFO`` read 0, and once done is
       cleared it stays clear for 100 cycles. The next request reads the
       descriptor and the line once each and sees the new contents with no
       second command, and the same command then completes as usual.
       Command 2 written during a 200 ns core reset reads done at once, with
       ``STATUS`` showing the core in reset and no command busy.
   * - reset_core
     - Every host-read tag in use
     - Each request has a fresh key, so it reads its descriptor and then its
       line. At each of 32 steps one request has both reads returned, and a
       second request follows with its descriptor read at once and its line
       read held. Core resets after steps 9, 19 and 29 free the slots while
       the held reads stay owed, so the owed reads grow by one a step to 31
       and the last descriptor read can take only the one tag left. Each
       line read must be issued within 1,000 cycles, no read may use a tag
       still owed, and after the held reads return the last request must
       end within 3,000 cycles.
   * - reset_fabric
     - Counters kept through a fabric reset
     - For ``CNT_REQUESTS`` and then ``CNT_RUNS``, eight requests are
       made, a write clears the counter as the last AHB transfer, eight more
       requests follow, and a 20 ns fabric reset falls. Once the block is
       configured again, every counter, ``FAULT_STATUS`` and ``FAULT_INFO``
       must still equal the counts from the ports, because a fabric reset
       clears only the fabric-side registers.

5. Figures
==========

The workload run prints the figures below, measured on the design at the
1.176 ns ``clk_core`` period. The rates count accepted requests or taken
runs over the cycles from the first to the last of them, inclusive. The
latency counts edges from the one that accepts a request to the one at which
its first run is taken.

===========================  ===============  =========================  ========
Figure                       Bound            Traffic                    Measured
===========================  ===============  =========================  ========
``hit_request_rate``         at least 0.999   4,096 single-line hits     1.0000
``hit_run_rate``             at least 0.999   the same hits              1.0000
``hit_latency_cycles``       at most 12       64 uncontended hits        10
``line_cross_request_rate``  none             1,024 hits over two lines  0.3377
===========================  ===============  =========================  ========

The workload run fails when either hit rate is below 0.999 or the latency
is above 12 cycles. The line-crossing rate is reported only. In the workload
the pages of one line are contiguous but the lines are not, so each request
gives one run for each line, and such requests were accepted every third
cycle. The Interface Specification, section 8, gives two cycles for these
requests, one for each segment. With the pages contiguous across the line
boundary, so that each request gives one run, the same traffic ran at 0.5015
requests a cycle.

6. Results
==========

6.1 Bench runs
--------------

All twelve runs of section 4 pass on the RTL as of the 20-slot slot table
(``NUM_SLOTS`` 20), built with Verilator 5.046 and the kit's SRAM models with
their write corrected to replace the word (sign-off run ``cov_bench``).
Together they took 4.2 s of simulation in that run and 473,490 ``clk_core``
cycles, of which the collide run took 10,236. An earlier RTL failed the
invalidate run, because invalidating one key dropped a cached descriptor of
another key that shares its entry, which the Interface Specification, section
5.2, does not allow. The descriptor cache now compares the full key before it
drops an entry.

With the directed cases of section 4.2 added, the twelve runs pass on the RTL
frozen at commit 2f3d524, in the bench check of the sign-off tool with the
same build. They took 3.1 s of simulation and 477,589 ``clk_core`` cycles,
of which the faults run took 7,619 and the reset_core run 48,089. No check of
section 4.2 failed on that RTL.

With the phases added for the mutant draws of section 6.3 (the back-on-X
case of section 4.1 and the last three phases of section 4.2), the twelve
runs pass in the bench check of signoff 1.6d. They took 4.1 s of simulation
and 485,636 ``clk_core`` cycles, of which the collide run took 11,860 and the
reset_core run 50,654.

Each check was seen to fail once, on a copy of the bench with one fault
planted in its own models. The planted faults are listed below with the
failure that they gave.

==============================================  ============================
Planted fault                                   Failure reported
==============================================  ============================
Model run address off by 4 KB                   Run differs from the
                                                reference model
Model merges at most seven pages                Run differs from the
                                                reference model
Model checks rights before domain               Run differs from the
                                                reference model
Fabric never frees a returned tag               Host read issued on a tag
                                                still owed
Fabric drops a return and reissues it           Line read again while its
                                                fetch is in flight
Software enable never opens intake              Request accepted while
                                                intake is closed
Reset taken one edge after the pin falls        ``hrd_rsp_ready`` high while
                                                the core is in reset
Sweep counted as 400 cycles                     ``req_ready`` high inside the
                                                sweep
Line reads counted twice                        ``CNT_LINE_MISS`` differs
                                                from the ports' count
Run stability compare inverted                  Run payload changed while
                                                waiting
Any line of the same set counted as in flight   Line read again while its
                                                fetch is in flight
Fault-run offset one byte late                  Run differs from the
                                                reference model
Model sums page addresses at 64 bits            Reference model gives one
                                                run for a request across
                                                the top page, expected two
==============================================  ============================

The checks of the claim-search sweep, of the test-mode reset and of section
4.2 were seen to fail on copies of the RTL with one change each, built outside
the repository with the Verilator options of the sign-off bench. The first two
changes are the two readings of a mutant that survived a mutant draw on the
16-slot RTL, with bit 0 of the slot constant inverted in the below-tail
compare of ``mtt_line_lookup``. The changes are listed below with the first
failure that each gave.

============================================  ==============================
Change                                        Failure reported
============================================  ==============================
Below-tail compare takes slot 2 as slot 3     collide: line Y read twice,
                                              R1 at slot 0 of the sweep,
                                              two slots open
Below-tail compare takes slot 3 as slot 2     collide: line Y read twice,
                                              R1 at slot 2 of the sweep,
                                              table full
Join event never raised                       collide: ``CNT_JOINS`` reads
                                              0, expected 1
Reset synchronizer ignores ``test_mode``      reset_core: ``hrd_rsp_ready``
                                              high before the first edge of
                                              a reset in test mode
Failed descriptor read written to             faults: the descriptor of the
``desc_lo`` and ``desc_hi``                   key sharing the entry read
                                              twice, expected once
No-wrap term dropped from the splitter's      faults: top page merged with
adjacency compare                             page 0, run differs from the
                                              reference model
Core reset ends a command without setting     reset_core: ``CMD_STATUS``
done                                          reads 0, expected 2
Sweep after a core reset leaves ``desc_lo``   reset_core: request after a
                                              reset that caught command 1
                                              ends with fault 4, expected
                                              none
============================================  ==============================

The counter wrap proof of section 3.4 passes on the RTL, with the cover
reached at step 5, and fails on the saturating copy at step 5, in about 4 s
for the three tasks.

6.2 Coverage
------------

The sign-off coverage check runs the twelve runs together and requires 90%
of the RTL's lines and 90% of its branches. It runs in CI with no exclusion.
Its figures are listed below by sign-off run. Run ``cov0`` measured the bench
before the claim-search sweep and the test-mode reset were added.

==========  =========================  =========================
Run         Lines                      Branches
==========  =========================  =========================
``cov0``    754 of 758 (99.47%)        304 of 308 (98.70%)
``cov_3``   754 of 758 (99.47%)        305 of 308 (99.03%)
==========  =========================  =========================

The test-mode reset of the reset_core run reaches the ``test_mode`` arm of
``mtt_reset_sync``, which ``cov0`` missed. The points that no run reaches are
listed below. No input reaches them, and they are left uncovered rather than
excluded, since the bar is met without exclusions.

==================  =============================  ==============================
Module              Line text                      Why no input reaches it
==================  =============================  ==============================
``mtt_desc_cache``  ``default: begin``             Default arms of the
                                                   ``miss_state`` (5 of 8 codes)
                                                   and ``control_state`` (11 of
                                                   16 codes) cases. Both
                                                   registers are reset to a
                                                   named state and loaded only
                                                   from next-state logic that
                                                   gives named states.
``mtt_desc_cache``  ``if (tag_sweep_busy) begin``  Else arm in the state
                                                   ``CONTROL_LINES_WAIT_BUSY``.
                                                   The tag sweep starts at the
                                                   edge that enters the state,
                                                   so ``tag_sweep_busy`` is
                                                   high in every cycle of it.
==================  =============================  ==============================

6.3 Mutants
-----------

The sign-off mutant check (run ``cov_mut``) caught 30 of 30 mutants drawn
over all modules, against a bar of 85%, and 20 of 20 in control logic,
against 70%. No mutant was proved equivalent or set aside. With the directed
cases of section 4.2 added, the default draw was again caught in full, 30 of
30 and 20 of 20. The default draw on the 20-slot RTL holds no mutant of the
below-tail compare, which is why that compare was checked with the RTL copies
of section 6.1.

The draws with seeds 11, 23 and 37 left 16 survivors. The back-on-X case of
section 4.1 and the last three phases of section 4.2 were written for them,
and each was seen to fail on the survivors that it answers. The draws before
and after these phases are listed below, as mutants caught over all modules
and in control logic.

=========  ==========  ==========  ==========  ==========
Draw       Before,     Before,     After,      After,
           all         control     all         control
=========  ==========  ==========  ==========  ==========
default    30 of 30    20 of 20    30 of 30    20 of 20
seed 11    27 of 30    18 of 20    29 of 30    18 of 20
seed 23    26 of 30    17 of 20    28 of 30    19 of 20
seed 37    27 of 30    19 of 20    30 of 30    20 of 20
=========  ==========  ==========  ==========  ==========

Six survivors are left. Three change no port value in any cycle: bit 7 of
the splitter's last-entry decode, which meets a limit bit that is never set,
the splitter's bound of entry 6 for a last entry of 4, which is never
selected, and a second tag write to a waiting slot of the slot table, which
would need a second grant to the slot's owner while the slot waits. The other three change
only what section 7 leaves unchecked. Each is set out in the run record
Mutant draws with seeds 11, 23 and 37.

7. Not covered
==============

The following is not checked by the bench:

* Scan shift. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode``
  is raised only around four core resets of the reset_core run. The bypass
  of the fabric's reset synchronizer is not checked at the ports.
* A rewrite of host memory that spans more than one line or descriptor
  before one invalidation, because the model keeps two versions only.
* ``CNT_JOINS`` outside the directed cases of the registers, collide and
  reset_core runs, and the line-crossing rate, which is reported without a
  bound.
* The counter wrap at the ports. No run reaches it, and the proof of
  section 3.4 covers ``mtt_counters`` alone, with one counter read in every
  cycle.
* A slot count other than 20. The claim-search sweep counts one slot for
  each request, modulo 20, so with fewer slots it would not visit every
  start slot.
* Conditions within an expression and state-machine transitions, which the
  coverage check does not measure.
* The exact edge at which a reset is taken. The bench allows two edges for a
  reset of one domain alone and none for both together.
* The order of host reads while several slots wait to issue, which the
  Interface Specification leaves free. Two mutants of the slot table's issue
  pick change only that order and survive (draws with seeds 11 and 23).
* The cycle in which a core-side register read samples its counter. Any
  value that the counter held during the transfer is accepted, so a read
  register that keeps reloading until the fabric captures it is not seen
  (draw with seed 23).
* 0x028 as an unused address in revision 0x02. There 0x028 is
  ``FAULT_OFFSET``, but the registers run still lists it among the unused
  addresses (section 8.1). Its write and read-back come before the first
  fault, when both revisions read 0 there, so the check passes in both and
  cannot tell them apart.
* Requests in flight across a fabric reset, in release 1.2's bench. Its
  reset_fabric run allows 400 ``clk_core`` cycles and seven register reads
  after each reset for every request accepted before it to complete. With
  that bound, release 1.4's bench before its correction failed at seeds 4,
  9 and 18 of 1 to 25. At those seeds the intake, S0 and S1 held three
  requests that each missed the descriptor cache, whose reads are made one
  at a time (Warmouth-MTT Specification, section 5.5), so the last one's
  runs came 479 to 484 cycles after the reset. The Interface Specification
  sets no bound there. Release 1.4's bench waits up to 600 cycles more for
  those requests.
* Rights faults in release 1.2's bench. Its registers run asks for the
  rights that the region lacks, so a region that grants all four gives a
  request that does not fault. Release 1.4's bench before its correction
  failed that way at seeds 3, 4, 15 and 20 of 1 to 25, in the
  ``FAULT_OFFSET`` phase. Release 1.4's bench sends those requests to a copy
  of the region that lacks one right.
* ``FAULT_INFO`` after a core reset outside the command phases.
  ``FAULT_INFO`` is compared only while the view of ``FAULT_STATUS`` has a
  bit set, so it is checked to read 0 after a core reset only in the phase
  of commands caught by a core reset (section 4.2).

The last three items stay open for the 900 MHz grade of release 1.3. That
grade must pass release 1.2's bench at its own period (Warmouth-MTT
Architecture Plan, section 9), so the bench is held unchanged for it, and a
new check would leave release 1.2 and the grade answering to different
benches. Release 1.4's bench passes the reset_fabric and registers runs at
every seed from 1 to 25, on release 1.4's RTL.

8. Fault offset register
========================

8.1 Checks
----------

Revision 0x02 of the block adds ``FAULT_OFFSET`` at 0x028 (Warmouth-MTT
Interface Specification, section 5.1). The bench keeps a software view of it
beside those of ``FAULT_STATUS`` and ``FAULT_INFO``. When the DMA sink takes
a fault run while the view of ``FAULT_STATUS`` is all clear, the
``run_offset`` of that run becomes the expected value. A core reset sets it
to 0, and nothing else changes it. The register holds its value while
``FAULT_STATUS`` is clear, so the comparison of section 3.3 reads
``FAULT_OFFSET`` at every call and compares all 32 bits, with bits 31:20
expected at 0. The expected ``ID`` is 0x4D54_5402 in every run.

The registers run still writes 0xFFFF_FFFF to 0x028 and reads it back among
the unused addresses. It does so before the first fault, where
``FAULT_OFFSET`` reads 0 and the write has no effect, so that check holds in
both revisions.

8.2 Phases
----------

The phases below were added at the end of three runs, after every earlier
phase. The earlier phases are unchanged apart from the extra read of
section 8.1 in each comparison, which moves their later timing. Each fault is
made by one request on a 256-page region whose page 250 is not present and
whose line of pages 160 to 167 fails on every read. The expected offset is
always that of the fault run taken by the DMA sink. That run's offset must
also equal the one section 4.5 of the Interface Specification gives, which
is 0 for a fault at the check or a failed descriptor read and otherwise the
distance from ``req_va`` to the first byte of page 250 or page 160.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Run
     - Phase
     - Checks
   * - ``+test=registers +seed=5``
     - ``FAULT_OFFSET`` of each fault code
     - Seven faults, each the first after ``FAULT_STATUS`` is cleared: codes
       1 to 4 at the check, code 5 for a request from page 170, code 6 for
       a request from page 2 and code 6 on a failed descriptor read. Where
       the region grants all four rights, release 1.4's bench makes the
       rights fault on a copy of it, under a new key, that lacks one.
       ``FAULT_INFO`` and ``FAULT_OFFSET`` are read back to back, twice
       over, after each fault.
   * - ``+test=registers +seed=5``
     - ``FAULT_OFFSET`` kept while ``FAULT_STATUS`` is set
     - A page fault, then a line fault, a domain fault and a page fault at
       other offsets, then a page fault after bit 5 alone is cleared. Both
       registers must still show the first fault.
   * - ``+test=registers +seed=5``
     - ``FAULT_OFFSET`` loaded by the first fault after a clear
     - After a full clear the old offset must still read. The next line
       fault loads its offset, a bounds fault after the next clear loads 0,
       and a page fault after the clear that follows loads its offset.
   * - ``+test=registers +seed=5``
     - ``FAULT_OFFSET`` write
     - Writes of 0xFFFF_FFFF, 0, the complement of the value held and 0x7E
       must answer OKAY and leave ``FAULT_OFFSET``, ``FAULT_INFO``,
       ``FAULT_STATUS`` and the counters unchanged.
   * - ``+test=registers +seed=5``
     - ``FAULT_OFFSET`` in a core reset
     - 40 ns into a 200 ns core reset, a read and a write of
       ``FAULT_OFFSET`` must answer ERROR. It must read 0 after the reset.
   * - ``+test=reset_core +seed=6``
     - ``FAULT_OFFSET`` cleared by a reset in traffic
     - Four rounds of a page fault with an offset of 0x13000 or more, random
       traffic for 60 to 300 cycles and a core reset of 20 to 23 ns. A read
       started at release must answer ERROR (only if it started within
       40 ns of release) or read 0, and the next read must give 0.
   * - ``+test=reset_fabric +seed=7``
     - ``FAULT_OFFSET`` kept through a fabric reset
     - Four rounds of a page fault and a fabric reset of 20 to 41 ns, with
       ``FAULT_INFO`` and ``FAULT_OFFSET`` read back to back before the
       reset, three fabric cycles after release and after the
       configuration is written again.

8.3 Results
-----------

All twelve runs pass on the patched RTL, in 3.8 s of simulation together.
Before the bench change, the same RTL failed only the registers and
reset_fabric runs, both on the ``ID`` value.

Every new phase was seen to fail on a copy of the patched RTL with one fault
put in. With no fault switched on, that copy passed all twelve runs. The
faults and the phases that caught them are listed below. Other runs are
named where the comparison of section 3.3 also caught the fault.

===========================================  ====================================
Fault in the copy                            Caught by
===========================================  ====================================
``ID`` reads 0x4D54_5401                     registers (fabric side), reset_fabric
                                             (access after release)
Offset loads on every fault                  registers (kept while set), and
                                             workload, faults, stalls,
                                             reset_fabric, random 2 and 3
Offset loads only while it holds 0           registers (each code), reset_fabric
                                             (kept through a fabric reset)
Offset cleared when ``FAULT_STATUS`` is      registers (first fault after a
cleared                                      clear)
Code 6 loads 0                               registers (each code)
Bits 19:16 not loaded                        registers (each code), reset_core
                                             and reset_fabric (new phases)
Offset flag taken from the address phase     registers (each code), reset_fabric
                                             (kept through a fabric reset)
Offset not cleared by a core reset           registers (in a core reset),
                                             reset_core (cleared in traffic),
                                             reset_both
Offset cleared by a fabric reset             reset_fabric (kept through a fabric
                                             reset)
Write to ``FAULT_OFFSET`` clears             registers (write)
``FAULT_STATUS``
Write to ``FAULT_OFFSET`` clears it          registers (write)
``FAULT_OFFSET`` answers OKAY in core reset  registers (in a core reset)
``run_offset`` of a code 5 run one too high  every run (scoreboard), and the
                                             fault-run offset check of every
                                             new phase
===========================================  ====================================

The four mutant draws on the patched RTL are listed below as mutants caught
over all modules and in control logic. They match the draws on the release
RTL of section 6, with the same six survivors and the same reasons. No drawn
mutant lies on a line that the change adds or alters. The survivor of the
read-register gate in ``mtt_counters`` (draw with seed 23) now also covers
``FAULT_OFFSET``, whose read is sampled at an instant that section 7 leaves
unchecked in the same way.

=========  ==========  ==========
Draw       All         Control
=========  ==========  ==========
default    30 of 30    20 of 20
seed 11    29 of 30    18 of 20
seed 23    28 of 30    19 of 20
seed 37    30 of 30    20 of 20
=========  ==========  ==========
