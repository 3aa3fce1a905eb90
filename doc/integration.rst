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
of about 54,000 cells and 12 register-file macros on the seven-layer ASAP7
stack. Its die is a 2:1 rectangle of 217.62 by 108.81 um whose long side
runs east-west, with a core of 208.98 by 104.49 um. It runs on the core clock
at 800 MHz and derives its AXI4-Lite clock inside.

Speed grade 900 (release 1.3, section 14) is the same block for cores that
run at 900 MHz. It has the outline, pins, pin order and function of release
1.2, and differs for the chip only in its clock period, its port budgets
(section 4) and its hand-off views (section 10).

The ports, registers and cycle behaviour are specified in the VPU interface
specification, and the floorplan, clocking and power grid in the VPU
architecture plan. These notes give what the chip needs to place, connect,
time and test the block.

Every measured figure below names the layout run it comes from, as listed in
the run table of ``runs/``. The layout figures are written by
``make risk-figures`` (``scripts/risk_figures.tcl``) from the final DEF, the
parasitics that sign-off extracts and the sign-off run of the same layout.
The power and drop figures are sign-off's own.

2 Pins
======

Each interface sits on one edge. Signal pins are 24 nm wide, on M4 at the
west and east edges and on M5 at the north and south edges, and none uses M6
or M7. The pins of run 10 are listed below by edge, with their span along the
edge from the die's southwest corner and their pitch.

=====  ====================================  =====  =====  ===============  ==========  ==========
Edge   Interface                             Layer  Pins   Span (um)        Least       Mean
                                                                            pitch (um)  pitch (um)
=====  ====================================  =====  =====  ===============  ==========  ==========
West   lookup, ``lk_*``                      M4     321    6.25 to 63.71    0.144       0.180
North  early write, ``ew_*``, port ``b``     M5     292    23.58 to 194.27  0.480       0.587
       above bank ``b``
East   validation in, ``vl_*``               M4     242    6.64 to 63.66    0.192       0.237
East   flush out, ``fl_*``                   M4     10     4.28 to 6.40     0.192       0.235
South  ``core_clk``, ``rst_n``,              M5     3      4.81 to 6.83     1.008       1.008
       ``axi_phase``
South  AXI4-Lite, ``s_axi_*``                M5     98     77.77 to 139.84  0.624       0.640
South  test, ``scan_in``, ``scan_out`` (28   M5     58     6.20 to 211.45   0.144       in pairs
       chains), ``scan_en``, ``test_mode``
=====  ====================================  =====  =====  ===============  ==========  ==========

The pins of a group are spread evenly over its span and stand on the
layer's tracks (48 nm on M4 and M5), so neighbouring pins are at least the
least pitch apart. The mean pitch is the span over the pin count. The
early-write pins form one group above each bank. The scan pins sit in pairs
at the foot of each chain's strip, spread over the south edge, with
``scan_en`` and ``test_mode`` beside the AXI4-Lite group. The lookup and
validation pins lie below the macro row, which spans y = 64.8 to 98.4 um.

The lookup pins connect to rename, the early-write pins to the register
file's write ports, the validation pins to the core's writeback, squash and
retirement, and the flush pins to its flush control. The AXI4-Lite pins
connect to the master, ``core_clk`` to the end of the core's clock spine, and
the test pins to the test controller.

3 Clocks and axi_phase
======================

``core_clk`` enters the block at its southwest corner, where the core's clock
spine ends. The AXI4-Lite clock ``axi_clk`` is ``core_clk`` divided by two
inside the block, through a clock gate enabled every other cycle, so it is
synchronous to ``core_clk`` and has no port of its own. The clocks and their
limits are listed below with the figures of run 10 at SS.

===========================  ===========  ===================  ==========================
Figure                       Limit        Run 10               Source
===========================  ===========  ===================  ==========================
``core_clk`` period          1.25 ns      1.25 ns              constraints
``axi_clk`` period           2.5 ns       2.5 ns               constraints
Insertion, every sink        350 ps       291.4 ps             own clock tree check
Insertion, ``axi_clk``       420 ps       277.6 ps             own clock tree check
Insertion, macro clock pins  350 ps       259.5 to 273.2 ps    ``make risk-figures``
Skew within each clock       80 ps        31.9 ps              own clock tree check
Mean arrival at registers    none         253.9 ps             sign-off
===========================  ===========  ===================  ==========================

The Liberty views carry the insertion delay, so the chip times the block's
ports with them. The port budgets of section 4 count from the mean arrival.

Because the release of the asynchronous reset can fall on either of two
``core_clk`` edges, the phase of ``axi_clk`` is not fixed by reset. The block
therefore drives ``axi_phase``, a ``core_clk`` register output that is high
in each ``core_clk`` cycle ending with a rising edge of ``axi_clk``. It stays
high throughout reset, when ``axi_clk`` rises at every ``core_clk`` edge.

The AXI4-Lite master runs on ``core_clk`` and aligns to ``axi_phase``. Its
AXI registers are enabled by ``axi_phase``, so they sample the block's
outputs and change their own outputs only at the ``core_clk`` edges that are
also ``axi_clk`` edges. Its paths to and from the block then have the 2.5 ns
of an ``axi_clk`` cycle, which the 1.0 ns budgets assume. The clocks and
``axi_phase`` are specified in the VPU interface specification, section 3.1,
and the protocol timing in section 11.

In speed grade 900 ``core_clk`` has a period of 1.111 ns and ``axi_clk`` of
2.222 ns. The limits on insertion delay and skew are those of the table
above, and ``axi_phase`` works in the same way.

4 Port budgets
==============

Every input is modelled as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 4 fF, and minimum external delays are 0. The chip's own wire and
logic must fit the external delays. The block meets each budget with the
slack below, which is that of the worst port of each group in the ``func``
mode with sign-off's extraction (run 10). Every port meets a register at
its own edge.

==================  =========  ===========  =============  =========  ========  ========
Ports               Direction  External     Clock          Setup, SS  Hold, SS  Hold, FF
                               delay (ps)                  (ps)       (ps)      (ps)
==================  =========  ===========  =============  =========  ========  ========
``lk_*``            in         560          ``core_clk``   222.1      46.9      15.9
``lk_ready``        out        690          ``core_clk``   184.1      253.0     138.9
``ew_*``            out        625          ``core_clk``   261.6      93.3      44.0
``axi_phase``       out        625          ``core_clk``   369.8      164.3     83.7
``vl_*``            in         680          ``core_clk``   170.6      38.6      18.5
``fl_*``            out        500          ``core_clk``   223.2      132.7     68.2
``s_axi_*``         in         1,000        ``axi_clk``    1,158.8    79.2      31.2
``s_axi_*``         out        1,000        ``axi_clk``    1,160.6    106.1     49.7
``scan_in``         in         625          ``core_clk``   353.3      50.3      21.1
``scan_out``        out        625          ``core_clk``   404.4      84.6      38.8
``rst_n``           in         bound 1,250  ``core_clk``   1,088.1    none      none
==================  =========  ===========  =============  =========  ========  ========

``scan_en`` and ``test_mode`` are held at 0 in the ``func`` mode and have no
path there. In the ``shift`` mode every port has 2.5 ns each way against
``scan_clk``, and sign-off's worst slack in that mode was +4,449.7 ps setup
at SS and +6.58 ps hold at FF over the whole block (run 10). The port slack
of the ``shift`` mode is not broken down here. The bound on ``rst_n`` is a
maximum delay from the pin to the first synchronizer stage, with clock
latency ignored.

Speed grade 900 keeps each budget's share of the period, because the chip's
logic around the block moves with the core's clock. Its external delays are
listed below beside those of the 800 MHz block. Drivers, loads and minimum
delays are unchanged, and the slack of the grade is given with its results
in the README.

==================  =========  =============  ===========  ==========  ===========
Ports               Direction  Clock          800 MHz      Share       Grade 900
                                              (ps)                     (ps)
==================  =========  =============  ===========  ==========  ===========
``lk_*``            in         ``core_clk``   560          44.8%       497.7
``lk_ready``        out        ``core_clk``   690          55.2%       613.3
``ew_*``            out        ``core_clk``   625          50%         555.5
``axi_phase``       out        ``core_clk``   625          50%         555.5
``vl_*``            in         ``core_clk``   680          54.4%       604.4
``fl_*``            out        ``core_clk``   500          40%         444.4
``s_axi_*``         in, out    ``axi_clk``    1,000        40%         888.8
``scan_in``         in         ``core_clk``   625          50%         555.5
``scan_out``        out        ``core_clk``   625          50%         555.5
``rst_n``           in         ``core_clk``   bound 1,250  one period  bound 1,111
Every port,         in, out    ``scan_clk``   2,500                    2,500
``shift``
==================  =========  =============  ===========  ==========  ===========

5 Reset
=======

``rst_n`` is active low and asynchronous. It passes a two-flop synchronizer
beside its pin. The block enters reset at the third or fourth ``core_clk``
edge that samples ``rst_n`` low and leaves it at the third edge that samples
it high. ``core_clk`` must run during reset, and ``rst_n`` must stay low for
at least 8 ``core_clk`` cycles (10 ns, or 8.9 ns in speed grade 900). In
test mode one edge is enough, because the synchronizer is bypassed. Both
clock domains of the block are reset together.

Reset empties the prediction queue and the write buffers, sets the registers
and counters to their reset values, and holds ``lk_ready``, every valid output
and every AXI ready signal low. An AXI4-Lite transfer in progress is abandoned
without a response, so the master must be reset with the block. After the
release the block writes zeros to every row of its macros for 128 cycles.
Lookups are accepted during that walk but not predicted, and
``STATUS.walk_done`` reads 1 when it has ended. The sequence and the
derivation of the minimum length are given in the VPU interface
specification, section 3.2.

6 Duties of the core
====================

The block relies on the core for the rules of the VPU interface
specification, section 13 (Duties of the core). With any of them broken the
block's outputs are not defined. In short, the core must keep the rules
below.

- A writeback comes no earlier than 5 edges after its lookup, so that the
  early write always lands first.
- Every early-written instruction reaches a validation port before it
  retires, and neither it nor anything younger retires before ``fl_*`` for
  its writeback has been sampled.
- No writeback of a squashed instruction is presented, no tag or ROB index
  freed by a squash is reused for 2 cycles, and ``ew_*`` and ``fl_*`` that
  name squashed instructions in that window are ignored.
- No two lookups in a cycle carry one destination tag, ROB indices in flight
  are unique and span less than 256, and ``vl_retire_rob`` moves only toward
  younger instructions.
- A retirement passes only lookups accepted five or more edges before its
  capture edge and, in release 1.6, lookups accepted one or two edges before
  it, which it kills. Releases 1.1 to 1.5 allow only the first.
- The instruction named by ``fl_rob`` completes with its written-back value,
  and the core squashes from the next one.
- The core is reset with the block, or squashes every unretired
  early-written instruction and everything younger, and ``rst_n`` is held
  low for the minimum length with ``core_clk`` running.

The block compares three writebacks in every cycle, but with 24 queue
entries it cannot validate three in every cycle across a flush. At least
three of the writebacks presented in the five cycles from the squash find no
entry, and 27 entries would carry one isolated squash. Those writebacks
belong to instructions that received no early write, so only their training
is lost. The testbench's workload run loses 6.6 validations per squash on
average (VPU interface specification, section 13, and record of run 12).

7 Test mode and scan
====================

The block has full scan. In the shift mode ``test_mode`` and ``scan_en`` are
1 and ``core_clk`` carries the 100 MHz scan clock. ``test_mode`` opens the
divider gate at every edge and bypasses the reset synchronizer, so the tester
controls the reset directly through ``rst_n``. ``scan_en`` is the test enable
of every clock gate and reaches the scan flops through its own buffer tree.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The block has 28
chains, the longest of 401 flops at 800 MHz (releases 1.4 and 1.6) and of
385 on speed grade 900 (releases 1.5 and 1.6), against a limit of 500. In
functional operation the chip must hold ``test_mode`` and ``scan_en`` at 0.

8 Power
=======

The block has one supply, VDD, and its ground, VSS. Both are fed only at the
ends of the block's M7 vertical straps on the north and south edges, where
the chip connects to them. The strap ends of run 10 are listed below. The
sign-off configuration names the same 60 points of each rail, 0.1 um inside
the die edge, as the sources of its drop analysis.

=====  ===================  ==========================  ==========  ==========
Rail   Straps at each edge  Strap centres, x (um)       Pitch (um)  Width (um)
=====  ===================  ==========================  ==========  ==========
VDD    30                   8.84 to 213.00              7.04        0.544
VSS    30                   5.32 to 209.48              7.04        0.544
=====  ===================  ==========================  ==========  ==========

The points lie at y = 0.1 um on the south edge and y = 108.71 um on the north
edge.

The power and static drop of run 10 are sign-off's, from the ``func``
workload of the testbench at TT and 0.7 V, as listed below.

==============================  ======================================
Figure                          Run 10
==============================  ======================================
Total power                     68.87 mW
Macros (12)                     43.45 mW
Clock network                   8.28 mW
Current per rail                98.4 mA
Static drop, VDD                2.47% (17.3 mV), limit 3%
Static drop, VSS                2.52% (17.7 mV), limit 3%
==============================  ======================================

The worst drop of both rails lies in the macro row, for VDD in the cells
just west of bank 1's context-value macro (x = 98.0 um) and for VSS at bank
2's last-value macro. The block uses the whole
static IR budget of 3% per rail, measured from its strap ends, so the chip's
own drop up to those ends must be budgeted at the chip level.

The macros count as sign-off measures them, from their Liberty clock-pin
energy at the workload's activity, as derived in the VPU architecture plan,
section 9.2. That is about 2.15 mW for each clock pin that runs every cycle.
Sign-off's extra macro power setting is not used, because it would be added
to the Liberty figure. In run 10 each macro counts 3.01 to 3.91 mW (bank 3's
three macros are the lowest), above the specification's estimate of 2 mW,
and ``scripts/check_macro_power.py`` confirms from sign-off's power table
that each counts at 2 mW or more.

9 Metal stack
=============

The block is built on the cost-reduced stack, which ends at M7. The
seven-layer platform is derived from the installed ASAP7 kit at build time
by ``flow/derive_platform.py``. It removes M8, M9, V7 and V8 with the vias
and via rules that name them, and with them V9 and the bump layer, which
only M9 reached and which the router refuses without a via. No other rule
changes, so the kit's design rule and LVS decks still apply (VPU
architecture plan, section 10). Every change is listed in ``CHANGES.txt`` in
the derived platform. The platform is written to ``build/platform/asap7_m7``
and never committed. It is rebuilt by ``make platform``, which runs::

  python3 flow/derive_platform.py $FLOW_HOME/platforms/asap7 build/platform/asap7_m7

and every other target derives it first where it is missing.

Signals use M2 to M7. The supply straps of run 10 take the shares of the
tracks listed below, counted by the rule of ``scripts/check_tracks.py``. The
specification caps M6 and M7 at 20%, and M5 has no cap.

=====  ==========  ==================  ======================
Layer  Direction   Tracks taken        Track length taken
=====  ==========  ==================  ======================
M5     vertical    64.4% of 4,534      45.6%
M6     horizontal  19.9% of 1,700      19.0%
M7     vertical    19.4% of 3,400      19.4%
=====  ==========  ==================  ======================

The block's GDS holds no shape on M8, M9, V7 or V8. Because the block's own
straps and signals occupy M7, the chip should route around the block, not
across it.

10 Hand-off views
=================

``make views`` writes the views below into ``build/views`` from the final
routed database of the layout flow, and then checks each one against the
block it came from. The views of releases 1.1 and 1.2 come from layouts
that are signed off (section 15), and section 13 gives each release's
source. The table gives each file with the step that makes
it.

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
``vpu_fast.lib``        insertion delay                                 port driving cell, inputs' setup
                                                                        and hold moved by the adder arcs
                                                                        that the writer drops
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

The router's model writer drops the full adder's arc from CON to SN, so an
input whose worst path runs through it would come out optimistic. The
session that writes each model therefore also times every input with those
arcs and again with them disabled, and moves the input's setup and hold
tables by the difference. On the release layout that moves the setup
tables of ``lk_valid[0]`` to ``lk_valid[2]`` by up to 41.79 ps at SS,
30.10 ps at TT and 22.72 ps at FF, and every port arc of the views is then
within 0.7 ps of the block at each corner (record of run 13). The tables
are moved by one constant, measured at the check's port slews, which holds
because the adders lie several gates inside the block.

Each model pin gives its port net as one capacitance, which a driver at the
top sees whole. With the specification's port driver (``BUFx2_ASAP7_75t_R``)
the hold arcs of ``vl_squash_rob[0]``, ``vl_squash_rob[2]`` to
``vl_squash_rob[7]`` and ``vl_squash_valid``, whose port nets are the
largest (up to 16.8 fF), are optimistic by up to 10.65 ps at SS and 7.77 ps
at FF, and their setup arcs err on the safe side by up to 9.26 ps (record of
run 13, section 5.1). The top must keep 11 ps of hold margin on those
inputs, or time them on the block's netlist and SPEF.

The views of a release are made from the layout of its run. The figures of
these notes are those of run 15, release 1.1, built from commit 305c37d,
whose layout equals that of run 10 (commit 4ff21b7) in every recorded
figure. The views of the release are built by ``make signoff`` from the
release commit, each from the source listed below.

======================  =================================================
View                    Taken from
======================  =================================================
``vpu.gds``, ``vpu.v``  the layout flow's own GDS and netlist of the run
``vpu.lef``, SPEF,      ``make views`` on the final database of the same
Liberty, SDC            run, checked against it and against the run's
                        sign-off record
``derive_platform.py``  ``flow/derive_platform.py`` of the release commit
======================  =================================================

The views of speed grade 900 are the same list of files, built by ``make
g900-views`` into ``build/views_g900`` from the grade's own final layout
(``build/g900/flow/results/asap7/vpu/g900``) and checked by the same five
view checks. The SDC of each mode is written from the grade's constraints,
so ``vpu_func.sdc`` holds ``core_clk`` at 1.111 ns, ``axi_clk`` at 2.222 ns
and the budgets of section 4. The Liberty model of each corner is timed at
the grade's clocks from that SDC, and each corner's model is written in a
session of its own, as for the release. The views' slack is held to the
grade's own sign-off run, and the top must time the grade with these views,
not with those of release 1.2.

11 Estimates
============

The macros have a typical-only timing view, with a 10% derate in place of
slow and fast views, and a power model taken from the same Liberty. The
figures below rest on that view and are estimates.

- The access time of the macros (218 ps in the view), and with it the setup
  slack of the paths from the macros' read data to the predict stage and the
  hold slack at the macros' inputs.
- The macros' share of the power (43.45 of 68.87 mW in run 10), and with it
  the total power, the current per rail and the static drop of section 8.

The port budgets and slacks of section 4 do not pass through a macro, since
every port meets a register at its edge.

12 Make targets
===============

The Makefile builds each stage from its own checkout and the installed
tools, and derives the seven-layer platform first where it is missing. The
targets are listed below, with the state each has reached.

=====================  ===========================================  ============
Target                 Result                                       Status
=====================  ===========================================  ============
``make platform``      seven-layer platform derived from the kit    run 09
``make synth``         synthesized netlist on the SS libraries      run 09
``make place``         floorplan, power grid, scan flops,           run 09
                       placement and stitched chains
``make cts``           clock tree, chains by clock leaf, repair     run 09
``make route``         global and detailed routing, fill cells      run 09
``make eco``           delay cells on hold endpoints left after     run 09
                       routing
``make gds``           merged GDS and the final timing              run 09
``make views``         GDS, LEF, Liberty, netlist, SPEF, SDC and    run 09, one
                       the stack script, checked against the block  check open
``make signoff``       rebuild from a clean checkout to GDS, the    run 09
                       full sign-off, the own checks and the views
``make risk-figures``  the layout figures of these notes and of     run 10
                       the plan's known risks, from the final
                       layout and its sign-off run
``make eco1-gds``      engineering change 1 on the release-1.1      run 17
                       layout: patched copy, its synthesis, the
                       ECO stage and the flow's finish
=====================  ===========================================  ============

``make signoff`` runs the release-1.1 sign-off (``make signoff-vpu``), then
that of the changed layout (``make signoff-eco1``), that of speed grade 900
(``make signoff-g900``), that of the spare-cell base (``make
signoff-spare``), that of change 2 (``make signoff-eco2``), those of the
grade's spare-cell base and change 2 (``make signoff-g900-spare``, ``make
signoff-g900-eco2``) and those of change 3 on both grades (``make
signoff-eco3``, ``make signoff-g900-eco3``), each whatever the others give,
and fails if any fails.

The grade's targets are listed below. ``g900-TARGET`` makes any target of
the table above for the grade, in the grade's own build folder and flow
variant and with its constraints, flow settings and sign-off configuration
(for example ``make g900-place``, ``make g900-gds`` or ``make g900-views``).
Their state is kept in the README and the run records.

==============================  ================================================
Target                          Result
==============================  ================================================
``make g900-source``            the grade's copy of the sources in
                                ``build/g900/src``: the patches of engineering
                                change 1, then those of ``g900/patches``, and a
                                ``design.json`` at 1.111 ns
``make g900-start``             release 1.2's final DEF, copied as the start
                                from which the grade takes its outline and
                                macro places
``make g900-TARGET``            ``TARGET`` of the release for the grade
``make signoff-g900``           the grade's layout, the whole sign-off run of
                                ``vpu_g900``, the own checks, the netlist
                                simulations and the views, then the four-state
                                reset check on its RTL and its equivalence
                                proof
``make equivalence-g900``       the grade's final netlist against the grade's
                                RTL, with ``scan_en`` held low and the scan
                                outputs left out
``make check-function-g900``    lock, design, testbench, coverage and mutant
                                checks of ``vpu_g900`` on the grade's copy, in
                                CI
==============================  ================================================

The targets of release 1.4 are listed below.

==============================  ================================================
Target                          Result
==============================  ================================================
``make spare-gds``              spare clusters on release 1.2's routed layout,
                                the tie nets routed with every release net
                                held, and the flow's finish
``make signoff-spare``          the whole sign-off run of ``vpu_spare``, the
                                own checks with the spare check, the netlist
                                simulations and the equivalence proof against
                                release 1.2's RTL
``make eco2-source``            the change-2 copy of the sources in
                                ``build/eco2/src``
``make eco2-gds``               change 2 on the spare-cell layout: the plan,
                                the edits, the held route and the finish
``make signoff-eco2``           the whole sign-off run of ``vpu_eco2``, the own
                                checks, the four-state reset check on its RTL
                                and netlist, the scan shift, the equivalence
                                proof and release 1.4's views
``make check-function-eco2``    lock, design, testbench, coverage and mutant
                                checks of ``vpu_eco2`` on the change-2 copy,
                                in CI
==============================  ================================================

The targets of release 1.6 are listed below. With the prefix ``g900-`` each
runs for the grade, from release 1.5's layout.

==============================  ================================================
Target                          Result
==============================  ================================================
``make eco3-source``            the change-3 copy of the sources in
                                ``build/eco3/src``
``make eco3-gds``               change 3 on release 1.4's routed layout: the
                                compares and kills, placement, repair, the
                                routes and the finish
``make signoff-eco3``           the whole sign-off run of ``vpu_eco3``, the own
                                checks, the four-state reset check on its RTL
                                and netlist, the scan shift, the equivalence
                                proof and the views
``make signoff-g900-eco3``      the same for ``vpu_g900_eco3``
``make check-function-eco3``    lock, design, testbench, coverage and mutant
                                checks of ``vpu_eco3`` on the change-3 copy,
                                in CI
==============================  ================================================

``make risk-figures`` needs ``RISK_RUN`` set to the run's number, and reads
the final DEF, ``build/flow/timing/final.spef``, the sign-off record and power
table of ``make signoff`` and the global route's congestion report. Each can
be pointed elsewhere (``RISK_DEF``, ``RISK_SPEF``, ``RISK_RECORD``,
``RISK_POWER``, ``RISK_CONGESTION``). It writes ``build/risk/figures.txt``
and fails where an input cannot be read.

13 Release 1.2
==============

Release 1.2 adds two event counters to the AXI4-Lite register map as an
engineering change on the routed layout of release 1.1. Pins, outline,
placement of every release cell, clock tree, grid and budgets are those of
release 1.1. The two registers are listed below, and the VPU interface
specification, sections 7.2, 10 and 12, gives their rules.

=======  ===========  ==========  =====  =====================================
Address  Name         Access      Reset  Event (at most 3 a cycle)
=======  ===========  ==========  =====  =====================================
0x2C     VALIDATIONS  RW counter  0      a writeback that matched a valid
                                         queue entry and was compared
0x30     UNMATCHED    RW counter  0      a writeback whose ROB index matched
                                         no valid entry
=======  ===========  ==========  =====  =====================================

Release 1.1 answers a read of 0x2C or 0x30 with RDATA 0 and SLVERR and a
write there with SLVERR, so software can tell the releases apart by that
response. Every writeback captured outside reset counts in exactly one of
the two. The loss of validations after squashes can be read from UNMATCHED
only after the table walk, over an interval in which BANK_CONFLICTS and
QUEUE_FULL do not rise.

The views of each release come from its own layout, as listed below. Both
are built and checked by ``make signoff``.

===========  =======================================  ========================
Release      Layout                                   Views and their checks
===========  =======================================  ========================
1.1          ``build/flow/results/asap7/vpu/base``    ``make views`` into
                                                      ``build/views``
1.2          ``build/flow/results/asap7/vpu/eco1``,   ``make views`` with
             the release-1.1 layout changed by the    ``VIEWS_RESULTS`` and
             ECO stage                                ``VIEWS_DIR`` of the
                                                      change, into
                                                      ``build/views_eco1``
===========  =======================================  ========================

The views of release 1.2 passed all five view checks in run 17, the
Liberty check at every corner on all 2,041 port arcs.

14 Release 1.3
==============

Release 1.3 is speed grade 900, the block for cores that run at 900 MHz in
the same slow corner (SS, 0.63 V, 100 C). It is the function of release 1.2,
register map included, laid out again for a ``core_clk`` period of
1.111 ns, so software cannot tell it from release 1.2. Its die, core, ports,
pins, pin order and macro places are those of release 1.2, taken from that
release's final layout, so it drops into the same place on the die. Its
cells, clock tree and routing are its own. The chip times it with the
grade's budgets (section 4) and its own views (section 10), and its supply
is fed at the M7 strap ends on the north and south edges, whose places its
abstract gives.

The grade has its own sign-off configuration, ``vpu_g900``, with the limits
of the specification at 1.111 ns. Sign-off holds its ports, pins, pin order
and outline to release 1.2's final layout, and the floorplan check holds
each macro to release 1.2's name, place and orientation. Its derivation and
the order in which timing is closed are given in the VPU architecture plan,
section 16.

Releases 1.1 and 1.2 are built unchanged by the same ``make``. The grade
reads its own constraints in ``g900/constraints`` and its own flow settings,
and is built in ``build/g900``, so neither release's layout or views change.
Its layout and views are listed below beside theirs.

===========  ===========================================  ======================
Release      Layout                                       Views
===========  ===========================================  ======================
1.1          ``build/flow/results/asap7/vpu/base``        ``make views`` into
                                                          ``build/views``
1.2          ``build/flow/results/asap7/vpu/eco1``        ``make views`` of the
                                                          change, into
                                                          ``build/views_eco1``
1.3          ``build/g900/flow/results/asap7/vpu/g900``   ``make g900-views``
                                                          into
                                                          ``build/views_g900``
===========  ===========================================  ======================

The measured results of the grade are kept in the README and the run
records, from run 21 on.

15 Release 1.4
==============

15.1 Content
------------

Release 1.4 is release 1.2 with spare cells and one change made in metal on
them, the THRESH reset of 0x00000404 (VPU interface specification, section
10.1). Every other register, rule, latency, port budget and view format is
that of release 1.2, and so are the die, core, ports, pins, pin order, macro
places, placement of every release-1.2 cell, clock tree and power grid. The
chip times release 1.4 with release 1.2's budgets (section 4) and its own
views.

It is built in two steps, each a configuration of its own. ``vpu_spare`` is
release 1.2's routed layout with 57 clusters of spare cells, a base that is
not shipped. ``vpu_eco2`` is engineering change 2 made on that base in M2 to
M4 and V1 to V3, and is the layout that goes on the die. The VPU
architecture plan, sections 17 and 18, derives both.

15.2 Spare map
--------------

Each cluster holds two INVx2, one BUFx4, two NAND2x1, two NOR2x1, one
AND2x2, one OR2x2, one AOI22x1, one OAI22x1, one XOR2x2 and one TIELOx1, all
of the LVT flavour. The cells are named ``spare_<cluster>_<kind>`` (kinds
``inv_0``, ``inv_1``, ``buf``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
``nor2_1``, ``and2``, ``or2``, ``aoi22``, ``oai22``, ``xor2`` and ``tie``),
every input of a spare is on the tie net ``spare_<cluster>_low`` and every
output is open. Every standard cell lies within 14.4 um of a spare of each
type (run 24). The clusters' centres are listed below, as the spare stage
wrote them in run 24. A cluster's cells stand within about 2 um of its
centre, and the final DEF gives each cell's place.

=======  ========  ========  =======  =======  ========  ========  =======  =======  ========  ========  =======
Cluster  x (um)    y (um)    Region   Cluster  x (um)    y (um)    Region   Cluster  x (um)    y (um)    Region
=======  ========  ========  =======  =======  ========  ========  =======  =======  ========  ========  =======
0        13.8      12.4      south    19       165.8     32.9      south    38       65.5      90.7      gap
1        32.8      12.4      south    20       184.8     32.9      south    39       94.4      72.7      gap
2        51.8      12.4      south    21       203.8     32.9      south    40       94.4      90.7      gap
3        70.8      12.4      south    22       13.8      53.5      south    41       123.2     72.7      gap
4        89.8      12.4      south    23       32.8      53.5      south    42       123.2     90.7      gap
5        108.8     12.4      south    24       51.8      53.5      south    43       152.1     72.7      gap
6        127.8     12.4      south    25       70.8      53.5      south    44       152.1     90.7      gap
7        146.8     12.4      south    26       89.8      53.5      south    45       181.1     72.7      gap
8        165.8     12.4      south    27       108.8     53.5      south    46       181.1     90.7      gap
9        184.8     12.4      south    28       127.8     53.5      south    47       204.5     72.7      channel
10       203.8     12.4      south    29       146.8     53.5      south    48       204.5     90.7      channel
11       13.8      32.9      south    30       165.8     53.5      south    49       17.4      103.1     band
12       32.8      32.9      south    31       184.8     53.5      south    50       43.5      103.1     band
13       51.8      32.9      south    32       203.8     53.5      south    51       69.6      103.1     band
14       70.8      32.9      south    33       13.3      72.7      channel  52       95.7      103.1     band
15       89.8      32.9      south    34       13.3      90.7      channel  53       121.9     103.1     band
16       108.8     32.9      south    35       36.6      72.7      gap      54       148.0     103.1     band
17       127.8     32.9      south    36       36.6      90.7      gap      55       174.1     103.1     band
18       146.8     32.9      south    37       65.5      72.7      gap      56       200.2     103.1     band
=======  ========  ========  =======  =======  ========  ========  =======  =======  ========  ========  =======

15.3 A change in metal
----------------------

A change that needs no new register is made on the routed spare-cell
database as follows.

1. The RTL, model and testbench changes are a patch series in a folder of
   its own under ``eco/``, applied after the earlier changes' patches to a
   copy of the sources, which is synthesized by the project's script.
2. The ECO script compares that synthesis with the layout's netlist,
   register by register, finds the registers whose next state changed, and
   writes each correction with the nearest free spares and the nets that it
   touches (``flow/eco2_plan.py``).
3. The connections are changed on the database (``flow/eco2_edit.tcl``),
   and the script fails if a cell was added, removed, moved or resized.
4. The touched nets are routed on M2 to M4 with every other net held as
   special wiring, and spliced into the layout (``flow/held_route.tcl``,
   ``flow/splice_nets.py``).
5. The flow's finish extracts, times and streams the layout, and the
   change's sign-off configuration holds M1, every layer from V4 up and
   every base layer to the base.

A change that needs a new register, or a connection that M2 to M4 cannot
make, needs base masks or more masks, and the plan names them with the
reason.

15.4 Masks
----------

Change 2 alters the masks of M2, M3, M4, V1, V2 and V3. Every base layer,
M1, and every layer from V4 to M7 are those of ``vpu_spare``, which sign-off
holds in ``vpu_eco2``'s frozen table (base layers, and layers M1 and V4 to
M7). The spare stage itself altered the base layers and M1 (the new cells)
and M2 to M4 and V1 to V3 (the tie nets) of release 1.2.

15.5 Views
----------

Release 1.4's views are built from the ``vpu_eco2`` layout. Views of
``vpu_spare`` are not built, since they would describe a THRESH reset of
0x00000303 that no release-1.4 part has. The views of every release are
listed below.

===========  ===========================================  ======================
Release      Layout                                       Views
===========  ===========================================  ======================
1.1          ``build/flow/results/asap7/vpu/base``        ``make views`` into
                                                          ``build/views``
1.2          ``build/flow/results/asap7/vpu/eco1``        ``make views`` of the
                                                          change, into
                                                          ``build/views_eco1``
1.3          ``build/g900/flow/results/asap7/vpu/g900``   ``make g900-views``
                                                          into
                                                          ``build/views_g900``
1.4          ``build/flow/results/asap7/vpu/eco2``        ``make views`` of the
                                                          change, into
                                                          ``build/views_eco2``
===========  ===========================================  ======================

16 Release 1.5
==============

16.1 Content
------------

Release 1.5 is speed grade 900 (release 1.3) with spare cells and change 2
made in metal on them, the THRESH reset of 0x00000404 (VPU interface
specification, section 10.1). Every other register, rule, latency, port
budget and view format is that of release 1.3, and so are the die, core,
ports, pins, pin order, macro places, placement of every release-1.3 cell,
clock tree and power grid. The chip times release 1.5 with the grade's
budgets (section 14) and its own views. Both grades of a part built from
releases 1.4 and 1.5 reset THRESH to 0x00000404.

It is built in two steps, as release 1.4 was. ``vpu_g900_spare`` is
release 1.3's routed layout with the 57 clusters of section 15.2, a base
that is not shipped. ``vpu_g900_eco2`` is change 2 made on that base in M2
to M4 and V1 to V3, and is the grade's layout that goes on the die. The
VPU architecture plan, section 19, derives both.

16.2 Spare map of the grade
---------------------------

The grade's spare stage wrote the same 57 cluster centres as release 1.4's
(section 15.2, whose table holds for the grade unchanged), with the same
13 cells a cluster and the same names, tie nets and open outputs (run 27).
The cells' sites follow the grade's placement: each spare's origin lies
within 1.8 um of its cluster's centre, and the final DEF gives each place.
Every standard cell of the grade lies within 14.55 um of a spare of each
type (run 27).

Change 2 used eight spares of five clusters, listed below with their
origins (run 28). Their inputs left the tie nets, and every other spare
input stays tied.

==================  ===================  ==============================================
Spare               Origin (um)          Use
==================  ===================  ==============================================
``spare_2_buf``     (51.624, 11.340)     buffers ``net5029`` (inverted reset)
``spare_22_buf``    (14.094, 53.190)     buffers ``net8548`` (reset)
``spare_1_and2``    (32.508, 11.340)     ``context_threshold_q[0]``
``spare_13_and2``   (51.354, 31.860)     ``context_threshold_q[1]``
``spare_1_or2``     (32.346, 13.230)     ``context_threshold_q[2]``
``spare_3_and2``    (71.280, 11.610)     ``stride_threshold_q[0]``
``spare_2_and2``    (52.002, 13.230)     ``stride_threshold_q[1]``
``spare_2_or2``     (51.300, 11.340)     ``stride_threshold_q[2]``
==================  ===================  ==============================================

After change 2 the grade has one AND2 fewer in clusters 1, 2, 3 and 13, one
OR2 fewer in clusters 1 and 2 and one BUFx4 fewer in clusters 2 and 22. The
spare check prints each type's reach over the free spares: 35.5 um for
AND2, 29.9 um for OR2 and 21.8 um for BUFx4 in the south-west, and 14.5 um
or less for every other type (run 28). A later change there may build an
AND2 or OR2 from a NAND2 or NOR2 and an inverter.

16.3 Masks and views
--------------------

Change 2 on the grade alters the masks of M2, M3, M4, V1, V2 and V3 against
``vpu_g900_spare``. Every base layer, M1 and every layer from V4 to M7 are
the spare base's, which the mask check reads from the merged GDS and
sign-off's frozen table holds apart from the change's own nets. The
layout, views and part of each release are listed below; the 800 MHz views
stay release 1.4's.

=======  =========  ==================================================  ===========================
Release  Grade      Layout                                              Views
=======  =========  ==================================================  ===========================
1.1      800 MHz    ``build/flow/results/asap7/vpu/base``               ``build/views``
1.2      800 MHz    ``build/flow/results/asap7/vpu/eco1``               ``build/views_eco1``
1.3      900 MHz    ``build/g900/flow/results/asap7/vpu/g900``          ``build/views_g900``
1.4      800 MHz    ``build/flow/results/asap7/vpu/eco2``               ``build/views_eco2``
1.5      900 MHz    ``build/g900/flow/results/asap7/vpu/eco2``          ``build/views_g900_eco2``
=======  =========  ==================================================  ===========================

A part of releases 1.4 and 1.5 takes release 1.4's views for its 800 MHz
grade and release 1.5's for its 900 MHz grade; release 1.6's are listed in
section 17.2. ``make signoff`` builds every listed set of views and checks
each against its layout's sign-off run.

17 Release 1.6
==============

17.1 Content
------------

Release 1.6 is engineering change 3 made on both shipped layouts: release
1.4's for the 800 MHz grade (``vpu_eco3``) and release 1.5's for speed
grade 900 (``vpu_g900_eco3``). A retirement now kills the lookups in flight
that it passes, as a squash does (VPU interface specification, section 6).
In releases 1.1 to 1.5 such a lookup kept a queue entry after its
instruction retired, and when its ROB index was given to a new lookup the
two entries merged, so a wrong early write could count as a hit or a right
one raise a false flush. Every register, other rule, latency, port budget
and view format is that of releases 1.4 and 1.5, THRESH included.

The change narrows one duty of the core. A retirement passes only lookups
accepted five or more edges before its capture edge and, in release 1.6,
those accepted one or two edges before it, which it kills (section 6 of
these notes). A core that keeps this duty with releases 1.1 to 1.5 never
sees the fault.

17.2 Masks, spares and views
----------------------------

The change adds combinational cells beside the lookup front end and buffers
from the validation unit to them, so it alters the base layers and every
metal and via layer up to M7 against releases 1.4 and 1.5, and needs a new
set of masks for each grade. Every cell of releases 1.4 and 1.5 keeps its
place, the clock tree is unchanged, and no register is added, so the scan
chains are those of section 7. The 57 spare clusters stay, with the spares
that change 2 used; the spare maps of sections 15.2 and 16.2 hold. The
layouts and views of every release are listed below.

=======  =========  ==================================================  ===========================
Release  Grade      Layout                                              Views
=======  =========  ==================================================  ===========================
1.1      800 MHz    ``build/flow/results/asap7/vpu/base``               ``build/views``
1.2      800 MHz    ``build/flow/results/asap7/vpu/eco1``               ``build/views_eco1``
1.3      900 MHz    ``build/g900/flow/results/asap7/vpu/g900``          ``build/views_g900``
1.4      800 MHz    ``build/flow/results/asap7/vpu/eco2``               ``build/views_eco2``
1.5      900 MHz    ``build/g900/flow/results/asap7/vpu/eco2``          ``build/views_g900_eco2``
1.6      800 MHz    ``build/flow/results/asap7/vpu/eco3``               ``build/views_eco3``
1.6      900 MHz    ``build/g900/flow/results/asap7/vpu/eco3``          ``build/views_g900_eco3``
=======  =========  ==================================================  ===========================

A part of release 1.6 takes ``build/views_eco3`` for its 800 MHz grade and
``build/views_g900_eco3`` for its 900 MHz grade. ``make signoff`` builds
every listed set of views and checks each against its layout's sign-off
run.

18 Status
=========

Release 1.6 is commit 2e3917c. Its two layouts, change 3 on releases 1.4
and 1.5, ended SIGNOFF PASS with every own check and every views check
passing, in the working build (runs 30 and 31) and from clean checkouts of
that commit (run 32), and their views are those of section 17.2. Every
earlier configuration passed again in run 32, ``vpu_eco2`` in a second
clean checkout after its first run was killed for memory.

Release 1.5 is commit 87d823b. Its ``make signoff`` from a clean checkout
(run 29) rebuilt releases 1.1 to 1.4 byte for byte, built the grade's
spare-cell base and change 2 on it, and ended SIGNOFF PASS for all seven
sign-off configurations, with every own check and every views check
passing, and the release runs of the two new configurations passed.
Release 1.5's views are those of ``vpu_g900_eco2`` (section 16.3) for the
900 MHz grade, and release 1.4's for the 800 MHz grade.

Release 1.4 is commit 08b74e2. Its ``make signoff`` from a clean checkout
(run 26) rebuilt releases 1.1, 1.2 and 1.3 byte for byte, built the
spare-cell base and change 2 on it, and ended SIGNOFF PASS for all five
sign-off configurations, with every own check and every views check
passing, and the release runs of the two new configurations passed.
Release 1.4's views are those of
``vpu_eco2`` (section 15.5).

Release 1.3 is commit 29412cb. Its ``make signoff`` from a clean checkout
(run 23) rebuilt releases 1.1 and 1.2 byte for byte, built speed grade 900
and ended SIGNOFF PASS for all three sign-off configurations, with every
own check and every views check passing on the three layouts, and the
release runs passed. The grade meets setup and hold in both modes at every
corner at 1.111 ns, and its drop passes on both rails.

Release 1.2 is commit 323f2ea. Its ``make signoff`` from a clean checkout
(run 18) rebuilt release 1.1, applied the change and ended SIGNOFF PASS for
both sign-off configurations, with every own check and every views check
passing on both layouts. Setup and hold are met in both modes at every
corner on the changed layout, and the drop passes on both rails. Release
1.1 (commit 305c37d, run 15) is still built and signed off by the same
make. Sign-off's feed points are the ends of the M7 straps on the north and
south edges, which is where the chip's grid must meet the block.
