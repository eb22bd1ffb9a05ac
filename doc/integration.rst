===============================
Warmouth-MTT Integration Notes
===============================

1. Views
========

The block is handed over as one flat, routed level. ``make views`` writes the
views below into ``build/views`` from the ECO database, and ``make signoff``
writes them after the sign-off run.

==================================  ==========================================
File                                Content
==================================  ==========================================
``warmouth_mtt.gds``                Layout on M1 to M7, streamed with the
                                    platform's layer map
``warmouth_mtt.lef``                Abstract: outline, pins and obstructions
                                    on every layer that the block uses
``warmouth_mtt_SS.lib``             Timing model at SS, 0.63 V, 100 C
``warmouth_mtt_TT.lib``             Timing model at TT, 0.7 V, 25 C
``warmouth_mtt_FF.lib``             Timing model at FF, 0.77 V, 0 C
``warmouth_mtt.v``                  Final netlist, without filler and tap
                                    cells
``warmouth_mtt.spef``               Parasitics of the routed block
``warmouth_mtt_func.sdc``           Constraints of the functional mode
``warmouth_mtt_shift.sdc``          Constraints of the scan shift mode
``warmouth_mtt_pins.csv``           Pin order: name, direction, layer, centre
                                    and edge of every signal pin
``warmouth_mtt_scan_chains.json``   The 16 scan chains: clock, ports and
                                    length
==================================  ==========================================

The target fails if a view is missing or empty, if the model's SDC still
holds ``set_driving_cell``, or if the SPEF names pins that the database
lacks. The last two were seen to fail, on an SDC with the command indented
and on the base variant's database, whose balance buffers share their nets'
names. The SPEF is the flow's final extraction with the kit's RC rules. The macros
have a typical-only timing view, so every figure that rests on an SRAM path
is an estimate (specification, section 10.2).

2. Timing models
================

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session that loads its own corner alone. With several corners loaded, every
view would carry the slow corner's clock-to-output, and hold misses at the
top would be hidden. The views are written from the functional SDC without
its ``set_driving_cell``, because the model would otherwise count the clock
port's driving cell into every arc. The tree's insertion delay is inside
the model, and no source latency is.

The port budgets of the specification (section 10.3) hold at the boundary.
The top level must meet the outside share of each budget, at every corner,
with its own clock latency to the block's clock pins.

3. Clocks, resets and test
==========================

``clk_core`` and ``clk_fabric`` enter on the top edge and are asynchronous to
each other. The top level needs no lockup latch and no constraint between
them beyond the block's own SDC. Both resets are active low and
asynchronous at the pin, and each must last at least 20 ns (specification,
section 6.4). When both are asserted together, the host-read fabric must be
reset with them.

In the ``shift`` mode ``test_mode`` and ``scan_en`` are high and both clock
ports carry the 100 MHz scan clock. Chains 0 to 14 are on ``clk_core`` and
chain 15 is on ``clk_fabric``. The kit's scan flop has only an inverted
output, so a bit is inverted once at every flop and inverter of its chain.
``warmouth_mtt_scan_chains.json`` gives each chain's clock, ports and
length, and ``doc/netlist_checks.rst`` the shift rule.

4. Floorplan and power
======================

The lower-right notch, 110.88 by 61.6 µm, belongs to the DMA engine's buffer
array and holds no cell, wire or pin of this block. The run pins sit on both
inner edges of the notch in the DMA engine's pin order.

The supply pins are the M7 straps. The top level must feed one VDD and one
VSS point in every 40 by 40 µm tile of the grid, at the points listed in
``signoff/power_sources.toml``, which ``make power-sources`` writes from the
routed database. The block's static IR drop is measured from those points,
so the top level's own drop to them comes on top of it. ``make ir-map``
draws the drop across the block from the sign-off run.
