==========================
Warmouth-MTT Specification
==========================

1. Design
=========

Warmouth-MTT (level ``warmouth_mtt``) translates RDMA memory keys for one
400G port of the SmartNIC. A request names a region by its key and gives a
virtual byte range, the protection domain and access type of the requester,
and a tag. The block checks the request against the region's descriptor,
reads the region's flat page-address array, and sends the physical extent to
the DMA engine as runs of contiguous pages, in request order. What is seen at
the ports and registers is set by the Warmouth-MTT Interface Specification.
This document describes how the block produces it.

Descriptors and page-address lines are cached in seven SRAM macros. Misses
are filled by 64-byte host reads, whose returns arrive in any order. Order is
restored by a table of request slots with presence bits, released only from
the head, following "Algorithm for micropipeline buffer control", sections
"Pipeline's buffer algorithm for servicing" and "Tasks with same data".

The block is one flat level on ASAP7 with routing on M1 to M7 only. The core
runs on ``clk_core`` at 850 MHz, closed at SS (0.63 V, 100 C). The AHB-Lite
register slave runs on the asynchronous 400 MHz ``clk_fabric``.

1.1 Units
---------

The RTL has one module for each unit, as listed below. SRAMs, clock gates and
synchronizers are used only through their wrappers.

=========================================  ===================================
Module                                     Function
=========================================  ===================================
``warmouth_mtt``                           Top level, wiring only
``mtt_intake``                             Request skid buffer and
                                           ``req_ready``
``mtt_desc_cache``                         Descriptor RAMs, key compare,
                                           descriptor miss and fill, command
                                           sequencer and descriptor sweeps
``mtt_region_check``                       Domain, rights and bounds check,
                                           offsets, first and last page index
``mtt_segmenter``                          One segment for each page-address
                                           line of a request
``mtt_line_lookup``                        Tag RAM read and compare, claim
                                           search, tag writes and sweeps
``mtt_slot_table``                         Request slots, presence bits,
                                           joins, conflict waits, head read
                                           and release
``mtt_host_read``                          Host-read arbitration, tag free
                                           list, owed tags, return routing
``mtt_line_store``                         Four line banks, fill writes,
                                           head-slot reads
``mtt_splitter``                           Adjacency, merge loop, run format,
                                           output buffer
``mtt_ahb_regs``                           AHB-Lite slave and fabric-side
                                           registers
``mtt_cdc``                                Configuration, command, counter and
                                           fault-status crossings
``mtt_counters``                           Event counters and fault status on
                                           ``clk_core``
``mtt_reset_sync``                         Reset synchronizer of one domain
``mtt_sync``                               Two-stage level synchronizer
``mtt_clock_gate``                         Clock gate with test enable
``mtt_sram_256x128``, ``mtt_sram_256x64``  SRAM wrappers
=========================================  ===================================

2. Hit pipeline
===============

A request is cut into segments, one for each 64-byte line of eight page
entries that it touches. A request that needs no line (zero length, a fault
at the check, or a failed descriptor read) gives one segment that carries
its fault code. The work of each cycle of a hit is given below, timed from the
edge that accepts the request (edge 0).

=====  ====================  ==================================================
Cycle  Stage                 Work
=====  ====================  ==================================================
0      S0, intake register   Drives the address of ``desc_lo`` and ``desc_hi``
                             (``req_key[15:8]``)
1      S1                    Descriptor read data, valid bit and full 32-bit
                             key compare
2      S2                    Domain and rights check. Offset
                             ``o = va - va_base`` and last-byte offset
                             ``e = va + len - 1 - va_base`` side by side at
                             65 bits
3      S3                    Bounds compare, first and last page index
                             (shift right by *s*), line of the first segment
4      Segment register      Drives the ``line_tag`` address (``line[7:0]``)
                             and the claim search of the slot table
5      Lookup                Tag compare, outcome against the claims
                             (section 5.2), slot allocated
6      Head read             The oldest present slot drives the line bank
                             address
7      Line data             Line on the four bank outputs, captured by the
                             splitter with the adjacency of neighbouring
                             entries precomputed
8      Merge                 Merge loop and run register
9      Output                ``run_valid`` high, the run is taken at edge 10
=====  ====================  ==================================================

The first run of an uncontended hit therefore leaves at edge 10, two cycles
inside the bound of the Interface Specification (section 8). The two spare
cycles are kept for a stage that placed timing may demand. The descriptor read
and the line read stay in sequence, because the line address depends on the
descriptor.

The segmenter issues one segment a cycle. The fields of a segment
(``segment_t``) are listed below.

=================  ====  ======================================================
Field              Bits  Meaning
=================  ====  ======================================================
``line``           58    Line address of the segment's page entries (host byte
                         address / 64). Set ``line[7:0]``, tag ``line[57:8]``
``entry_first``    3     First entry of the request in the line, 0 for a
                         ``no_line`` segment
``entry_last``     3     Last entry of the request in the line
``first_seg``      1     First segment of the request
``last_seg``       1     Last segment of the request
``no_line``        1     The request needs no line
``fault``          3     Fault code of a ``no_line`` segment (0, 1 to 4, or 6)
``page_shift``     5     Page shift *s*
``page_off``       30    ``o mod 2^s``, the request's offset in its first page
``page_first``     9     Page number within the request of ``entry_first``
``len``            20    ``req_len``
``access``         4     ``req_access``
``req_tag``        12    ``req_tag``
=================  ====  ======================================================

The splitter compares each entry with its neighbour over address bits 63 to
12 (52 bits) and takes bit 0 as the present bit. The sum of the previous
address and the page size is taken without wrap, so a page at the top of the
64-bit space is never contiguous with page 0. The merge loop closes a run at
the first break, at eight merged pages, or at the end of the request, and it
carries an open run into the next segment of the same request. The splitter
spends one cycle on each segment, and one more for each further run that the
segment closes. The run that is open at the end of a segment is carried,
whether it began in the segment's first cycle or at a break that closed the
run before it. A page that is not present, or a segment whose
fetch failed, ends the request as set out in the Interface Specification,
section 4.5, and the remaining segments of that request are released without
a run.

The splitter accepts a line only when its own registers have room
(``sp_accept``), never by looking at the line or at ``run_ready``. When a line
is presented and not accepted, the slot table reads the same slot again, and
every read made after it, so the release order is unchanged.

3. Memories
===========

The seven macros are the kit's single-port ``fakeram_256x128`` and
``fakeram_256x64``. Their use is listed below.

=================  ================  ====================  ================
Instance           Macro             Unit                  Address
=================  ================  ====================  ================
``desc_lo``        fakeram_256x128   ``mtt_desc_cache``    ``key[15:8]``
``desc_hi``        fakeram_256x128   ``mtt_desc_cache``    ``key[15:8]``
``line_bank0..3``  fakeram_256x128   ``mtt_line_store``    ``line[7:0]``
``line_tag``       fakeram_256x64    ``mtt_line_lookup``   ``line[7:0]``
=================  ================  ====================  ================

Read data appears in the cycle after a cycle with ``ce`` high. On a write
cycle the read data holds the old word. The behavioural model in the kit ORs
the written data into the old word, so simulation uses a copy that writes the
word as given. Fills have priority on every RAM port, and a lookup or head
read that a fill displaces retries in the next cycle.

3.1 Descriptor words
--------------------

One cached descriptor occupies the word at ``key[15:8]`` of both macros. The
low word (``desc_lo_t``) is laid out as follows.

=======  ===============  =====================================================
Bits     Field            Contents
=======  ===============  =====================================================
63:0     ``va_base``      First virtual byte address of the region
95:64    ``key``          Full key of the region
107:96   ``pd``           Protection domain
111:108  ``rights``       Rights granted
116:112  ``page_shift``   Page shift *s*, bits 4:0
117      ``valid``        Descriptor valid, *s* in 12 to 30, and ``key`` bits
                          31:16 those of the key that missed
127:118  ``pad``          Written as 0
=======  ===============  =====================================================

The high word (``desc_hi_t``) is laid out as follows.

=======  ===============  =====================================================
Bits     Field            Contents
=======  ===============  =====================================================
63:0     ``length``       Length of the region in bytes
121:64   ``array_line``   Bits 63:6 of the array base
127:122  ``pad``          Written as 0
=======  ===============  =====================================================

A fill writes ``valid`` as the descriptor's valid bit with its shift in 12 to
30, because five bits cannot hold an out-of-range shift, and with bits 31:16
of its ``key`` field equal to those of the key that missed. An entry whose
``key`` field differs from the missed key in bits 15:8 never hits, because
every key that reads the entry carries its index there, so a key field of
another block is never used. A read is then a hit when ``valid`` is set and ``key`` equals ``req_key``. Keys that share bits
15:8 share one entry, and keys that differ only in bits 7:0 also share one
descriptor block in host memory, of which only the key in its ``key`` field is
usable. An invalidation writes 0 to ``desc_lo``. Command 1 first reads the
entry at ``CMD_KEY[15:8]`` and clears it only if it holds ``CMD_KEY``, so a
key that shares the entry stays cached.

3.2 Line banks and tags
-----------------------

A line of eight page entries is spread over the four banks at address
``line[7:0]``, so a whole line is read in one cycle. Bank *b* holds entry
2\ *b* in bits 63:0 and entry 2\ *b*\ +1 in bits 127:64. Entry *i* of a line
is bits 64\ *i*\ +63 to 64\ *i* of ``hrd_rsp_data``.

The ``line_tag`` word is ``{valid, line[57:8]}``, with the tag in bits 49:0,
``valid`` in bit 50 and bits 63:51 written as 0. A tag matches when ``valid``
is set and bits 49:0 equal ``line[57:8]``.

4. Formats in host memory
=========================

The descriptor and the page entry are defined in the Interface
Specification, sections 4.1 and 4.2. A descriptor miss reads the block at
``TABLE_BASE + key[31:8] * 64``, of which bits 255:0 are used. Page *p* of a
region is entry ``p mod 8`` of the line ``array[63:6] + (p >> 3)``. A request
of up to 1,048,575 bytes covers at most 257 pages of 4 KB, which span at most
33 lines.

5. Ordering and misses
======================

5.1 Slots
---------

The slot table holds ``NUM_SLOTS`` slots (``mtt_pkg``, 20, with 12 to 20
allowed). Slots form a circular buffer in segment order and are released only
from the head, so runs leave in request order. Each slot holds its segment,
its presence bit, the state of its fetch and the host-read tag that it waits
on. A ``no_line`` segment takes a slot that is present at once and touches no
RAM.

5.2 Lookup outcome
------------------

The claim of a set is the newest open slot on that set. It is found by a
search of the slot table, with no table kept for each set. A lookup compares
against the claim where one exists, and against ``line_tag`` otherwise. The
outcomes are listed below.

===============================  ===========  ===============================
Newest claim on the set          Line needed  Outcome
===============================  ===========  ===============================
None                             In the tag   Present
None                             Not in tag   Owns a fetch, read issued
Present                          Same         Present
Fetch in flight or waiting       Same         Joins that fetch, no read
Failed fetch                     Same         Owns a new fetch, read issued
                                              after every older slot on the
                                              set has released
Any                              Other        Owns a fetch, read issued
                                              after every older slot on the
                                              set has released
===============================  ===========  ===============================

The outcome is decided in cycle 5 by the following rules.

* The claims are taken as they stand at the end of cycle 5. The slot
  allocated in the previous cycle is already the newest claim on its set.
* A return written in cycle 5 counts as present, and its tag write is
  bypassed into the compare.
* A lookup that cannot allocate in cycle 5 because the table is full stalls
  and reads ``line_tag`` again. Its outcome is decided only on a tag read
  made while it waits, at the earliest in the cycle after the stall began.
  While it waits, a fill can replace the set and the claim's slot can
  release, so the tag read of cycle 4 may be stale.
* A lookup whose tag read was displaced by a fill is decided only on a fresh
  read in the same way.

5.3 Fills and joins
-------------------

A return writes its line into the four banks and ``line_tag`` in one cycle,
and sets the presence bit of the owning slot and of every slot joined to it.
A joining slot copies its owner's presence bit at allocation, so a return in
the cycle of the join is not lost. A fill never replaces a line that an open
slot needs, because a conflicting slot issues its read only after every older
slot on the set has released, and every younger slot sees the new claim.

The oldest present slot drives the bank address in cycle 6 unless a fill
takes the bank port. The line is on the bank outputs in cycle 7, and the slot
is released when the splitter accepts it.

5.4 Failed fetches
------------------

A return with ``hrd_rsp_err`` writes no bank and no tag. It marks the fetch
failed, and the owner and every joiner are presented to the splitter with
fault 6. A later lookup whose claim is the failed fetch of the same line
waits until every older slot on the set has released and then issues its own
read.

5.5 Descriptor misses
---------------------

At most one descriptor miss is open. The missing request stalls at S1, with
S0 and the intake behind it, while the requests ahead of it go on. The read
takes a free host-read tag. When its return is accepted, ``desc_lo`` and
``desc_hi`` are written in that cycle, and the request reads the RAMs again.
If the descriptor is still not usable for its key, the request faults with
code 1 and no second read is made. A failed descriptor read writes nothing,
and the request leaves the check as a ``no_line`` segment with fault 6.
Because the intake is stalled, a descriptor fill never meets a lookup in
flight.

5.6 Host-read tags
------------------

Tags 0 to 31 come from a free list. A vector of owed tags has one bit for
each tag, set when the read is issued and cleared when its return is
accepted. A return on a tag that no slot and no descriptor miss waits on is
accepted and discarded, and an owed tag is never issued again before its
return. A core reset alone keeps the owed vector, because the fabric still
returns the reads issued before it. The vector is cleared while
``rst_both`` is high (section 6.2).

5.7 Invalidation
----------------

A command first closes the intake. It waits until every stage from the
intake to the splitter's output buffer is empty and no host-read tag is owed.
The stages are the intake skid buffer, S0 to S3, the segment register, an
open descriptor miss, the lookup stage, the slot table, the head read, and the
splitter's captured line, open run and output buffer. The sweep then runs as
listed below, and ``done`` is reported when it ends.

=====  ==============================================  ======
Code   Sweep                                           Cycles
=====  ==============================================  ======
1      Reads ``desc_lo`` at ``CMD_KEY[15:8]`` and      2 or 3
       writes 0 there if it holds ``CMD_KEY``
2      Writes 0 to every ``desc_lo`` word              256
3      Writes 0 to every ``line_tag`` word             256
=====  ==============================================  ======

The wait covers a request between its descriptor read and its slot, a run
held in the output buffer by ``run_ready`` low, and a fetch in flight that
would otherwise refill an entry after the sweep.

6. Clocks, modes and resets
===========================

6.1 Clocks and modes
--------------------

The two clocks are listed below. They are asynchronous to each other.

==============  =======  ========  ============================================
Clock           MHz      Period    Logic
==============  =======  ========  ============================================
``clk_core``    850      1.176 ns  Every unit but ``mtt_ahb_regs``, and the
                                   core side of ``mtt_cdc``
``clk_fabric``  400      2.5 ns    ``mtt_ahb_regs`` and the fabric side of
                                   ``mtt_cdc``
==============  =======  ========  ============================================

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` and
``scan_en`` high) both clock ports carry the 100 MHz scan clock. Every
pipeline register bank and every slot is clocked through its own
``mtt_clock_gate``. Its enable is the bank's load condition or the domain's
reset, so a synchronous reset reaches flops behind a closed gate, and its test
enable is ``scan_en``. The held words of the crossings and the registers that
receive them have no reset, and their gates open on the load condition alone
(section 6.5). Scan uses 16 chains, each within one clock domain, so
no lockup latch is needed. The reset synchronizer flops are left out of the
chains and are bypassed by ``test_mode``.

6.2 Reset structure
-------------------

Each domain has an ``mtt_reset_sync`` of two stages. A reset of one domain
alone is sampled by that domain's clock, so ``rst_core`` or ``rst_fabric``
changes only just after an edge, and the block and its neighbour see every
handshake at a port alike. Both resets low together clear both synchronizers
at once, as at power-on. In that case the host-read fabric is reset as well
and drops its outstanding reads, so no transfer is left half seen. Release is
always through the two stages. The core's ``mtt_reset_sync`` also clears a
second pair of stages whenever both pins are low, however short the overlap,
and releases it two ``clk_core`` edges after the overlap ends. Its output
``rst_both`` clears the owed vector, so the record of owed reads is cleared
exactly when the fabric drops them. In test mode ``rst_both`` is taken from
the pins, as ``rst`` is.

Every other flop has a synchronous reset or none, because the kit's scan flop
has no asynchronous reset. ``req_ready``, ``hrd_req_valid``,
``hrd_rsp_ready`` and ``run_valid`` are each a register ANDed with the inverse
of ``rst_core``, so they fall just after the edge at which the reset is taken.
``ahb_hreadyout`` and ``ahb_hresp`` hold their reset values while
``rst_fabric`` is high. Each synchronized reset is carried into the other
domain by an ``mtt_sync`` (``fabric_reset_in_core``,
``core_reset_in_fabric``).

6.3 Effect of each reset
------------------------

What each reset does is listed below.

======================  ====================================================
Reset                   Effect
======================  ====================================================
``rst_core_n`` alone    ``rst_core`` rises at the second ``clk_core`` edge
                        after the pin falls. Clears the slots, the pipeline,
                        the descriptor miss, the core-side registers and the
                        core's copy of the configuration, and withdraws a
                        pending host read. The owed vector is kept. After
                        release ``desc_lo`` and ``line_tag`` are swept for
                        256 cycles, and ``req_ready`` stays low until both
                        sweeps are over and ``enable`` has arrived again
``rst_fabric_n`` alone  ``rst_fabric`` rises at the second ``clk_fabric``
                        edge after the pin falls. Clears the fabric-side
                        registers. The core takes no command while it sees
                        ``fabric_reset_in_core``, so a command that the
                        reset withdraws either has been taken and runs its
                        sweep or is never taken. The core
                        clears its copy of ``enable`` as soon as it sees
                        ``fabric_reset_in_core`` and keeps it clear until
                        new configuration arrives, so the intake closes
                        after the requests in flight
Both together           Both resets rise at once. Clears everything above
                        and, through ``rst_both``, the owed vector. The
                        host-read fabric is reset with them
======================  ====================================================

6.4 Minimum reset length
------------------------

A reset must last until its own synchronizer has asserted, the reset has
crossed into the other domain, and the handshakes between the domains have
returned to idle on both sides. The crossing and the return are counted at
two periods of the slower clock (2.5 ns) in either direction. The derivation
is given below.

=============================================  ============  ==============
Step                                           ``rst_core``  ``rst_fabric``
=============================================  ============  ==============
Own synchronizer, two periods of own clock     2.35 ns       5.0 ns
Crossing into the other domain, two stages     5.0 ns        5.0 ns
Handshakes cleared and seen back, two stages   5.0 ns        5.0 ns
Sum                                            12.35 ns      15.0 ns
Margin                                         7.65 ns       5.0 ns
Minimum length                                 20 ns         20 ns
=============================================  ============  ==============

With both resets low together, every synchronous flop needs one edge of its
own clock and each ``mtt_sync`` two more to flush, which is at most 7.5 ns,
so the same 20 ns applies to each pin, whatever the overlap. After release
the core sweeps for 256 cycles (301 ns).

6.5 Configuration and commands
------------------------------

``enable`` and the table base cross to the core by a handshake, and they are
sent again when either domain leaves reset. A received ``enable`` of 0 takes
effect at once. A received ``enable`` of 1 and a received table base are
applied only when no request is in flight in the front stages, the lookup
and slot table, or the splitter.
Commands cross to the core as a one-cycle ``cmd_valid`` with ``cmd_op`` and
``cmd_key``, and the core answers with ``cmd_done``. An AHB access to a
core-side register crosses by handshake and is answered after wait states.
Every word that crosses (the configuration, the command's code and key, an
access and its read data) is held in the sending domain and loads only when
a transfer starts, never on a reset, because the other domain may still take
a word that a reset has withdrawn. The receiving register loads only on the
take that follows the synchronized request or acknowledge, and the core
takes no command while either domain is in reset.

7. Registers
============

The register map, the commands and the configuration are defined in the
Interface Specification, section 5. The counters count the events listed
below, one pulse on ``clk_core`` each.

===================  ==========================================================
Counter              Event
===================  ==========================================================
``CNT_REQUESTS``     A request accepted at the request port
``CNT_RUNS``         A run taken at the run port
``CNT_DESC_MISS``    A descriptor read taken at the host-read request port
``CNT_LINE_MISS``    A line read taken at the host-read request port
``CNT_JOINS``        A segment allocated with the outcome "joins that fetch"
``CNT_FAULTS``       A run with a nonzero fault taken at the run port
===================  ==========================================================

The runs, their order and their contents do not depend on the timing of
returns. The count of line reads does not either, unless a read fails. The
split of segments between joins and hits does depend on it, because a segment
whose line has already returned is a hit.

8. Rates and latency
====================

The rates on hits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Rate
   * - Requests whose pages lie in one line and give one run
     - One request accepted and one run emitted each cycle
   * - A request spanning *n* lines
     - *n* cycles of intake
   * - A segment that closes *r* runs, the run carried on into the next
       segment not counted
     - The greater of 1 and *r* cycles of the splitter
   * - Requests of *p* pages (*p* up to 8) at random alignment in the line
     - 8 / (7 + *p*) requests a cycle

A request of *p* pages starting at a random entry of its line crosses into
the next line from *p* - 1 of the 8 start entries, and then takes two cycles.
It takes (7 + *p*) / 8 cycles on average, which for eight pages gives 0.53
requests a cycle. The structure is kept, because a line is read whole in one
cycle and the merge loop carries the open run across the line boundary, so
each extra line costs exactly one cycle.

The workload run of the testbench measures the figures below on hits within
one line, and reports the line-crossing rate as a further figure.

============================  ======  ========================================
Figure                        Limit   Meaning
============================  ======  ========================================
``bench_hit_request_rate``    0.999   Requests accepted per cycle, at least
``bench_hit_run_rate``        0.999   Runs taken per cycle, at least
``bench_hit_latency_cycles``  12      Edges from acceptance to the first run,
                                      at most
============================  ======  ========================================

9. Floorplan and clocking
=========================

9.1 Outline
-----------

The outline is an L inside a 1.6 : 1 rectangle of width *W* and height *H*.
The lower-right corner, 0.45 *W* by 0.4 *H*, belongs to the DMA engine's
buffer array and holds no cell, wire or pin of this block. The L covers
0.82 *WH* = 1.312 *H*\ :sup:`2`. The outline is resized at first synthesis so
that cells and macros fill 48% of the L, and it is fixed at RTL freeze. The
first cut and the figures set at synthesis with 20 slots are listed below.
With 8,046 scan flops in, cells and macros fill 48.0% of the L at the
floorplan (run record "Placement with 20 slots").

==================================  ===================  ====================
Figure                              First cut            Final
==================================  ===================  ====================
*W* by *H*                          256 by 160 µm        246.4 by 154 µm
Notch                               115.2 by 64 µm       110.88 by 61.6 µm
L area                              33,587 µm²           31,115 µm²
Standard cell area at 48%           6,993 µm²            5,806 µm²
==================================  ===================  ====================

The final height is *H* = √(*A* / 1.312), with *A* = (standard cell area +
9,129 µm²) / 0.48.

9.2 Edges and macros
--------------------

The data flow runs from the top edge through the descriptors, down to the tag
RAM and the slot table, into the line banks and out at the notch. The pins are
placed as listed below.

=====================  ======  =================================================
Interface              Pins    Edge
=====================  ======  =================================================
Request                146     Top, above the descriptor RAMs
AHB                    86      Top, at the left
Clocks and resets      4       Top
Test                   34      Top
Host-read request      71      Left, above the lower leg
Host-read return       520     Left, across the height of the lower leg
Runs                   130     Both inner edges of the notch, in the DMA
                               engine's pin order
=====================  ======  =================================================

The macros and the main units are placed as listed below.

======================================  ======================================
Object                                  Place
======================================  ======================================
``desc_lo``, ``desc_hi``                Mirrored pair in the upper band above
                                        the notch, near the request pins, pins
                                        facing a shared channel
``line_bank0`` to ``line_bank3``        Two mirrored pairs standing on the
                                        bottom edge of the left part, between
                                        the host-read pins and the notch, pins
                                        facing a channel in each pair
``line_tag``                            Above the line banks, next to the slot
                                        table
``mtt_splitter``                        At the notch corner, between the banks
                                        and both notch edges
``mtt_slot_table``, ``mtt_host_read``   Centre left, between the left edge and
                                        the banks
``mtt_ahb_regs``, ``mtt_cdc``           Top-left corner, by the AHB pins
======================================  ======================================

The return bus runs on M4 and M6 from the left edge to the bank channels.

9.3 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal
straps. The M6 straps are spaced wider over the lower leg to leave tracks for
the return bus. The supply pins are the M7 straps, which the top level feeds at
one VDD and one VSS point in every 40 by 40 µm tile, offset by 20 µm. The
static IR drop is measured from those points, and the top level's own drop to
them comes on top. Nothing is drawn on M8, M9 or their vias.

9.4 Clocking
------------

Both clocks enter on the top edge. The ``clk_fabric`` tree serves only the
top-left corner, where ``mtt_ahb_regs``, the fabric side of ``mtt_cdc`` and
the fabric's reset synchronizers are placed. The ``clk_core`` tree serves the
rest of the L. It ends at the ``mtt_clock_gate`` instances of the register
banks and slots and at the free-running valid and control flops. Every port
is registered inside the block, and the port registers are placed near their
pins.

10. Sizes and margins
=====================

10.1 Setup budget
-----------------

The setup budget of one ``clk_core`` cycle at SS is set out below.

=================================================  ========
Item                                               ps
=================================================  ========
Period                                             1176
Setup uncertainty                                  -35
Clock skew and 5% derate on the clock branches     about -50
5% late derate on data cells and nets              about -45
Left for a path                                    about 1046
Scan flop clock-to-output and setup                about -120
Logic after a flop                                 about 925
SRAM clock-to-output at SS and flop setup          about -345
Logic after an SRAM read                           about 700
=================================================  ========

No cycle holds more than two 64-bit carry chains in series. Three chains in
series in cycle 2 would take about 930 ps, which is why the bounds compare
sits in cycle 3, where it takes about 540 ps with the shift. The merge loop
takes about 850 ps, 75 ps inside the budget. These three figures are
estimates from the Warmouth-MTT Design Review of the Architecture Plan
(sections 2 and 3), and placed timing checks them.

10.2 SRAM timing view
---------------------

The kit gives one timing view for the macros, at 0.7 V and 25 C, with a
clock-to-output of 218 ps. Sign-off applies a 10% derate, which gives 240 ps.
The kit's cells are 1.3 to 1.4 times slower at SS than at that point, which
puts a real read at 283 to 305 ps. Paths after a read are therefore designed
to 300 ps, so they should show at least 60 ps of slack against the 240 ps
that sign-off sees, and placed timing checks this. Every figure that rests on
this view is an estimate.

10.3 Port budgets
-----------------

Each port group has an external delay, applied to its signals in both
directions, and the rest of the period, less the setup uncertainty, is left
inside the block. The budgets are listed below.

=====================  ===============  ========  ========
Interface              Ports            Outside   Inside
=====================  ===============  ========  ========
Request                ``req_*``        590 ps    551 ps
Runs                   ``run_*``        530 ps    611 ps
Host-read request      ``hrd_req_*``    470 ps    671 ps
Host-read return       ``hrd_rsp_*``    640 ps    501 ps
AHB                    ``ahb_*``        1000 ps   1465 ps
=====================  ===============  ========  ========

The inside share holds the port register's clock-to-output or setup, its
clock latency and the buffers and wire to the pin. The return bus has the
smallest share, so its 520 port registers sit by the left edge. In ``func``
the scan ports take 50% of their clock's period outside. ``rst_core_n``,
``rst_fabric_n`` and ``scan_en`` take no outside share. Each has an input
delay of 0 and a bound of one ``clk_core`` period that ignores clock
latency, with no hold check. ``test_mode`` is held at 0 by case analysis.
Every port takes 20% in ``shift``.

10.4 Area and slots
-------------------

The block's size is that of the release database: 39,895 cells after
synthesis and 43,342 placed cells in the final netlist, of which 34,912 are
logic cells (sign-off's counts, run clean4). The earlier plan of about 50,000
placed cells was an estimate made before synthesis. With ``NUM_SLOTS`` at 20,
the top of its range, the design places about 43,000 cells, and it was
neither padded nor cut to reach the estimate. The slot count is the main area
lever. The plan's estimates, the counts of the first synthesis and placement,
and the release figures are listed below.

===============================  ============================================
Figure                           Value
===============================  ============================================
``NUM_SLOTS`` 12                 About 46,900 cells (estimate)
``NUM_SLOTS`` 16                 About 50,000 cells (estimate)
``NUM_SLOTS`` 20                 About 53,100 cells (estimate)
16 slots, synthesized            36,465 cells (slot table 11,251)
16 slots, placed                 40,072 instances, 35,162 logic cells
20 slots, synthesized            39,902 cells
20 slots, placed                 43,049 instances, 38,209 logic cells
Chosen ``NUM_SLOTS``             20, the top of the range 12 to 20
Release, synthesized             39,895 cells
Release, final netlist           43,342 placed cells, 34,912 logic cells
===============================  ============================================

A slot is held from its lookup until its line has returned and been read out,
so a stream of misses to distinct lines keeps at most ``NUM_SLOTS`` line
reads over one host round trip. Each miss takes a lookup read and a fill
write on the single port of ``line_tag``, and a fill displaces a lookup, so
misses run at one line every two cycles at most. With 20 slots, a holding
time of *t* cycles gives at most 20 / *t* lines a cycle. For reads that return
*L* cycles after they are accepted, a stream of misses to distinct lines
holds each slot for *t* = *L* + 27 cycles and runs at the lesser of 0.5 and
20 / (*L* + 27) lines a cycle.
At most ``NUM_SLOTS`` + 1 reads are in
flight (21 at 20 slots), which the 32 tags cover. After a core reset alone the
owed tags are still held, and new reads wait for a free tag until their
returns arrive.

10.5 Macros, pins and tracks
----------------------------

The six 256x128 macros measure 16.72 by 84.0 µm and the 256x64 measures 16.72
by 42.0 µm, 9,129 µm² in all. That is 27% of the first-cut L, which leaves the
standard cells 6,993 µm² at 48%. The upper band above the notch is 96 µm high,
so the 84 µm descriptor pair stands in it with 12 µm to spare.

The 520 return pins along the 64 µm lower leg lie at a pitch of 0.123 µm.
That is one pin for every 2.6 tracks of M4 (48 nm pitch), within the 1,333
tracks that the leg offers. Each line bank is crossed by at most 512 return
wires on M6, against 1,312 M6 tracks (64 nm pitch) over its 84 µm height, of
which about 1,100 remain between the straps. The 130 run pins along the 179.2
µm of notch edges lie at a pitch of 1.38 µm.

The static IR drop limit is 3% of 0.63 V, 18.9 mV on each rail. The macros
draw 9.8 mW in all (1.5 mW for each 256x128 and 0.8 mW for the 256x64).

11. Models
==========

11.1 Transaction model
----------------------

The Python package ``model/mtt_model`` is the reference model of the block at
transaction level. It takes requests and host memory, and gives the runs and
the host reads. It models the descriptor cache of 256 entries at
``key[15:8]``, the 256 direct-mapped lines, the slot table of ``NUM_SLOTS``
slots with claims, joins, conflict waits and failed fetches, the descriptor
miss, the invalidation commands and a new table base, with the counters and
fault status. Returns can be given in any order, with errors, and
``run_ready`` can be held low. A core reset ends the command in progress
and drops every cached descriptor and line, the slots and the owed reads.
Cycle timing, tags and the AHB slave are not modelled, and the slot count
defaults to the RTL's 20. Its own tests are in ``model/tests`` and run under pytest
from ``model/``.

11.2 Ordering model checks
--------------------------

The ordering protocol is model-checked in Murphi by one model of the messages
and one of the slot-table pipeline cycle by cycle. The models are in
``model/murphi`` and are run by ``make model``.
Their sizes, the rules that they fixed, the counterexamples found and what
they leave out are given in the Warmouth-MTT Ordering Protocol Models. Two
rules came from them. A return with an error in the cycle in which a lookup
is decided makes the claim failed, so the new slot waits for the older slots
on the set and issues its own read instead of joining a fetch that has
already failed. An invalidation reports done only when intake is blocked,
every stage from the descriptor read to the splitter's output register (an
open run included) is empty, the slot table is empty and no tag is owed.

12. RTL freeze
==============

The RTL in ``rtl/`` is frozen at commit 2f3d524, the commit that set
``NUM_SLOTS`` to 20, and every run after it is on that RTL. The first full
pass to GDS and the whole sign-off run called for no RTL change. From the
freeze on, a change to ``rtl/`` needs a reason from a report, a review row or
a failing test, and its commit message names that reason.

13. ECO 1: fault-offset register
================================

Release 1.2 adds ``FAULT_OFFSET`` (Warmouth-MTT Interface Specification,
section 5.1) and the ID revision 0x02 as a functional ECO on the routed
database of release 1.1. The RTL, bench and model change is kept as patches
of the release's sources, and the release's RTL and flow up to its database
stay as they are. The patched RTL is synthesized once, for the equivalence
check only. ``flow/scripts/eco1.tcl`` makes the change on the release database
by query on its nets, and ORFS's detailed routing, fill, final report and GDS
steps then run on the result.

13.1 Nets tapped and cells added
--------------------------------

The cells that the script adds are listed below by function. Each is
connected by query: a register's pin, a port's buffer, or an existing gate
found by its master and input nets.

===========================  =====  ==========================================
Function                     Cells  Nets tapped
===========================  =====  ==========================================
Address 0x028 taken          3      ``ahb_haddr[11:2]`` behind their input
                                    buffers, the AND4 of ``ready``, ``hsel``,
                                    ``hready`` and ``htrans[1]``, the OR5 of
                                    ``haddr[11:7]``
Core target, index, wait     3      D of ``data_target[3]``, ``data_target[0]``
                                    and ``ready``, ``rst_fabric``
``data_word`` is 0x00A       4      QN of ``data_word[9:0]``
ID revision                  4      QN of ``data_word[2:0]``, B2 of the AO32
                                    gates that drive ``ahb_hrdata[1:0]``
Offset flag in the crossing  3      ``access_hold_index`` and
                                    ``counter_index`` clock leaves and chains
``fault_offset_seen[19:0]``  40     Input of each ``run_offset`` output
                                    buffer, one buffer a bit, the
                                    ``fault_event_clk`` leaves
``info_offset[19:0]``        41     Reset term of ``info_tag[0]`` through one
                                    buffer, the ``info_clk`` leaves
Read data                    55     D of ``counter_rdata[31:0]``, three
                                    buffers of ``counter_offset``
Total                        153    42 scan flops and 111 gates and buffers
===========================  =====  ==========================================

The ID constant is spread over the read-data logic. Word 0 is the only
fabric-side word with ``data_word[2:0]`` zero among those that the B1 term of
the read-data AO32 gates selects, so bit 0 loses the word there (B2 AND
NAND3 of the three QN outputs) and bit 1 gains it (B2 OR AND3 of them).

13.2 Placement, clocks and scan
-------------------------------

The filler cells cover exactly the free sites of the release database. Each
new cell is placed where fillers span its width and one site on either side,
nearest to the centre of the cells that it connects (for the registers, the
registers of the same function), and only the fillers under it are removed.
No start cell moves. The fillers were placed after routing, so the release's
wires cross them. A new cell keeps clear of the release's M1 wires, patches
and V1 vias, and a scan flop, which has M2 inside, of its M2 wires and via
landings as well, since either would short to the cell's own metal.
The registers hang on the leaves of the clock gates that serve their
neighbours in function (``fault_event_clk``, ``info_clk``,
``access_hold_clk``, ``counter_clk``), shared so that each leaf of a gate has
the same number of sinks, and so clock gating covers them. Each group follows
the last register of its clock branch in that register's scan chain, ahead
of any hold buffers on the link to the next register.

13.3 Repair and routing
-----------------------

Every start cell and every net that the ECO does not rewire is held
(dont_touch) while hold is repaired, so repair touches only new and changed
nets. Setup is not repaired, because the new paths have over 400 ps of
slack in the global-route estimate. The wires of every new or rewired net
and of every net on a new cell are removed, and the changed nets are routed
globally in incremental mode.

Detailed routing runs on a scratch copy of the database, in which the
wiring of every other net is turned into routing obstructions and the net
is removed, so that the router can neither move nor rip up a wire of the
release. The router's wires of the ECO's nets are then appended to the
release wiring. A violation that the router cannot settle against the
obstructions names the held nets there, which are routed anew with the
ECO's nets in the next round, up to five rounds. The planned counts are 153
cells and, with the nets on their pins, 242 new or rewired nets. Hold
repair and the held nets that routing has to take on come on top, and the
fillers that close the gaps are not counted.

14. 900 MHz grade
=================

The NIC's faster SKU runs this block at 900 MHz. The grade is a second level,
``warmouth_mtt_900``, with release 1.2's function, closed at 1111 ps at the
same corner, with the same uncertainty, derates and outside port delays. It
takes the slot of release 1.2's block: the same outline, pins, pin order,
abstract and M7 feed points, so that the top level changes only its clock.
The module is still ``warmouth_mtt``. Placement, clock tree and routing are
new, and the 850 MHz release is built from its own sources and flow as
before.

14.1 Budgets
------------

The shorter cycle comes out of the block's share of each port budget, since
the top level and its wires are those of the 850 MHz block. The budgets that
change are listed below.

=====================================  =============  =============
Item                                   850 MHz        900 MHz
=====================================  =============  =============
``clk_core`` period                    1176 ps        1111 ps
Inside share: request, runs            551, 611 ps    486, 546 ps
Inside share: host-read request,       671, 501 ps    606, 436 ps
return
Crossing, reset and ``scan_en`` bound  1176 ps        1111 ps
Port registers around the mean         58.8 ps        55.6 ps
arrival
SRAM power for the drop                1.5, 0.8 mW    1.6, 0.85 mW
Power on the workload                  33.04 mW       at most 36.0 mW
=====================================  =============  =============

Every core path loses 65 ps. The grade's constraints are derived from the
release's by ``constraints/g900/derive_sdc.py``, which changes only the clock
period, the bounds and the scan ports' delays (half the period).

14.2 RTL
--------

The grade's RTL is release 1.2's with the patch ``g900/rtl.patch``. Each part
removes a path that scaling puts short, and none changes the ports' behaviour
in any cycle.

==================================  ==========================================
Path                                Change
==================================  ==========================================
Fill-priority address select        The slot table keeps its own copies of the
(``return_valid`` to the line       return valid and tag, loaded as the host
banks' ``addr_in``)                 read's are, for the fill hits that choose
                                    the line bank address. Each hit net drives
                                    9 loads in place of about 60.
Line store to the splitter's        The page mask is decoded from
``held_tail``                       ``page_shift`` in the line store and
                                    registered with ``ls_seg``.
``req_valid`` to the intake's       S0 and the skid load whenever they could
clock-gate enables                  take a request. An empty load leaves the
                                    valid bits low.
``run_ready`` to the fault          The fault fields load while a fault run is
register's gate enable              offered, taken or not, and are read only
                                    after it is taken.
==================================  ==========================================

The patch adds 37 registers. Hit latency stays 10 cycles, and ``ID`` stays
0x4D54_5402, since the register map is unchanged.

14.3 Clock tree
---------------

The tree counts for no setup slack. Its trunk nets are common to launch and
capture, so reconvergence pessimism removal already takes out their derate,
and moving the line banks' clock pins trades their inputs against their
reads. It has targets for quality instead: at SS no tree net over 100 ps of
slew and no register, clock gate or SRAM clock pin over 60 ps. Release 1.2
reads 246.7 ps on a trunk net of the splitter's capture branch and 76.7 ps at
the SRAM clock pins.

The grade's tree keeps release 1.2's method (SRAM clock pins held off the
builder and hung on register leaves, gated and free branches balanced by
delay buffers) and adds the following, each set in the grade's settings.
Release 1.4's 850 MHz block builds its tree with the same settings:

- clock gates clustered within 40 um,
- the registers of a gate that lie in a channel between SRAMs built as a tree
  of their own from a buffer at the channel's mouth, driven by a buffer of
  the builder's own type beside the gate,
- a buffer beside each SRAM clock pin, with a repeater every 40 um back to
  its leaf,
- a buffer at the centre of the loads that lie across an SRAM from their
  driver, and leaf buffers moved to their registers,
- a tree buffer that drives eight clock buffers or more, the furthest over
  40 um away, moved to their centroid and upsized to BUFx24,
- a buffer beside each clock port.

Port registers and the clock gates ahead of them take no useful skew. The
return bus's registers are clocked early, as in the release, to spare hold
buffers, with an advance of 30 ps against the 55.6 ps window. The 850 MHz
block keeps its advance of 40 ps against its 58.8 ps window.

14.4 Timing repair
------------------

The timing ECO on the routed database times the nets that it leaves alone on
the database's own extraction, read at each corner, and the nets that it
changes on their global routes. The release's ECO timed every net on the
global-route estimate, which put clock arrivals about 20 ps late at FF. Hold
is closed at FF with 8 ps of uncertainty, and hold buffers are counted by
class against release 1.2's 3,120. Where the hold pass on the extraction
changes no cell and no pin, the ECO's first routed database stands and only
its GDS is written.
