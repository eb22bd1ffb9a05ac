================================
Warmouth-MTT Netlist Simulations
================================

Two gate-level simulations run on the final netlist of ``warmouth_mtt``. The
scan shift simulation traces every scan chain in the netlist and shifts a
random pattern through all 16 chains at the 100 MHz tester clock. The
four-state reset simulation starts every register at X, resets both domains
and checks that no control output is X or Z during reset or after it. Both
run in Icarus Verilog, which is four-state and single-threaded.

1. Running
==========

The targets are in ``checks/netsim/netsim.mk``, which is included from the
top Makefile. They are listed below.

===================  ========================================================
Target               Action
===================  ========================================================
``scan-shift``       Trace and shift every chain of ``NETLIST``
``reset-x``          Four-state reset simulation of ``NETLIST``
``test-scan-shift``  Small netlist must pass, and six bad inputs must fail
``test-reset-x``     Small netlist must pass, and two bad inputs must fail
===================  ========================================================

The variables below can be set on the command line.

=============  ================================================================
Variable       Default
=============  ================================================================
``NETLIST``    ``build/flow/results/asap7/warmouth_mtt/base/6_final.v``
``CHAINS``     ``scan_chains.json`` in the folder of ``NETLIST``
``BUILD``      ``build/netsim``
``FLOW_HOME``  ``/opt/orfs/flow``
=============  ================================================================

Each run writes ``report.txt``, ``compile.log`` and ``simulate.log`` to its
folder under ``BUILD``. A run exits non-zero on any failure, including a
missing netlist, chain file, port, cell model or tool, a compile error, a
time-out (3,600 s for each tool run) and a bench line that is not parsed.

2. Cell and SRAM models
=======================

The kit's cell models are read at run time from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit ships the RVT models
only. Each file is therefore copied under ``BUILD`` three times, with the cell
names renamed to the L, R and SL flavours. The kit's flops and latches have
no clock-to-output delay, and in these copies 10 ps is added to every storage
output to avoid races with the zero-delay clock tree. Clock buffers and clock
gates keep zero delay. The kit's clock gate model (``ICGx*``) is used as it
is.

The runs use Icarus 13. Icarus 12 leaves the delayed signals of the kit's
timing checks undriven and every flop stays X. The check fails on the compile
warning that it prints in that case.

The SRAMs use ``fakeram_models.v`` in this folder instead of the kit's
models, which do not compile in Icarus and write the OR of old and new data.
The models store the written word, hold the read data while ``ce_in`` is low,
and set the whole array to X on an unknown enable or address.

3. Scan shift simulation
========================

3.1 Chain trace
---------------

Chain *k* is traced from ``scan_out[k]`` back to ``scan_in[k]``. Buffers
(``BUF*``, ``HB*``) are passed, inverters (``INV*``, ``CKINV*``) are passed
and counted, and a scan flop (``SDFH*``, ``SDFL*``) is entered at ``QN`` and
left at ``SI``. Any other driver breaks the chain. Each flop's clock is traced
back through buffers, inverters and clock gates to a clock port.

A chain fails when any of the following holds:

* it is broken, tied off or passes a flop that is not a scan flop,
* its flops come from more than one clock port or clock edge,
* it differs from the chain file in cells, order, clock or scan ports,
* it is missing from the netlist or the chain file.

A scan flop on no chain also fails, except the flops of the reset
synchronizers and their crossings (instances under ``u_*reset*``), which are
kept out of the chains by design (Warmouth-MTT Specification, section 6.1).

3.2 Shift
---------

The bench holds ``test_mode``, ``scan_en``, ``rst_core_n`` and
``rst_fabric_n`` at 1 and every other input at 0, and drives both clock ports
from one 10 ns clock. Each chain takes its own pseudo-random bit stream
(``$random`` with a fixed seed). The run lasts 2\ *L*\ :sub:`max` + 15 edges,
where *L*\ :sub:`max` is the longest traced chain.

The bit taken at edge *e* leaves ``scan_out`` after edge *e* + *L* − 1, for a
chain of *L* flops, inverted once for each flop and inverter on the path.
``scan_out`` is sampled at every falling edge, and every sample from edge *L*
on is compared with its expected bit. Earlier samples show the unknown start
state and are not compared. A chain passes when at least *L* + 16 bits are
compared and none is wrong, X or Z.

4. Four-state reset simulation
==============================

The stimulus is listed below. Every flop, latch and SRAM word starts at X.

==================  =========================================================
Signal              Value
==================  =========================================================
``clk_core``        1.176 ns period
``clk_fabric``      2.5 ns period
``rst_core_n``      0 from 0 to 31.0 ns, then 1
``rst_fabric_n``    0 from 0 to 31.0 ns, then 1
``test_mode``       0
``scan_en``         0
``run_ready``       1
``hrd_req_ready``   1
``ahb_hready``      1
Other inputs        0
==================  =========================================================

The reset lasts 26 cycles of ``clk_core`` and 12 of ``clk_fabric``, and the
run ends 1,000 cycles of ``clk_core`` after release. That covers the 256
cycles of cache sweep after a core reset (Warmouth-MTT Interface
Specification, section 6.2).

The control outputs are the 1-bit outputs whose names end in ``valid``,
``ready``, ``readyout`` or ``resp``. ``req_ready``, ``run_valid``,
``hrd_req_valid``, ``hrd_rsp_ready``, ``ahb_hreadyout`` and ``ahb_hresp``
must be among them. They are sampled at every falling edge of either clock
from 10.2 ns to the end. By 10.2 ns each domain has seen at least four edges
in reset, which covers its two synchronizer stages and the two-stage crossing
of the other domain's reset. The check fails on any sample that is X or Z.
The report gives each output's value at the last sample in reset and at the
end. The other outputs are payload, and their X or Z bits are listed but not
checked.

5. Bad inputs
=============

The bad inputs in ``tests/cases/scan_shift`` and ``tests/cases/reset_x`` are
small hand-written netlists with the same top port names. Each must fail with
the reason below, and the good netlist ``small.v`` of each folder must pass.

========================================  =====================================
Input                                     Expected failure
========================================  =====================================
``small.v`` with ``swapped.json``         Chain 0 order differs from the file
``tied_si.v``                             Chain 2 broken at a tie cell
``plain_flop.v``                          Chain 1 passes a plain flop
``cross_domain.v``                        Chain 15 crosses clock domains
``closed_gate.v``                         Chain 0 shifts X through a closed
                                          clock gate
``se_low.v``                              Chain 5 shifts wrong bits, SE low
``unreset_flop.v``                        ``run_valid`` X from an unreset flop
``undriven.v``                            ``ahb_hresp`` Z, no driver
========================================  =====================================

6. Not covered
==============

The following is not checked by these simulations:

* Timing. Both are zero-delay simulations without SDF. Setup, hold and clock
  skew are left to static timing analysis.
* Scan capture and the SE transitions around it. Only shift is simulated.
* Lockup between chains, because every chain stays in one clock domain.
* The X or Z state of payload outputs, and any function after reset beyond
  the control outputs being known.
* X-pessimism of the kit models. A reconvergent X that a real circuit would
  resolve can still fail the reset check, and such a failure must be traced
  before it is taken as a design fault.
