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
``warmouth_mtt.lef``                Abstract: bounding rectangle, pins and
                                    obstructions over the L on every layer
                                    that the block uses (section 6)
``warmouth_mtt_SS.lib``             Timing model at SS, 0.63 V, 100 C
``warmouth_mtt_TT.lib``             Timing model at TT, 0.7 V, 25 C
``warmouth_mtt_FF.lib``             Timing model at FF, 0.77 V, 0 C
``warmouth_mtt.v``                  Final netlist, without filler and tap
                                    cells
``warmouth_mtt.spef``               Parasitics of the routed block
``warmouth_mtt_func_SS.sdc`` and    Constraints of the functional mode, one
the TT and FF files                 file for each corner (section 2.1)
``warmouth_mtt_shift_SS.sdc`` and   Constraints of the scan shift mode, one
the TT and FF files                 file for each corner
``ir_map.png``, ``ir_map_VDD.csv``  Static drop at SS on the 40 um feed
and ``ir_map_VSS.csv``              tiles, from the sign-off run (section 4)
``warmouth_mtt_pins.csv``           Pin order: name, direction, layer, centre
                                    and side of every signal pin (section 7)
``warmouth_mtt_scan_chains.json``   The 16 scan chains: clock, ports and
                                    length
==================================  ==========================================

The target fails if a view is missing or empty, if the model's SDC still
holds ``set_driving_cell``, if a hand-off SDC still leans on the sign-off
helper, or if the SPEF names pins that the database lacks. ``make views``
then runs the view checks of sections 2, 6, 7 and 8 and their tests on bad
inputs. The last two were seen to fail, on an SDC with the command indented
and on the base variant's database, whose balance buffers share their nets'
names. The SPEF is the flow's final extraction with the kit's RC rules. The macros
have a typical-only timing view, so every figure that rests on an SRAM path
is an estimate (specification, section 10.2).

2. Constraints and timing models
================================

2.1 Standalone constraints
--------------------------

The committed SDC of each mode places the port budgets at the mean clock
arrival of a domain's registers. It does so through a sign-off helper that
picks the register nearest the mean and names its clock pin with
``-reference_pin``. The integrator has no such helper, and a top level that
sees the block as its Liberty cell has no such pin. ``make handoff-sdc``
therefore writes one SDC for each mode and corner, in which each budget is
the reference register's clock latency from the ideal edge plus the
specification's outside share (section 10.3). An input's ``-max`` delay adds
the late latency and its ``-min`` delay the early one. An output's delay
subtracts them in the same way. This gives the same timing as the reference
pin, because OpenSTA starts such a delay at the pin's clock arrival on the
same side and applies no pessimism removal to it. The files hold no
``source``, and their clocks are propagated.

The reference register moves from corner to corner, so the numbers differ.
Its latencies on the final database (run clean4), which are the same in
both modes, are listed below.

======  ==========  ===========================================  ========  =========
Corner  Clock       Reference register clock pin                 Late, ps  Early, ps
======  ==========  ===========================================  ========  =========
SS      clk_core    ``u_cdc/cfg_table_line[34]_reg``             359.67    305.04
SS      clk_fabric  ``u_ahb_regs/table_lo[19]_reg``              190.28    159.12
TT      clk_core    ``u_slot_table/slot_seg[2872]_reg``          266.98    227.33
TT      clk_fabric  ``u_cdc/config_hold_line[12]_reg``           139.10    115.80
FF      clk_core    ``u_segmenter/seg[40]_reg``                  216.12    184.75
FF      clk_fabric  ``u_ahb_regs/table_lo[26]_reg``              110.06     93.36
======  ==========  ===========================================  ========  =========

The files are read in a plain OpenSTA session with the netlist, the SPEF,
the kit's Liberty of the corner and the two SRAM views. Recovery, removal
and clock gating checks must be enabled in the session
(``sta::set_recovery_removal_checks_enabled 1`` and
``sta::set_gated_clk_checks_enabled 1``), since sign-off counts them. The
kit's sequential Liberty must be read with the clock gates' fall condition
removed, as ``checks/handoff/mend_icg_liberty.py`` does. Otherwise the
``when`` on the ``CLK`` to ``GCLK`` fall arc disables the rising arc of every
gate that ``scan_en`` holds open, and in ``shift`` the registers behind those
gates are not timed. With the kit's files unchanged, on the database of
sign-off run 5, ``shift`` gives setup
slacks 28.6, 19.7 and 13.5 ps and hold slacks 11.5, 4.0 and 0.6 ps above
sign-off's at SS, TT and FF, and ``func`` is unchanged.

``make handoff-sdc-check`` compares the worst setup and hold slack of such a
session with sign-off's, and fails beyond 1 ps. The results on the final
database (run clean4) are listed below.

======  ======  ===============  ================  ==============  ===============
Mode    Corner  Setup, sign-off  Setup, hand-off   Hold, sign-off  Hold, hand-off
======  ======  ===============  ================  ==============  ===============
func    SS      38.926           38.926            30.303          30.303
func    TT      192.894          192.894           20.085          20.085
func    FF      257.317          257.317           9.240           9.240
shift   SS      1000.393         1000.393          30.303          30.303
shift   TT      1059.060         1059.060          20.085          20.085
shift   FF      1090.439         1090.439          9.240           9.240
======  ======  ===============  ================  ==============  ===============

The single ``warmouth_mtt.spef`` serves every corner. The kit has one set of
RC rules, and sign-off's three extractions of the final layout are
identical to each other and hold the same values as the flow's final SPEF.
Only 1,692 net names differ, in how a slash inside a name is escaped. The
check was seen to fail on the SS functional SDC with 2 ps more setup
uncertainty.

2.2 Timing models
-----------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session that loads its own corner alone. The views are written from the
functional SDC without its ``set_driving_cell``, because the model would
otherwise count the clock port's driving cell into every arc. The tree's
insertion delay is inside the model, and no source latency is.

``make model-check`` times the model in a wrapper that holds the block as
one cell, with its ports straight through, under the functional SDC of
section 2.1. The same port delays are used for the routed block (netlist,
SPEF and kit Liberty), so any difference in slack is the model's own. The
model carries no OCV derate, so both are timed without the
``set_timing_derate`` lines. For every port the check compares the setup
and hold slack, the clock-to-output of each output and the setup and hold
arc of each input. It fails beyond 23.5 ps, 2% of the ``clk_core`` period,
which stays below the 35 ps setup uncertainty that every path carries. The
worst differences (model minus layout) on the final database (run clean4)
are listed below.

=============================  ========  ========  ========
Quantity                       SS, ps    TT, ps    FF, ps
=============================  ========  ========  ========
Setup slack                    +19.2     +16.2     +16.0
Hold slack, inputs             +13.5     +9.1      +5.3
Setup arc                      +9.8      +6.5      -3.0
Hold arc                       -13.5     -9.1      -5.3
Late clock-to-output           -19.2     -16.2     -16.0
=============================  ========  ========  ========

The check was seen to fail on an SS model whose ``req_valid`` setup arc was
made 50 ps longer.

Three limits of the model are not held to the bound. The model has one
clock-to-output table for each output, from the late paths, and uses it on
the early side too. Hold at the outputs is therefore optimistic by up to
353.0, 264.5 and 216.4 ps at SS, TT and FF, and must be checked on the
netlist and SPEF with the SDC of section 2.1. The model also leaves out the
5% derates. Against the derated sign-off timing its setup slack is
optimistic by up to 48.2, 35.9 and 32.0 ps, and its input hold slack by up
to 42.0, 30.0 and 22.1 ps, at SS, TT and FF. Finally ``rst_core_n``,
``rst_fabric_n`` and ``scan_en`` are bounded by ``set_max_delay
-ignore_clock_latency``, which latency-inclusive arcs can't carry, so their
differences are recorded only.

The port budgets of the specification (section 10.3) hold at the boundary.
The top level must meet the outside share of each budget, at every corner,
with its own clock latency to the block's clock pins. The table below gives
the outside and inside share of each port group. The inside share holds the
block's clock latency to its port registers.

=====================  ===============  ========  ========
Interface              Ports            Outside   Inside
=====================  ===============  ========  ========
Request                ``req_*``        590 ps    551 ps
Runs                   ``run_*``        530 ps    611 ps
Host-read request      ``hrd_req_*``    470 ps    671 ps
Host-read return       ``hrd_rsp_*``    640 ps    501 ps
AHB                    ``ahb_*``        1000 ps   1465 ps
=====================  ===============  ========  ========

3. Clocks, resets and test
==========================

``clk_core`` and ``clk_fabric`` enter on the top edge and are asynchronous to
each other. The mean clock arrival at each domain's registers, from the
clock pin, is given below for the final database (run clean4 of ``runs/closure_ss.rst``). The
hand-off SDC files count the port budgets from these arrivals.

==============  ========  ========  ========
Clock           SS        TT        FF
==============  ========  ========  ========
``clk_core``    332.4 ps  247.2 ps  200.4 ps
``clk_fabric``  174.7 ps  127.4 ps  101.7 ps
==============  ========  ========  ========

The SRAM clock pins are clocked 50 ps ahead of the latest register branches
and the return-bus port registers 40 ps ahead, within the window that
sign-off allows port registers around the mean (5% of the period). The top level needs no lockup latch and no constraint between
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
VSS point in every 40 by 40 µm tile of the grid that holds a strap of the
rail, at the points listed in ``signoff/power_sources.toml``, which
``make power-sources`` writes from the routed database (25 VDD and 21 VSS
points). A VDD strap 3 µm inside the right edge gives the partial column of
tiles at x = 240 µm its own VDD point.

The block's static drop is judged at SS (0.63 V, 100 C) from those points
and must stay within 3% of the supply, 18.9 mV, on each rail. The final
database (run clean4) reads 15.3 mV (2.43%) on VDD and 15.9 mV (2.52%) on
VSS, both at the line banks. The top level's own drop to the feed points
comes on top of the block's, so the chip's budget must hold both, and the
block leaves the difference to 18.9 mV unused. ``ir_map.png`` shows the
drop in each tile.

5. SRAM timing view
===================

The SRAMs have one timing view, at 0.7 V and 25 C, derated by 10% in the
SDC. Every figure that rests on an SRAM arc is therefore an estimate: setup
and hold at the SRAM pins, the paths after a read, the SRAM rows of the
timing models and the SRAM power in the drop. The ECO designs every path
after a read to a 300 ps read, so that those paths show at least 60 ps of
setup slack against the derated view (specification, section 10.2).

6. Abstract and notch
=====================

The abstract is a cover abstract. Its ``SIZE`` is the bounding rectangle of
the L, 246.4 by 154 µm with the origin at the lower-left corner, and its pins
are the block's own pin shapes. Every layer that the block uses (the six
threshold-voltage implants and M1 to M7) is obstructed over the L by the two
rectangles below. No obstruction, pin or other shape of the abstract lies
inside the notch.

The obstructions on each used layer are listed below.

========================  ==================  ==================
Obstruction               Lower left (µm)     Upper right (µm)
========================  ==================  ==================
Band above the notch      0, 61.6             246.4, 154
Leg left of the notch     0, 0                135.52, 61.6
========================  ==================  ==================

The kit's technology LEF has its ``OVERLAP`` layer commented out, and the
seven-layer platform only removes layers from it, so the L cannot be given on
an overlap layer. The obstructions are plain ``RECT`` statements, which every
LEF reader takes. OpenROAD and KLayout both read the abstract with two
rectangles on each of the 13 layers, covering 31,115.39 µm² on each, the area
of the L. ``write_abstract_lef -bloat_occupied_layers`` covers the whole die
on every used layer, notch included, so ``scripts/views.tcl`` replaces each of
its rectangles by the two above and stops if the tool writes any other
obstruction.

The top level must treat the notch as follows.

* The notch is free on every layer, and top-level wires may cross it.
* A placer that takes ``SIZE`` as the block's footprint sees the notch as
  part of the block. The DMA engine's buffer array is placed into the notch
  as a fixed instance, and the overlap of its box with the block's ``SIZE``
  rectangle is expected there. The notch holds the buffer array alone.
* The run pins end exactly on the notch edges, so shapes in the notch must
  keep each layer's minimum spacing from those edges.
* The top level reads the LEF and not the block's DEF. The DEF keeps the die
  as the rectangle and a hard placement blockage over the notch and the
  1.08 µm core margin next to it, which are the block's own keep-outs. The
  database also holds a routing obstruction over the notch on each of M1 to
  M7, which the DEF writer leaves out.

The hand-off GDS draws the die outline (``DIEAREA``, 235/0) as the L. The
flow's GDS draws the die rectangle there and the placement blockage on a
layer of its own (26/0), both over the notch, so ``checks/views/outline_gds.py``
cuts those two shapes to the L when the views are written. It changes no
drawn layer.

6.1 Notch checks
----------------

The checks below read the views in ``build/views``, the final DEF and the
platforms. The notch is read from ``NOTCH_AREA`` in
``flow/settings/floorplan.mk``. A shape that only touches a notch edge passes,
because the run pins end on it.

====================  ================================  ==========================
Target                Reads                             Fails when
====================  ================================  ==========================
``notch-views``       Abstract, GDS, final DEF          A shape reaches into the
                                                        notch, or an obstruction
                                                        layer leaves part of the
                                                        L open
``pin-order-view``    Pin-order view, abstract, run     See section 7
                      pin order
``platform-layers``   Seven-layer platform, kit         See section 8
====================  ================================  ==========================

In the GDS every layer and datatype is searched through the whole hierarchy,
texts included. In the DEF the check covers cells, rows, regions, pins, the
power grid, routed wires and vias, and fill. The DEF's blockages are listed
as keep-outs and are not counted. ``make view-checks`` runs the three, and
``make test-view-checks`` runs each on faulty copies, which it must reject:
the abstract with one obstruction moved into the notch, the GDS with one M4
box added there, the DEF with one cell moved there, the pin-order view with
two run pins swapped, and the platform with the kit's M8 put back or with
another M4 pitch. Each was seen to fail with its expected message.

7. Pin order
============

``warmouth_mtt_pins.csv`` lists every signal pin shape with its name,
direction, layer, centre in µm and side. The side is the edge of the L that
the pin lies nearest to, so each notch edge is a side of its own.

The sides are listed in the order below, and the pins along each side in the
direction given.

==============  ==================================  ============================
Side            Edge (µm)                           Pins listed
==============  ==================================  ============================
``left``        x = 0                               Upwards
``bottom``      y = 0, x from 0 to 135.52           Rightwards
``notch_left``  x = 135.52, y from 0 to 61.6        Downwards from the notch
                                                    corner
``notch_top``   y = 61.6, x from 135.52 to 246.4    Rightwards from the notch
                                                    corner
``right``       x = 246.4, y from 61.6 to 154       Upwards
``top``         y = 154                             Rightwards
==============  ==================================  ============================

The run pins take the two notch sides, 46 on ``notch_left`` and 84 on
``notch_top``, in the DMA engine's order given by
``flow/pin_order/run_pins.txt``. A bus name there stands for all its bits,
least significant first. The block has no pin on ``bottom`` or ``right``.
``make pin-order-view`` fails unless the rows of each notch side name exactly
the pins of that file in its order, each centre lies on its notch edge, each
pin lies further from the notch corner than the one before, and every signal
pin of the abstract is listed.

8. Seven-layer technology script
================================

``flow/platform/derive_platform.py`` derives the seven-layer platform from the
installed ASAP7 kit. It needs Python 3 and its standard library only, and it
runs on its own as below.

.. code-block:: sh

   python3 flow/platform/derive_platform.py --out <folder> [--kit <kit>]

The kit defaults to ``$FLOW_HOME/platforms/asap7``, or to
``/opt/orfs/flow/platforms/asap7`` when ``FLOW_HOME`` is not set. The kit is
copied into ``<folder>.partial`` and changed there, and the copy is renamed to
``<folder>`` only when every change was made and nothing above M7 is named in
the files that the flow reads. The flow runs it with ``make -C flow platform``
into ``build/platform/asap7_m7``. A run from another working folder, with
nothing set but ``FLOW_HOME``, gave a platform identical to that one, file by
file.

The script changes the kit's files listed below and copies every other file
unchanged.

================================  ==============================================
File                              Removed
================================  ==============================================
``lef/asap7_tech_1x_201209.lef``  Layers V7, M8, V8, M9, V9 and Pad, vias
                                  VIA78, VIA89 and VIA9Pad, via rules M8_M7,
                                  M9_M8 and Pad_M9
``openRoad/make_tracks.tcl``      Tracks of M8, M9 and Pad
``setRC.tcl``                     Via resistance of V7 and V8
``KLayout/asap7.lyt``             Layer map entries, connections and symbols of
                                  the removed layers
================================  ==============================================

V9 and Pad sit on M9 alone, so they go with it. ``make platform-layers`` fails
if M8, M9, V7 or V8 is named in the technology LEF, a cell LEF, the KLayout
layer map, ``config.mk``, ``make_tracks.tcl``, ``setRC.tcl`` or
``fastroute.tcl``. It also fails if a layer, via or via rule of the kit up to
M7 is missing or differs from the kit's in any character, if the technology
LEF holds any other, or if a cell LEF or a layer map entry differs from the
kit's. The kit's ``openlane/config.tcl`` and layer properties
``KLayout/asap7.lyp`` are copied as they are and still name M8 and M9. The
flow reads neither, and the check does not read them or the cell GDS files.
