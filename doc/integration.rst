.. ============================================================================
.. integration.rst
.. Chip integration notes for the VPU block
.. ============================================================================

#####################
VPU integration notes
#####################

1 Design
========

The VPU block is the value-prediction and validation unit of one server core,
instantiated once per core and 64 times on the die. It is a flat hard block
of about 50,000 cells and 12 register-file macros on the seven-layer ASAP7
stack, with a 2:1 outline whose long side runs east-west (first estimate
200 by 100 um). It runs on the core clock at 800 MHz and derives its AXI4-Lite
clock inside.

The ports, registers and cycle behaviour are specified in the VPU interface
specification, and the floorplan, clocking and power grid in the VPU
architecture plan. These notes give what the chip needs to place, connect,
time and test the block.

2 Ports and edges
=================

The widths and budgets of every port are given in the VPU interface
specification, section 2. Each interface sits on one edge of the block, as
listed below.

=========  ===================================  =====  ========================
Edge       Interface                            Pins   Connects to
=========  ===================================  =====  ========================
West       lookup, ``lk_*``                     321    rename
North      early write, ``ew_*``                292    register file write
                                                       ports, port ``b`` above
                                                       bank ``b``
East       validation in, ``vl_*``              242    writeback, squash and
                                                       retirement of the core
East       flush out, ``fl_*``                  10     flush control
South      AXI4-Lite, ``s_axi_*``               98     AXI4-Lite master on
                                                       ``core_clk``
South      test, ``scan_en``, ``test_mode``,    66     test controller
           ``scan_in``, ``scan_out``
Southwest  ``core_clk``, ``rst_n``,             3      core clock spine, reset,
           ``axi_phase``                               AXI4-Lite master
=========  ===================================  =====  ========================

The scan pin count is for the RTL default of 32 chains and follows
``SCAN_CHAINS``. Port budgets count from the mean clock arrival at the block's
registers, every input is modelled as driven by ``BUFx2_ASAP7_75t_R``, and
every output as loaded with 4 fF. The chip's own wire and logic must fit the
external delays below.

==================  =====================  ==================================
Interface           External delay         Clock
==================  =====================  ==================================
``lk_*`` inputs     560 ps                 ``core_clk``
``lk_ready``        690 ps                 ``core_clk``
``ew_*``            625 ps                 ``core_clk``
``vl_*``            680 ps                 ``core_clk``
``fl_*``            500 ps                 ``core_clk``
``axi_phase``       625 ps                 ``core_clk``
``s_axi_*``         1.0 ns each way        ``axi_clk`` (``axi_phase``)
Test ports          2.5 ns each way        ``scan_clk`` in the shift mode
==================  =====================  ==================================

3 Clocks
========

``core_clk`` enters the block at its southwest corner, where the core's clock
spine ends. Its insertion delay inside the block is at most 350 ps, and the
skew over every sink, macro clock pins included, at most 80 ps. The Liberty
views carry the insertion delay, so the chip times the block's ports with
them.

The AXI4-Lite clock ``axi_clk`` is ``core_clk`` divided by two inside the
block, through a clock gate enabled every other cycle, so it is synchronous
to ``core_clk`` and has no port of its own. Its insertion delay through the
divider is at most 420 ps. Because the release of the asynchronous reset can
fall on either of two ``core_clk`` edges, the phase of ``axi_clk`` is not
fixed by reset. The block therefore drives ``axi_phase``, a ``core_clk``
register output that is high in each ``core_clk`` cycle ending with a rising
edge of ``axi_clk``. It stays high throughout reset, when ``axi_clk`` rises at
every ``core_clk`` edge.

The AXI4-Lite master runs on ``core_clk`` and aligns to ``axi_phase``. Its
AXI registers are enabled by ``axi_phase``, so they sample the block's
outputs and change their own outputs only at the ``core_clk`` edges that are
also ``axi_clk`` edges. Its paths to and from the block then have the 2.5 ns
of an ``axi_clk`` cycle, which the 1.0 ns budgets assume. The protocol timing
is given in the VPU interface specification, section 11.

4 Reset
=======

``rst_n`` is active low and asynchronous. It passes a two-flop synchronizer
beside its pin, so the block enters and leaves reset two ``core_clk`` edges
after ``rst_n`` changes. Its wire inside the block is bounded to one
``core_clk`` period, and it has no hold requirement. ``core_clk`` must run
during reset, and ``rst_n`` must stay low for at least 8 ``core_clk`` cycles.
Both clock domains of the block are reset together.

Reset empties the prediction queue and the write buffers, sets the registers
and counters to their reset values, and holds ``lk_ready``, every valid output
and every AXI ready signal low. An AXI4-Lite transfer in progress is abandoned
without a response, so the master must be reset with the block. After the
release the block writes zeros to every row of its macros for 128 cycles.
Lookups are accepted during that walk but not predicted, and
``STATUS.walk_done`` reads 1 when it has ended. The sequence is given cycle by
cycle in the VPU interface specification, section 3.2.

The block forgets the predictions it has sent when it is reset. Asserting
``rst_n`` while the core runs therefore requires the core to be reset as well,
or else the core must squash every unretired instruction that received an
early write, and all younger ones, before any of them retires. The other
duties of the core are listed in the VPU interface specification, section 13.

5 Test mode and scan
====================

The block has full scan. In the shift mode ``test_mode`` and ``scan_en`` are
1 and ``core_clk`` carries the 100 MHz scan clock. ``test_mode`` opens the
divider gate at every edge and bypasses the reset synchronizer, so the tester
controls the reset directly through ``rst_n``. ``scan_en`` is the test enable
of every clock gate and reaches the scan flops through its own buffer tree.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and holds at most 450
flops. The chain count is set after the first synthesis. In functional
operation the chip must hold ``test_mode`` and ``scan_en`` at 0.

6 Power
=======

The block's power grid is fed only at the ends of its M7 vertical straps on
the north and south edges, where the chip connects VDD and VSS. The block
uses the whole static IR budget of 3% per rail, measured from those strap
ends. The chip's own drop up to the strap ends adds to it and must be budgeted
at the chip level. The macro power used for the grid is that of their Liberty
clock-pin energy, about 4.3 mW for a macro read and written every cycle.

7 Metal stack
=============

The block is built on the cost-reduced stack, which ends at M7. The
seven-layer platform is derived from the installed ASAP7 kit at build time by
``flow/derive_platform.py``, which takes the kit's platform folder and an
output folder. It removes M8, M9, V7 and V8, with the vias and via rules that
name them, and changes nothing else, so the kit's design rule and LVS decks
still apply. Every change is listed in ``CHANGES.txt`` in the derived
platform, which is written to ``build/platform/asap7_m7`` and never
committed.

Signals use M2 to M7, and the power straps take up to 20% of the tracks of M6
and of M7. The block's GDS holds no shape on M8, M9, V7 or V8. Because the
block's own straps and signals occupy M7, the chip should route around the
block, not across it.

8 Hand-off views
================

``make views`` writes the views below into ``build/views`` from the final
routed database of the layout flow, and then checks each one against the
block it came from. They come from a layout that is not signed off
(section 10). The table gives each file with the step that makes it.

======================  ==============================================  ==================================
File                    Content                                         Made by
======================  ==============================================  ==================================
``vpu.gds``             merged layout on the seven-layer stack,         GDS merge at the end of the layout
                        macros included, no shape on M8, M9, V7 or V8   flow (``make gds``), copied
``vpu.lef``             abstract: outline, signal pins on M4 (west      the router, from the final
                        and east) and M5 (north and south), VDD and     database
                        VSS on the M7 strap ends, obstructions
``vpu.v``               Verilog netlist of the final layout, scan       final stage of the layout flow,
                        chains stitched                                 copied
``vpu_slow.spef``,      parasitics extracted with the kit's rules and   OpenROAD's extraction on the final
``vpu_typical.spef``,   the platform's cut resistances, as sign-off     DEF; the kit has one RC corner,
``vpu_fast.spef``       extracts them                                   so the three files are equal
``vpu_slow.lib``,       timing model of the ``func`` mode at SS         the router, one session a corner,
``vpu_typical.lib``,    (0.63 V, 100 C), TT and FF, with the clock      from ``vpu_func.sdc`` without the
``vpu_fast.lib``        insertion delay                                 port driving cell
``vpu_func.sdc``,       stand-alone constraints of each mode: clocks,   the timer, on the final layout,
``vpu_shift.sdc``       case analysis, derates, port budgets against    after reading the mode's
                        a register at the mean clock arrival, drivers,  constraints with the tree built
                        loads and exceptions
``derive_platform.py``  derivation of the seven-layer platform from     copy of ``flow/derive_platform.py``
                        the installed kit
======================  ==============================================  ==================================

The timing model counts every arc from ``core_clk``, the AXI4-Lite ports
included, so the top times those ports against the ``core_clk`` edges that
``axi_phase`` marks. Its setup and hold arcs already hold the block's 5%
derates, while its clock-to-output arcs are nominal and take the top's 5%
cell derate on the block's instance. The bound on the raw ``rst_n`` wire
ignores clock latency and has no Liberty arc, so the top must set it again.

9 Make targets
==============

The Makefile builds each stage from its own checkout and the installed
tools, and derives the seven-layer platform first where it is missing. The
targets are listed below, with the state each has reached.

=================  ===========================================  ============
Target             Result                                       Status
=================  ===========================================  ============
``make synth``     synthesized netlist on the SS libraries      built
``make place``     floorplan, power grid, scan flops,           built
                   placement and stitched chains
``make route``     clock tree and routed layout                 built
``make gds``       merged GDS (the check for M8, M9, V7 and V8  built
                   is ``make check-layers``)
``make views``     LEF, Liberty, netlist, SPEF and SDC          built
``make signoff``   rebuild from a clean checkout to GDS and     written, not
                   the full sign-off with the project's own     run as one
                   checks                                       command
=================  ===========================================  ============

10 Status
=========

The block has been routed and signed off as a whole (run 04 of the
project's run table). Every check passed except hold at FF on one endpoint,
which misses by 0.135 ps, so the block is not signed off and its views are
for trial integration only. Sign-off's feed points are the ends of the M7
straps on the north and south edges, which is where the chip's grid must
meet the block.
