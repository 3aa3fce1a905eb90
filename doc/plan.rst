.. ============================================================================
.. plan.rst
.. Architecture, floorplan and clocking plan of the VPU block
.. ============================================================================

#####################
VPU architecture plan
#####################

1 Design
========

The VPU block is the value-prediction and validation unit of one server core.
It predicts the results of up to four renamed instructions per cycle, writes
the confident predictions early into the register file, and checks up to
three writeback values per cycle against the predictions that were sent. A
wrong prediction raises a flush request, and every validated instruction
trains the tables. One instance sits in each core, 64 on the die.

The block is built on the cost-reduced seven-layer ASAP7 stack (M1 to M7) at
800 MHz in the slow corner (SS, 0.63 V, 100 C). It holds about 50,000 placed
cells and 12 register-file macros of 128 words of 64 bits. The block is one
level, ``vpu``, laid out flat. A hardened partition would add boundary
budgets and a second share of the IR budget without saving layout time, so
the whole static IR budget of 3% per rail belongs to this level and there is
no flat-timing step between levels.

What is seen at the ports and registers, cycle by cycle, is specified in the
VPU interface specification. The items DR-1 to DR-29 cited here are those of
the VPU design review. A speed grade of the block at 900 MHz, with the same
function and outline, is described in section 16.

2 Units
=======

The sizes below are estimates and are checked at the first synthesis
(section 6). The top module ``vpu`` holds the units below, one module per
file.

================  ========================  ==============================  ======
Unit              Module and instance       Contents                        Cells
================  ========================  ==============================  ======
Lookup front end  ``vpu_lookup``            lookup registers, lane to bank  2,000
                  ``u_lookup``              steering, conflict resolution,
                                            tag hashes
Bank slice (4)    ``vpu_bank``              three macro wrappers, stride    4,000
                  ``gen_bank[b].u_bank``    add, tag compares, provider
                                            select, early-write registers
Prediction queue  ``vpu_queue``             ``QUEUE_DEPTH`` entries in      22,000
                  ``u_queue``               flops, four write and three
                                            read ports, allocation, frees
Validation        ``vpu_validate``          writeback and squash            3,000
                  ``u_validate``            registers, compare, oldest
                                            mismatch, flush registers
Training          ``vpu_train``             three update lanes, bank write  9,000
                  ``u_train``               buffers, table walk
Control           ``vpu_csr`` ``u_csr``     AXI4-Lite slave, registers and  4,000
                                            counters
Clock and reset   ``vpu_clock_reset``       reset synchronizer, clock       small
                  ``u_clock_reset``         divider, ``axi_phase``
================  ========================  ==============================  ======

The queue figure is the first estimate of the specification. The queue entry
has since grown to 216 bits to hold both candidates, and section 6.1 derives
the depth that keeps the total near 50,000 cells.

The kit cells and macros are reached only through three wrappers.
``vpu_sram_128x64`` holds one ``fakeregfile_128x64`` macro with one read
port, one write port and a bit write mask. ``vpu_clock_gate`` holds one
integrated clock gate with a test enable, and ``vpu_sync`` is a two-flop
synchronizer. Each bank slice has three macro wrappers (``u_sram_last``,
``u_sram_context``, ``u_sram_meta``) and two clock gates (``u_read_gate``,
``u_write_gate``).

3 Tables and word layouts
=========================

Each of the four banks holds 128 rows, so each prediction component has 512
entries. Bank ``b`` serves the instructions with PC[3:2] equal to ``b``, and
the row is PC[10:4]. The three macros of a bank are read at one row in the
same cycle, and each is written through its own write port, so training never
contends with lookups. The words of the three macros are listed below.

==================  ==========================================================
Macro               Word (64 bits)
==================  ==========================================================
Stride last value   last value of the instruction
Context value       value of the context component
Metadata            stride (32), PC tag (13), stride confidence (3), context
                    tag (13), context confidence (3)
==================  ==========================================================

The bit layout of the metadata word is given in the VPU interface
specification, section 4. The stride fields and the context fields are
written under mask, so the two components are trained separately.

The macros sample their read address on the rising edge and return data
218 ps later in the typical-only timing view. Timing applies a 10% derate to
them, and every figure that rests on this view is an estimate.

Both candidates are kept in a queue entry, so that each component can be
trained against its own prediction (DR-1). A queue entry holds the fields
below, most significant first.

====================  =====  =================================================
Field                 Bits   Use
====================  =====  =================================================
valid                 1      entry in use
rob                   9      ROB index, searched by the writeback ports
sent                  1      the prediction went out on the early-write port
provider              2      none 0, stride 1, context 2
stride_hit            1      stride tag matched at lookup
context_hit           1      context tag matched at lookup
stride_candidate      64     last value plus stride
context_candidate     64     context value
stride                32     stride read at lookup
bank                  2      bank of the lookup
row                   7      row of the lookup
stride_confidence     3      as read at lookup
context_confidence    3      as read at lookup
pc_tag                13     PC tag of the lookup
context_tag           13     context tag of the lookup
Total                 216
====================  =====  =================================================

A training update carries the row, the writeback value, the metadata word and
the write enables of the three macros (about 140 bits), and waits in the
write buffer of its bank.

4 Pipelines
===========

Cycle numbers count rising edges of ``core_clk`` from the edge that accepts a
lookup or captures a writeback. The two paths are summarized below, and the
VPU interface specification, sections 5 to 8, gives them cycle by cycle.

=====  ======================================  ===============================
Edge   Lookup path                             Validation path
=====  ======================================  ===============================
0      lookup registers at the west edge       writeback, squash and retire
                                               registers at the east edge
1      steering and hashes done, macros        queue search and compare done,
       sample the row                          entries freed
2      stride add and tag compares             oldest mismatch selected,
       registered in the bank slice            ``fl_*`` and updates registered
3      provider selected, queue entry          updates enter the bank write
       written, ``ew_*`` registered            buffers
4                                              first macro write of an update
=====  ======================================  ===============================

The latencies and their bounds are derived as follows.

============================  ======  =====  ================================
Latency                       Plan    Bound  Note
============================  ======  =====  ================================
Lookup to early write         3       5      ``ew_*`` registered at edge 3
Writeback to flush            2       4      ``fl_*`` registered at edge 2
Queue read and compare        1       1      cycle from edge 0 to edge 1
Lookup to earliest writeback  5       duty   early-write latency plus 2
============================  ======  =====  ================================

The queue entry is written at edge 3 whatever the early-write latency, and
the earliest writeback that the core may present is tied to the early-write
latency (DR-6). Each cycle added to the early write for wire therefore also
adds one cycle to that distance in the interface specification, so the two
spare cycles on the lookup path are not free. The corner clock cannot be
helped by pipelining for the same reason.

The specified throughput is the block's capacity. Four lookups are accepted
and three writebacks are each compared against their queue entries in the
cycle after capture, in every cycle, with no stall and no compare lost to a
port, bank or queue conflict. A writeback whose lookup got no entry (bank
conflict or full queue) or lost it (squash or retirement) has nothing to
compare, and the interface specification gives that drop as the outcome, so
it is not lost throughput. The workload's validation figure is therefore
counted over the edges at which the core offers three writebacks that hold
live entries, chosen from the stimulus and the reference alone. The
window-wide rate falls after each squash while the queue refills, and is
reported beside it. With 24 entries an isolated squash costs at least three
validations, and 27 entries would carry one (VPU testbench and its runs,
section 4.1). That is a property of the depth that the size estimate sets.

5 Function
==========

The function rules are stated once, in the VPU interface specification. They
are lane steering and bank conflicts (section 5.2), candidates and the
provider (section 5.3), allocation without stalling rename (section 5.4),
freeing by validation, squash and retirement (section 6), validation and the
flush select (section 7), training and the write buffers (section 8), and the
duties of the core (section 13). The reference model follows the same
sections.

6 Derived sizes
===============

6.1 Queue
---------

The queue entry is 216 bits (section 3). Each entry bit costs one flop, a
four-way write select, and its share of three one-hot AND-OR read trees, so
about 4.6 cells per bit. The queue cost per entry is estimated below.

=============================  ====================  =======================
Part                           Cells per entry bit   Cells per entry
=============================  ====================  =======================
Flop                           1.0                   216
Write select of four banks     1.0                   216
Three read ports, AND-OR       2.25                  486
Search, free and allocation                          about 80
Total                          about 4.6             about 1,000
=============================  ====================  =======================

With about 1,000 cells per entry, the planned 32 entries cost about 32,000
cells and 24 entries about 24,000. The other units add up to about 22,000
cells, the hold-delay cells on the macro inputs (144 per macro) to about
1,700, and the clock tree and repair buffers to about 2,000. Depth 24
therefore lands nearest the planned 50,000 cells, at the low end of the
accepted range of 24 to 40. ``QUEUE_DEPTH`` is set after the first
synthesis to bring the placed design nearest 50,000 cells. The planned total
is corrected only if the design is still far off with the parameter at either
end of the range.

A depth of D entries holds D / 4 cycles of lookups at the full rate of four a
cycle. A freed entry is taken only from the next cycle (VPU interface
specification, section 5.4), so 24 entries cover 5 cycles from the write to
the free, and 32 cover 7. At that rate and with 24 entries, a lookup
keeps its entry from the write at edge 3 to a free at edge 8, by a writeback
captured 7 edges after the lookup. Later writebacks leave the queue full, and
the lookups that find it full are dropped and counted. Rename is never
stalled.

6.2 Write buffers
-----------------

Three trainings a cycle spread over four banks give each bank 0.75 updates a
cycle against one write a cycle. The fraction of updates dropped at a full
buffer was computed from the occupancy of one buffer as a Markov chain, with
the three updates of a cycle falling on each bank with probability 1/4. The
results are listed below.

=============  ===========================
Buffer depth   Updates dropped
=============  ===========================
1              22.9%
2              7.7%
3              3.1%
4              1.3%
5              0.6%
=============  ===========================

The depth is 4 per bank (DR-4). An even spread is the favourable case, and
the drops of a real workload are read from TRAIN_DROPS. The four buffers hold
16 updates of about 140 bits, about 2,200 flops.

6.3 Cell and flop counts
------------------------

The flop count sets the scan overhead and the chain count. The planned counts
are listed below.

=========================  ==================  ==================
Item                       Depth 24            Depth 32
=========================  ==================  ==================
Queue flops                5,184               6,912
Write buffer flops         2,200               2,200
Pipeline and other flops   3,600               3,600
Total flops                about 11,000        about 12,700
Total cells                about 50,000        about 58,000
=========================  ==================  ==================

6.4 Measured at the first synthesis
-----------------------------------

The first synthesis of the whole RTL at the planned depth of 32 gave the
figures of the first column below, and its placement gave 60,692 cells,
about 10,700 above the planned 50,000. At about 1,060 cells for each queue
entry, ``QUEUE_DEPTH`` was set to 24, the lower end of the accepted range,
and ``SCAN_CHAINS`` to 28, which puts about 383 flops in each chain. The
record is run 01 of the run table.

=====================================  ===============  ===============
Figure                                 Depth 32         Depth 24
=====================================  ===============  ===============
Cells after synthesis                  51,257           42,579
Flops after synthesis                  12,440           10,712
Placed cells, taps apart               60,692           50,123
Chosen ``QUEUE_DEPTH``                                  24
Chosen ``SCAN_CHAINS``                                  28
=====================================  ===============  ===============

The depth-24 placement count comes from the scratch run that chose the
depth, and the depth-24 cell count from the whole sign-off run of run 02.
The outline from the depth-24 netlist is a core of 211.68 x 105.84 um in a
die of 220.32 x 110.16 um, both 2:1.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 2:1 rectangle with its long side east-west. It is sized so
that the standard-cell area after scan replacement plus the macro area is 52%
of the core. A scan flop adds 0.073 um\ :sup:`2` over a plain flop (1.35 by
0.27 um against 1.08 by 0.27 um), so the outline is computed from the
netlist as it enters placement, with the scan flops counted (DR-12). The first
estimate is derived below.

====================================  ==================  ====================
Item                                  Count               Area (um\ :sup:`2`)
====================================  ==================  ====================
Scan flops, 0.365 um\ :sup:`2` each   11,000              4,015
Other cells, about 0.08 um\ :sup:`2`  39,000              3,120
Macros, 8.36 by 33.6 um               12                  3,371
Total                                                     10,506
Core at 52%                                               20,204
====================================  ==================  ====================

A 2:1 core of 20,204 um\ :sup:`2` measures 201 by 100.5 um, so the first
estimate is a core of about 200 by 100 um, at the queue depth of 24 that
section 6.1 expects. The first synthesis replaces it.

The outline of the frozen netlist is derived below by the floorplan script.
The core height lies on the 0.27 um row grid, and the width is twice the
height, so it lies on the 0.054 um site grid too. Of the two heights on the
grid next to the exact one, the one whose utilization lies nearer 52% is
taken. The die adds the pin margins of 4.32 um on the east and west sides and
2.16 um on the north and south sides, so it stays 2:1. Tap cells are added by
the floorplan itself and are not counted.

==========================================  ==========================
Item                                        Value
==========================================  ==========================
Cells of the synthesized netlist            7,178.3 um\ :sup:`2`
Scan swap, 10,712 flops at 0.073            782.0 um\ :sup:`2`
Macros                                      3,370.8 um\ :sup:`2`
Total                                       11,331.1 um\ :sup:`2`
Exact core at 52%, 2:1                      208.76 x 104.38 um
Core of 386 rows                            208.44 x 104.22 um, 52.16%
Core of 387 rows (taken)                    208.98 x 104.49 um, 51.89%
Die                                         217.62 x 108.81 um
Die area                                    23,679 um\ :sup:`2`
==========================================  ==========================

The floorplan check holds the starting utilization to 52% within 0.5
points, and the specification's goal holds the die to at most 23,850
um\ :sup:`2`.

7.2 Macros
----------

The 12 macros form one row of six mirrored pairs along the north side, with
their top edges about 8 um below the core's north edge. The pins of the
macro all lie on one side edge on M4, so in each pair the two macros face a
common pin channel of about 10 um. A pair is 2 x 8.36 + 10 = 26.7 um wide, and
the six pairs take 160 um of the 200 um width, which leaves about 40 um for
the gaps between pairs and at the ends. The row is 33.6 um tall and spans
from about y = 58 um to y = 92 um. The macros leave M5 to M7 free, so
signals cross them on those layers.

Banks 0 to 3 run west to east, so early-write port ``b`` leaves the north
edge directly above bank ``b``. Each bank has three macros, so two banks share
three pairs, in the order below.

======  ==============================  ======================================
Pair    West macro                      East macro
======  ==============================  ======================================
0       bank 0 last value               bank 0 context value
1       bank 0 metadata                 bank 1 metadata
2       bank 1 last value               bank 1 context value
3       bank 2 last value               bank 2 context value
4       bank 2 metadata                 bank 3 metadata
5       bank 3 last value               bank 3 context value
======  ==============================  ======================================

The 8 um band above the row holds the early-write registers and the north pin
escape. A macro check in the flow holds every macro to its row, orientation
and keep-out.

7.3 Units
---------

The units are placed by the data flow. Each bank's stride add, tag compares
and provider select sit in its pin channels and just south of its macros.
The channels also hold the hold-delay cells on the macro inputs. This keeps
the 768 bits of read data of each cycle inside their banks, and only
4 x 64 predicted values and the queue write data leave the row. The lookup
front end lies at the west edge below the row. The queue fills the middle of
the south half, under the banks that write it and next to the validation
unit that reads it. Validation and the flush registers lie at the east edge.
Training lies between the queue and the eastern banks, and its write buffers
sit in the pin channels. The AXI slave and the control registers lie in the
south centre, and the clock divider and the reset synchronizer at the
southwest corner beside the clock pin.

7.4 Pins
--------

Each interface sits on one edge. The pin counts and edges are listed below.

=========  ==================================================  =====
Edge       Ports                                               Pins
=========  ==================================================  =====
West       ``lk_*``                                            321
North      ``ew_*``, port ``b`` above bank ``b``               292
East       ``vl_*`` and ``fl_*``                               252
South      ``s_axi_*``                                         98
South      ``scan_en``, ``test_mode``, ``scan_in``,            58
           ``scan_out`` (28 chains)
Southwest  ``core_clk``, ``rst_n``, ``axi_phase``              3
Total                                                          1,024
=========  ==================================================  =====

The west edge has about 58 um below the macro row, so the 321 lookup pins sit
at about 0.18 um, or four M4 tracks, apart. Pins on the west and east edges
are drawn on M4, and pins on the north and south edges on M5 (run 10).

7.5 Timing budgets
------------------

The port budgets leave the block the time listed below, after the 38 ps
setup uncertainty of a 1.25 ns or 2.5 ns period.

=====================  ==================  ==================================
Interface              External delay      Inside the block
=====================  ==================  ==================================
``lk_*`` in            560 ps              652 ps to the lookup registers
``lk_ready`` out       690 ps              522 ps from its register
``ew_*`` out           625 ps              587 ps from the early-write
                                           registers
``axi_phase`` out      625 ps              587 ps from its register
``vl_*`` in            680 ps              532 ps to the writeback registers
``fl_*`` out           500 ps              712 ps from the flush registers
``s_axi_*``            1.0 ns each way     1,462 ps against ``axi_clk``
``scan_*`` in func     625 ps each way     587 ps to and from the scan
                                           ports' registers
=====================  ==================  ==================================

The specification also gives the scan ports a budget of 625 ps each way in
the functional mode. ``scan_out`` is driven by the last flop of its chain,
which is a functional register, so it switches in the functional mode and
would load the core's test logic with a late edge without such a budget.
In the shift mode every port has 2.5 ns each way against ``scan_clk``.

Every port meets a register placed at its own edge, so these budgets cover
little more than the wire to the pin. Inside, the cycle from edge 1 to edge 2
of the lookup path starts with the macro access of about 240 ps (218 ps plus
the 10% derate), which leaves about 950 ps for the 64-bit stride add and the
tag compares.

8 Clocking
==========

8.1 Clocks
----------

The block has one clock input. Its clocks are listed below.

==========  ============  ========  ===========================================
Mode        Clock         Period    Source
==========  ============  ========  ===========================================
``func``    ``core_clk``  1.25 ns   port ``core_clk`` at the southwest corner
``func``    ``axi_clk``   2.5 ns    divide by two, through a clock gate
                                    enabled every other cycle
``shift``   ``scan_clk``  10 ns     port ``core_clk`` with ``scan_en`` and
                                    ``test_mode`` at 1
==========  ============  ========  ===========================================

``axi_clk`` and ``core_clk`` are synchronous, so transfers between them are
timed paths with no synchronizer. The block drives ``axi_phase`` because the
phase of ``axi_clk`` after reset is not fixed (DR-3). Registers and counters
live on ``core_clk`` so that no event is lost (DR-8), and the AXI slave reaches
them over timed paths. Uncertainty is 38 ps for setup and 10 ps for hold in
every mode, with 5% derate on cells and nets and 10% on the macros.

8.2 Clock tree
--------------

The tree starts at the southwest corner and must reach the northeast macros,
about 300 um away along the axes. A buffered trunk with a non-default rule on
M6 and M7 runs from the clock pin to the centre of the core, and a balanced
tree on M5 and M6 fans out from there. Clock buffers and clock gates are LVT
or SLVT and large. The macro clock pins hang on the register tree and are
balanced with the registers, with no planned offset, because an offset would
spend the skew budget and shrink at FF while the macros' 50 ps hold does not
(DR-9). Hold into the macros is met with delay cells on their inputs. Each
bank's ``rclk`` and ``wclk`` are gated by its read and write enables. The
divider gate sits at the southwest corner, and the ``axi_clk`` tree is
balanced with the ``core_clk`` tree so that paths between the two see the
same skew.

The figures below are planned, not measured. The planned insertion delay at
SS is divided as listed below.

===========================================  ===============  ===============
Segment                                      Planned (ps)     Limit (ps)
===========================================  ===============  ===============
Trunk from the pin to the centre, 150 um     130
Balanced tree from the centre to a region    110
Clock gate                                   50
Leaf buffers and wire                        30
Insertion to registers and macros            320              350
Divider gate, added for ``axi_clk``          70
Insertion through the divider                390              420
Skew within each clock                       50               80
===========================================  ===============  ===============

The project's own script measures the insertion at every sink, macro clock
pins included, and the skew within the sinks of ``core_clk`` and within those
of ``axi_clk``, each against 80 ps, on the final layout.

8.3 Reset
---------

``rst_n`` passes a two-flop synchronizer on ``core_clk``, and every other
register takes the synchronized reset synchronously. Both clock domains reset
together, and ``axi_clk`` keeps running through reset so that the AXI
registers take their reset (DR-7). The minimum reset length is 8 ``core_clk``
cycles, and its derivation and the reset sequence are given in the VPU
interface specification, section 3.2. After every reset the training unit
writes zeros to all 128 rows of all 12 macros (128 cycles), because the
macros have no reset.

9 Power grid
============

9.1 Structure
-------------

M1 and M2 carry the follow-pin rails. M5 vertical straps join the macro grid
at the macros' M4 pins, with at least three VDD and VSS pairs over each macro
and multi-cut vias from V4 to V6 (DR-11). M6 horizontal straps tie the columns
together, and M7 vertical straps run the full height of the core. The supply
is fed only at the M7 strap ends on the north and south edges, and the
sign-off configuration names those ends as sources. M6 and M7 straps take at
most 20% of their layer's tracks each, counted by a project script, and the
plan uses close to that on both. M5 has no cap and is widened as the drop
requires.

The grid as built has these straps. M5 straps of 0.408 um at a 2.16 um pitch
run over the core and over the macros, tied to the M2 rails by vias of three
cuts. M6 pairs of 0.544 um, 0.096 um apart, stand from just inside the south
edge of the core to just inside its north edge, with one pair inside the top
of the macro row and one more just above it. The grid script finds the top
of the macro row and the core's edges in the database. The pairs are spread
evenly, about 7.4 um apart (7.256 um on the present outline), from the one
inside the south edge to the one inside the top of the row, and the last two
pairs stand just above the row and just inside the north edge. M7 pairs of 0.544 um run every 7.04 um over the full height.
On the layout of run 06, M6 takes 19.9% and M7 19.4% of their tracks.

9.2 Macro power
---------------

The macros' power is taken as sign-off measures it, from their Liberty
clock-pin energy at the workload's activity. That is about 2.15 mW for each
clock pin that runs every cycle, so a macro read and written every cycle
counts about 4.3 mW, above the specification's estimate of 2 mW. A project
script confirms from the power report that each macro counts at 2 mW or more.
The extra macro power setting of sign-off is not used, because sign-off adds
it to the Liberty figure (DR-10).

9.3 IR drop estimate
--------------------

The static drop is estimated with a one-dimensional model of the vertical
straps, which carry the current from the north and south feeds to the
cells. The figures are estimates, to be replaced by the analysis of the first
placed grid. The model and its result are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Supply                             0.7 V, limit 3% or 21 mV per rail
Macro power                        about 50 mW (12 macros, 24 clock pins at
                                   2.15 mW), in the row from y = 58 to 92 um
Logic power                        about 25 mW, spread over the core
Current per rail                   75 mW / 0.7 V = 107 mA
M7 straps                          10% of tracks per rail, 0.40 ohm/sq
M5 straps                          15% of tracks per rail, 0.46 ohm/sq
Strap resistance, both layers      0.0087 ohm per um of height
Largest strap drop                 13 mV (1.9%) at y = 64 um
Vias, rails and macro grid         about 4 mV (0.6%)
Total                              about 17 mV (2.5%) against 21 mV
=================================  ==========================================

The drop is largest just inside the south edge of the macro row, where the
macro current has travelled farthest from the north feed and the logic
current from the south feed. It is therefore judged at the macro pins as well
as at the middle row. Without the M5 straps the strap drop would be 30 mV,
so the M5 straps over and between the macros carry the margin.

9.4 IR drop as measured
-----------------------

The estimate proved low. On the first routed grid (thin M5, M6 pairs spread
over the core, M7 every 7.68 um) sign-off read 3.79% on VDD and 4.56% on VSS
(run 03). The macro current left the row through M7 alone above the last M6
strap below the macros' M5 ends, and most of the drop built up on the M7
straps between the macro row and the north edge. Making one layer at a time
near ideal in sign-off's own solver showed that M7 and M5 carry the drop and
the vias hardly matter. The grid of section 9.1 therefore puts M6 pairs just
inside and above the top of the macro row, so that M5 shares the path to the
edge, and widens M5. The whole sign-off run on that grid (run 04) read 2.54%
on VDD and 2.49% on VSS. The M6 pairs at the macro row are placed by offset from the row's
position and must move with it.

10 Metal stack
==============

The cost-down stack drops M8 and M9. A script (``flow/derive_platform.py``)
derives the seven-layer platform from the installed kit at build time. It removes M8, M9, V7 and V8
and every via that names them. It also removes V9 and the bump layer, which
only M9 reached, because the router refuses a cut layer without a via. No
other rule changes, so the kit's design rule deck still applies. The derived platform lives in the build folder and is never
committed. The use of the remaining layers is listed below.

=====  ==========  ======  ===================================================
Layer  Direction   Pitch   Use
=====  ==========  ======  ===================================================
M1     vertical    36 nm   cell pins, follow-pin rails
M2     horizontal  36 nm   signals, follow-pin rails
M3     vertical    36 nm   signals
M4     horizontal  48 nm   signals, macro pins and macro grid
M5     vertical    48 nm   signals, clock tree, power straps over the macros
M6     horizontal  64 nm   signals, clock trunk and tree, power straps (20%)
M7     vertical    64 nm   signals, clock trunk, power straps (20%), feeds
=====  ==========  ======  ===================================================

Signals route on M2 to M7. A check on the final GDS confirms that no shape
lies on M8, M9, V7 or V8.

11 Test
=======

The block has full scan. Every flop is replaced with a scan flop right after
the floorplan is made, and the outline already counts the scan flops' area.
The chains are stitched by location after the first global placement, and
each chain is ordered again once the clock tree is built, so that
neighbours share a clock leaf net wherever the chain's flops allow (8,312
of 10,684 links in run 10). A link between two flops on one leaf sees almost
no skew and needs no hold buffer. No chain holds more than 450 flops, against the limit of 500, so that a chain
can grow in repair without a new stitch. The chain count was set from the
first synthesis (section 6.4): the 10,712 flops at a queue depth of 24 take
28 chains of 382 or 383 flops.

Every clock gate takes ``scan_en`` as its test enable, and the divider gate
takes ``test_mode``, so every register shifts on ``scan_clk``. The reset
synchronizer is bypassed in ``test_mode`` so that the tester controls the
reset. ``scan_en`` gets its own buffer tree. Shift runs at 100 MHz, and every
port has 2.5 ns budgets each way against ``scan_clk``. A project script
simulates a shift through every chain of the final netlist.

12 Flow and sign-off
====================

12.1 Flow
---------

The flow is OpenROAD-flow-scripts on the derived seven-layer platform, with
the team's floorplan, power-grid, clock-tree and repair scripts as hooks in
Tcl and Python. The scripts find objects by query. The stages are listed
below.

================  ============================================================
Stage             Work
================  ============================================================
Synthesis         RTL to a netlist on the SS libraries, with the macros as
                  black boxes with timing, registers kept, clock gates kept
Floorplan         outline from the netlist (section 7.1), macro row, pins,
                  scan flop replacement
Power grid        rails, M5, M6 and M7 straps, macro grid, feeds
Placement         global placement, scan stitching by location, detailed
                  placement, repair
Clock tree        trunk and balanced tree, chain order by clock leaf,
                  setup and hold repair with a 10 ps hold margin
Routing           global routing with hold repair in both modes, detailed
                  routing on M2 to M7, fill cells
ECO               delay cells on the hold endpoints under 2 ps, timed in
                  each mode at FF, TT and SS, and incremental routing
Finish            GDS merge, extraction, final timing
Views             LEF, Liberty per corner, netlist, SPEF per corner, SDC per
                  mode
================  ============================================================

Timing is judged at SS with extracted parasitics, OCV and uncertainty for
setup and hold in both modes, and at FF for hold. The ECO and the final
timing read parasitics that OpenRCX extracts with the platform's cut
resistances, the same file that sign-off extracts. The hold margin of the
repairs, 10 ps, is the largest fall of hold slack seen from the global-route
estimate to sign-off (run record 05). SLVT is limited to 25% of
the cells, and LVT is the main flavour.

12.2 Sign-off
-------------

The limits of the specification stand in the sign-off configuration of the
block. Every landing runs the checks of the design and the testbench, the
flow through global placement, equivalence of the last netlist to the RTL,
the early sign-off run on the placed design, and a check of the placed design
against the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains, routing layers). ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs the full sign-off, together with
the project's own checks below.

===================================  =========================================
Own check                            Target
===================================  =========================================
Track share of the straps            at most 20% of M6 and of M7
Layers in the GDS                    no shape on M8, M9, V7 or V8
Insertion delay and skew             350 ps, 420 ps through the divider,
                                     80 ps
Macro power                          each macro counts at 2 mW or more
Scan shift simulation                every chain shifts a pattern through
Four-state simulation                no control output unknown after reset
Floorplan and scan                   utilization within 0.5 points of 52%,
                                     keep-outs, pin sides, macros, chains
Hand-off views                       abstract, SDC, timing and Liberty
                                     against the routed block
===================================  =========================================

The block is one level, so no flat timing across levels is run. The design
is signed off when one such run passes at this level and the project's own
checks pass.

13 Known risks, as measured
===========================

The specification names three known risks. Each is answered below from the
routed layout of run 10 (commit 4ff21b7), with the figures that
``make risk-figures`` writes from its final DEF, the parasitics that
sign-off extracts, the global route's congestion report and the sign-off run
of the same layout.

13.1 Read data and the north edge
---------------------------------

The read data of the 12 macros leaves each macro on 64 ``rdata_out`` pins.
The routed signal wire of run 10 is listed below by layer, for the 768 nets
from those pins to their first cells, for the 292 nets of the ``ew_*`` ports
and for the whole block.

========================  =======  =======  =======  =======  =======  =======  =======
Nets (um, share)          M2       M3       M4       M5       M6       M7       Total
========================  =======  =======  =======  =======  =======  =======  =======
``rdata_out``, 768        3,552    2,817    5,984    3,957    8,942    1,023    26,276
                          13.5%    10.7%    22.8%    15.1%    34.0%    3.9%
``ew_*`` ports, 292       1,488    568      1,040    195      675      216      4,181
                          35.6%    13.6%    24.9%    4.7%     16.1%    5.2%
Every signal net          100,035  150,216  155,626  82,873   130,216  64,114   683,079
                          14.6%    22.0%    22.8%    12.1%    19.1%    9.4%
========================  =======  =======  =======  =======  =======  =======  =======

A read data net is 34 um long on average, well within the width of a bank.
A third of the read data wire runs on M6, the horizontal layer over the
macros, and M7 carries only 4%. Each bank's metadata macro shares a pair
with another bank's (section 7.2), so its read data crosses a macro to reach
the adder and compares of its own bank. An early-write net is 14 um long on
average, from its port buffer at the north edge to its pin. The power grid
takes the track shares below, counted as the track check counts M6 and M7
and applied to M5 as well (run 10).

=====  ===========================  =========================
Layer  Tracks with a strap near     Track length taken
=====  ===========================  =========================
M5     64.4% of 4,534               45.6%
M6     19.9% of 1,700               19.0%
M7     19.4% of 3,400               19.4%
=====  ===========================  =========================

M5 carries the straps over the macros and the core, which the drop needs
(section 9.4), and leaves about half of its track length. M6 is the one
layer where the read data crowds. Of the 155 tracks of overflow of run 10's
global route, 69 are on M6, and the 55 on edges with 7 tracks or fewer lie
over the macros, where M6 is the only horizontal layer left. Run 10's
congestion report equals run 08's, which the record of run 08 maps in its
section 4. Detailed routing of run 10 ended with no violation, and the
early-write ports meet their budget with 261.6 ps of setup slack at SS
(integration notes, section 4).

13.2 The queue's mux array
--------------------------

The queue's cells were found from its registers, which keep the names
``u_queue.*``. Its write side is the logic in the fan-in cone of their data
pins, and its read side the logic in the fan-out cone of their outputs, each
up to the next register, macro or port. The read side therefore also holds
the compare logic ahead of the validation registers, and the write side the
banks' provider select, which feeds the entries without a register between.
The cells of run 10 are listed below.

==============================  =======  ==============
Group                           Cells    Area (um2)
==============================  =======  ==============
Registers                       5,187    1,890.7
Write side                      16,315   1,879.1
Read side                       21,786   2,781.1
In both cones                   13,236   1,607.0
Queue, all                      30,052   4,944.0
==============================  =======  ==============

The cones overlap, because the allocation logic both reads the valid bits
and drives the write selects. The queue holds 55% of the block's 54,245
cells. The core was cut into 10 um bins, and a bin counts as the queue's
where its cells take at least half of the cell area placed in it. Those
bins hold 91.3% of the queue's cell area. They cover the south half of the
core and run up both sides of the macro row, so the array is spread over
more than half of the free core rather than packed in its middle. Their
density and routing against the rest of the core are listed below (run 10).

==================================  ===========  ===========  ===========
Figure                              Queue bins   Other bins   Whole core
==================================  ===========  ===========  ===========
Bins                                106          125          231
Free area (um2)                     10,070       8,395        18,466
Cells per um2                       3.09         2.75         2.94
Cell area                           52.7%        46.3%        49.8%
Routed wire against tracks, M2      21.8%        19.4%        20.7%
Routed wire against tracks, M3      32.8%        24.8%        29.2%
Routed wire against tracks, M4      43.2%        36.3%        40.0%
Routed wire against tracks, M5      20.7%        15.9%        18.1%
Routed wire against tracks, M6      38.3%        38.0%        38.1%
Routed wire against tracks, M7      24.2%        14.0%        18.8%
Overflowing gcells                  31           119          150
Overflow per 1000 um2 of bins       3.0          10.3         6.9
==================================  ===========  ===========  ===========

The queue's bins are 5% denser in cells than the core as a whole, and their
densest bin is 67.0% filled. They use M3, M4 and M7 more than the rest, but
only 31 of the 150 overflowing gcells lie in them. The overflow sits mostly
over bank 2's macros and in the logic just south of them (map of the same
congestion report in the record of run 08, section 4), so the mux array is
not where the routing is short.

13.3 The corner clock
---------------------

The clock insertion at each macro clock pin at SS, with sign-off's
extraction, lies between 259.5 ps (bank 0) and 273.2 ps (``wclk`` of bank
2's metadata macro), against the limit of 350 ps (run 10). The northeast
macro, bank 3's context value at x = 186 um, reads 270.9 ps at ``rclk``.
Its clock path from the southwest pin is listed below.

==================================  ========================  ============  ======  =======
Driver                              Cell                      At (um)       Net     Arrival
                                                                            (um)    (ps)
==================================  ========================  ============  ======  =======
``core_clk`` port                                             4.8, 0.2      2.8     10.3
``clkbuf_0_core_clk``               ``BUFx24_ASAP7_75t_SL``   5.4, 2.3      40.3    39.4
``clkbuf_1_0_0_core_clk``           ``BUFx12f_ASAP7_75t_SL``  33.8, 15.3    48.8    61.7
``clkbuf_2_0_0_core_clk``           ``BUFx12f_ASAP7_75t_SL``  54.4, 44.4    52.3    86.9
``clkbuf_3_1_0_core_clk``           ``BUFx12f_ASAP7_75t_SL``  95.0, 53.3    55.4    115.7
``clkbuf_4_4__f_core_clk``          ``BUFx12f_ASAP7_75t_SL``  148.2, 53.3   84.0    146.2
``clkbuf_leaf_5_core_clk``          ``BUFx16f_ASAP7_75t_SL``  149.0, 89.2   155.9   186.7
``gen_bank[3].u_bank.u_read_gate``  ``ICGx2_ASAP7_75t_L``     173.4, 100.0  0.6     214.6
``clkbuf_0__011482_``               ``BUFx24_ASAP7_75t_SL``   174.1, 100.6  26.3    242.3
``clkbuf_leaf_2__011482_``          ``BUFx12f_ASAP7_75t_SL``  181.3, 95.7   5.4     270.9
==================================  ========================  ============  ======  =======

The arrival is at the load of each driver, and the net length is the whole
net's, its branches to other loads included. The path has 9 cells, 6 buffers
from the pin to the bank's read gate and 2 behind it, and its drivers are
282.7 um apart when summed, against 277.8 um from the pin to ``rclk`` along
the axes. The wire to the far corner therefore costs no detour, and the
macros' insertion leaves 77 ps of the 350 ps limit, so the latency bounds
need no pipelining for it. The project's clock check reads 291.4 ps over
every sink of run 10, so the registers, not the macros, set the insertion.

14 Engineering change 1
=======================

14.1 Change
-----------

Release 1.2 adds the VALIDATIONS (0x2C) and UNMATCHED (0x30) counters of the
interface specification, section 10, as an engineering change on the routed
and filled layout of release 1.1. The frozen RTL, model, testbench,
constraints and scripts stay as they are, so ``make`` still rebuilds the
release-1.1 layout byte for byte. The change is a numbered series of patches
in ``eco/``, which ``make eco1-source`` applies to a copy of the sources in
the build folder. The series is listed below.

=====================================  ======================================
Patch                                  Change
=====================================  ======================================
``0001-rtl-counters.patch``            validation unit registers each
                                       port's writeback valid at edge 1, and
                                       the control unit counts both events
                                       at edge 2 as counters 7 and 8
``0002-model-counters.patch``          reference model and its tests
``0003-tb-counters.patch``             testbench: directed tests and the
                                       workload's counter checks
=====================================  ======================================

The validation unit already registers the match of each port at edge 1
(``stage1_valid``), so the only new state there is ``stage1_writeback``, 3
flops. Both event counts are formed from these registers, and every input of
the new logic is a register or an input port of the release. The ECO can
therefore copy the new registers' logic cones from the synthesis of the
patched RTL without reaching into the queue's search logic.

14.2 Size derived from the patch
--------------------------------

The synthesis of the patched sources holds 241 cells more than that of
release 1.1 (42,820 against 42,579). The change as laid out is derived from
it as listed below.

==================================  ======  ===================================
Part                                Cells   Source
==================================  ======  ===================================
New registers                       67      64 counter bits, 3 writeback valids
Their logic cones                   403     copied from the patched synthesis
                                            up to release registers and ports
Read-data and response overlay      116     written in the ECO script
Repair of the new paths             about   sizing and buffers, both modes
                                    150
==================================  ======  ===================================

Synthesis infers no clock gate for the new counters, because they load a
new value in every cycle, as the seven counters of release 1.1 do (DR-22).
The read-data register has no spare input for two more words, so the new
counters are ORed into the inputs of ``rdata_q`` where the read address is
0x2C or 0x30 and the register loads, and the error bit of each response is
cleared there. Release 1.1 reads 0 with SLVERR at those addresses, so the
overlay changes nothing else.

14.3 Cells and nets touched
---------------------------

The new cells read 56 nets of the release: the write data, strobe and
address registers, the handshake and phase registers, the reset register,
the match and writeback valids of the validation unit, and the ``rst_n`` and
``test_mode`` inputs. The overlay also reads the read and write address
registers, and moves the data pins of 34 registers (``rdata_q``, and bit 1
of ``rresp_q`` and ``bresp_q``) to new nets. Each new flop splits one scan
link and joins one clock leaf and one ``scan_en`` net. About 800 nets carry a
pin of a new cell and are routed again.

14.4 Placement
--------------

Each new cell starts at the mean place of the placed cells that share its
nets, so the counters land beside the AXI registers on the south edge and
the writeback valids beside the validation unit on the east edge. The
legalizer then moves only the new cells into free sites, with every other
cell locked. The release holds no spare cells, so the change is made on all
layers, base layers included, and the new cells take sites of filler cells.
Fill is taken out only where a new cell lands (DR-21). The other filler
cells are put back under their own names and places, and the gaps beside
the new cells are filled again after routing.

The new flops join the nearest scan chain (each chain keeps at most 500
flops; the longest holds 401) and the clock leaf of the nearest register on
an ungated ``core_clk`` leaf. Repair sizes and buffers only the change's own
cells and the nets that they read, with every release cell held, first on
placement estimates and again on the global routes. The change is judged at
global route before the router finishes the touched nets.

14.5 Frozen items and goals
---------------------------

The sign-off configuration of the change starts from a copy of the release's
final layout and keeps its ports, pins, pin order, outline, placement and
clock tree. The new registers are new sinks of the clock tree and are listed
as exceptions. The change's own goals were set from the sizes above before
the layout run, as listed below.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    2,200   586 cells of logic and overlay, 25% more for
                           repair, and up to two filler cells for each new
                           cell where gaps are filled again
``cells_removed``  1,500   up to two filler cells under each new cell
``cells_moved``    0       every release cell is locked
``nets_rerouted``  2,000   about 800 touched nets, room for the router's
                           neighbours
=================  ======  ===================================================

Sign-off's frozen check and its figures leave filler cells out, so the
first two bounds hold the fillers' share unused. The ECO script counts the
fillers that it takes out and that the gaps take again (run record 17).

15 Status
=========

Release 1.6 is commit 2e3917c. Change 3 of section 20 was made on the
routed layouts of releases 1.4 and 1.5, and both ended SIGNOFF PASS with
every own check, the four-state reset checks, the scan shift, the
equivalence proof against change 3's RTL and every views check passing,
in the working build (runs 30 and 31) and again from clean checkouts (run
32). In run 32 ``make signoff`` passed six of the seven earlier
configurations. Its run of ``vpu_eco2`` was killed for memory and passed
in a second clean checkout, and the change-3 configurations were judged in
clean checkouts with copies of the release build folder, since the make
would have reached them after the session.

Release 1.5 is commit 87d823b (run 29). ``make signoff`` from a clean
checkout of that commit rebuilt releases 1.1 to 1.4 byte for byte (88
outputs compared, section 19.6), added the spare cells of section 19.3 to
release 1.3's layout, made change 2 of section 19.4 on it in M2 to M4 and
V1 to V3, and ended SIGNOFF PASS for all seven configurations, with every
own check, equivalence proof and views check passing. The release runs of
``vpu_g900_spare`` and ``vpu_g900_eco2`` passed as well. The grade keeps
release 1.3's timing (setup +43.7 ps at SS, hold +7.2 ps at FF) and drops
2.85% on the worst rail.

Release 1.4 is commit 08b74e2 (run 26). ``make signoff`` from a clean
checkout of that commit rebuilt releases 1.1, 1.2 and 1.3 byte for byte,
added the spare cells of section 17 to release 1.2's layout, made
engineering change 2 of section 18 on it in M2 to M4 and V1 to V3, and
ended SIGNOFF PASS for ``vpu``, ``vpu_eco1``, ``vpu_g900``, ``vpu_spare``
and ``vpu_eco2``, with every own check, equivalence proof and views check
passing. The release runs of ``vpu_spare`` and ``vpu_eco2`` passed as
well. Change 2's layout keeps release 1.2's timing (setup +105.9 ps at SS,
hold +6.6 ps at FF) and drops 2.53% on the worst rail.

Release 1.3 is commit 29412cb (run 23). ``make signoff`` from a clean
checkout of that commit rebuilt releases 1.1 and 1.2 byte for byte, built
speed grade 900 (section 16) and ended SIGNOFF PASS for ``vpu``,
``vpu_eco1`` and ``vpu_g900``, with every own check, both equivalence
proofs and every views check passing, and the release runs of the three
configurations passed as well. The grade meets 1.111 ns with 43.7 ps of
setup slack at SS and 7.2 ps of hold slack at FF, and its static drop is
2.84% on the worst rail.

Release 1.2 is commit 323f2ea (run 18 of the run table). ``make signoff``
from a clean checkout of that commit rebuilt release 1.1 byte for byte,
applied engineering change 1 (section 14) to its routed layout and ended
SIGNOFF PASS for both ``vpu`` and ``vpu_eco1``, with every own check, the
equivalence proof of the changed layout against the patched RTL and every
check of both layouts' hand-off views passing. The release runs of both
configurations are given in run record 18. On the changed layout setup is
met by 105.9 ps at SS, hold by 6.6 ps at FF, and the static drop is 2.52% on
the worst rail, as on release 1.1. The change added 678 cells, removed and
moved none, and rerouted 1,054 nets.

Release 1.1 is commit 305c37d (run 15). Its workload counts the goal of
three validations a cycle as the block's capacity (section 4) and reads
3.000, with the window-wide 2.951 beside it, and its Liberty views are moved
by the adder arcs that the router's model writer drops.

The RTL is frozen from commit 0d8b895, its last change, with 100% of lines
and 100% of branches covered and every drawn mutant caught. A later change
of the RTL needs a reason from a report, a review or a failing test, named
in its commit message, and is made as an engineering change in ``eco/``.

16 Speed grade 900
==================

16.1 Grade
----------

The faster grade of the server part runs its cores at 900 MHz in the same
slow corner (SS, 0.63 V, 100 C). Its VPU is the function of release 1.2
laid out again for a core clock of 1.111 ns. It keeps the outline, ports,
pins, pin order and macro places of release 1.2, so it drops into the same
place on the die as the 800 MHz block. The grade is a configuration of the
same level, ``vpu_g900``, with locked limits of its own, and is handed off
as release 1.3. Releases 1.1 and 1.2 are still built unchanged by the same
``make`` and keep their sign-off.

The function is that of release 1.2, cycle for cycle at every port. The
grade's testbench is the locked testbench with the patches of engineering
change 1, run at the grade's period, so no change may move a port's cycle.
The lookup and validation latencies stay at 3 and 2 cycles, and the queue
read and compare for one writeback stays within one cycle. Every other
target of the specification holds as written, the die limit of
23,850 um\ :sup:`2` included.

16.2 Clocks and budgets
-----------------------

The logic outside the block moves with the core's clock, so every port
budget keeps the share of the period that it has at 800 MHz. Uncertainty
(38 ps setup, 10 ps hold), the derates (5%, and 10% on the macros) and the
100 MHz scan shift clock are unchanged. The clocks and budgets of both are
listed below. The time inside the block is that left after the external
delay and the setup uncertainty.

========================  ========  ===============  =========  ==========
Item                      800 MHz   Share            Grade 900  Inside the
                                                                block
========================  ========  ===============  =========  ==========
``core_clk`` period       1.25 ns                    1.111 ns
``axi_clk`` period        2.5 ns                     2.222 ns
``scan_clk`` period       10 ns                      10 ns
``lk_*`` in               560 ps    44.8%            497.7 ps   575.3 ps
``lk_ready`` out          690 ps    55.2%            613.3 ps   459.7 ps
``ew_*`` out              625 ps    50%              555.5 ps   517.5 ps
``axi_phase`` out         625 ps    50%              555.5 ps   517.5 ps
``vl_*`` in               680 ps    54.4%            604.4 ps   468.6 ps
``fl_*`` out              500 ps    40%              444.4 ps   628.6 ps
``s_axi_*`` each way      1.0 ns    40% of           888.8 ps   1,295.2 ps
                                    ``axi_clk``
``scan_*`` in ``func``    625 ps    50%              555.5 ps   517.5 ps
Every port in ``shift``   2.5 ns                     2.5 ns
``rst_n`` bound           1,250 ps  one period       1,111 ps
========================  ========  ===============  =========  ==========

The grade's constraints hold the shares and compute each budget from the
period.

16.3 Outline and macros
-----------------------

The release's floorplan script sizes the core from the netlist on the
0.27 um row grid. Release 1.2's function alone brings a new synthesis near
11,390 um\ :sup:`2`, which would take 388 rows in place of 387 and move every
pin (DR-25). The grade therefore takes its outline from release 1.2's final
DEF without sizing. The die is its DIEAREA and the core the extent of its
rows, as listed below.

=====================  ===========================  ======================
Item                   Corners (um)                 Size
=====================  ===========================  ======================
Die                    (0, 0) to (217.62, 108.81)   23,679 um\ :sup:`2`
Core, 387 rows         (4.32, 2.16) to              208.98 x 104.49 um,
                       (213.30, 106.65)             21,836.3 um\ :sup:`2`
=====================  ===========================  ======================

Sign-off's frozen table keeps the ports, pins, pin order and outline of
that DEF. Its placement item would compare every standard cell, which a new
layout renames and moves, so it is not used. The floorplan check proves
instead that each of the 12 macros has release 1.2's name, place and
orientation in that DEF (DR-27).

16.4 Utilization ceiling
------------------------

The specification's starting utilization of 52% holds for the grade. The
floorplan check keeps it within 0.5 points, which covers the rounding of
the core height to a row, so the grade's netlist after the scan swap, with
the macros, may take at most 52.5% of the fixed core (DR-26). The room
that this leaves is derived below.

============================================  ==========================
Item                                          Area (um\ :sup:`2`)
============================================  ==========================
Fixed core                                    21,836.3
Ceiling at 52.5%                              11,464.1
Release 1.1's netlist with scan flops and     11,331.1 (51.89%)
macros (section 7.1)
Room above release 1.1                        about 130
Release 1.2's counters, of that room          about 60
============================================  ==========================

A netlist of the grade above 52.5% stays open in ``signoff/pending`` with
its figure, and the requirement is not widened.

The grade's synthesis at 1.111 ns and its first floorplan (run 21) are
compared below with release 1.2's synthesis at 1.25 ns. The synthesis counts
the 12 macros among its cells, so its count of release 1.2's netlist lies 12
above that of section 14.2.

==========================================  ============  ============
Figure                                      Release 1.2,  Grade 900,
                                            1.25 ns       1.111 ns
==========================================  ============  ============
Cells after synthesis                       42,832        42,822
Area after synthesis (um\ :sup:`2`)         10,515.4      10,528.6
Used area, floorplan hook (um\ :sup:`2`)                  11,383.9
Share of the fixed core, floorplan hook                   52.13%
Used area, floorplan check (um\ :sup:`2`)                 11,410.5
Share of the fixed core, floorplan check                  52.25%
==========================================  ============  ============

The floorplan hook counts each scan flop by the release's estimate of
0.073 um\ :sup:`2` over its plain flop, and the floorplan check reads the
floorplan after the scan swap with the scan flops' own areas. The check's
figure is the one held to the ceiling, and leaves about 54 um\ :sup:`2`
below it. The grade's netlist holds 10,779 registers.

16.5 Closing timing
-------------------

Speed is bought in the order below, each step only where the one before
cannot close the path.

#. Threshold voltage. An SLVT cell has the footprint of its LVT twin, so a
   swap costs no area, and SLVT stands at 4.7% of the cells of release 1.2
   against the limit of 25%.
#. Sizing, in the repair steps after the floorplan check, where it does not
   count against the starting utilization.
#. Layout: placement, and useful skew within the skew limit of 80 ps.
#. RTL, only where a timing report of the grade shows a path that layout
   cannot close. The change is a numbered patch series in ``g900/patches``,
   which ``make g900-source`` applies after the series of ``eco/`` to a copy
   of the sources. The frozen RTL and the patches of engineering change 1
   stay as they are.

An RTL change keeps register names and next-state functions where it can,
such as a faster adder structure or a duplicated register, and is proved by
the equivalence checker against release 1.2's patched RTL. A change that
moves a register across logic, such as a compare moved ahead of the
register that then holds its result, is a retiming (DR-28). It is listed
under ``[[retimed]]`` in the grade's sign-off configuration with its reason,
and is covered by the testbench. A grade that misses 1.111 ns after three
different, well-founded attempts at each cause stays open in
``signoff/pending`` with its best period and what limits it.

16.6 Expected short paths
-------------------------

Run 15's paths at SS show where the grade will be short. Internal paths lose
139 ps of the period, and port paths lose about 62 ps of their time inside
the block. The classes are listed below with their slack at 800 MHz and an
estimate at 1.111 ns.

=========================================  ==============  ================
Path class at 800 MHz                      Slack, 1.25 ns  Estimate,
                                                           1.111 ns
=========================================  ==============  ================
Metadata macro read, stride add            +105.9 ps       about -33 ps
Validation compare to training update      +124.2 ps       about -15 ps
Queue valid bits to entry payload          +130.9 ps       about -8 ps
Queue read to the validation hit count     +137.8 ps       about -1 ps
Validation flush select, clock-gate        +147 to         +8 to +36 ps
enables                                    +175 ps
Port paths (``vl_*`` in, ``lk_ready``      about +180 ps   about +115 ps
out)
=========================================  ==============  ================

The stride add is a ripple of about 20 full adders behind the macro access
of about 240 ps, and the grade takes 139 ps from the 950 ps or so that
section 7.5 leaves for the add and the compares. An adder structure chosen
for the grade's period is therefore the first RTL change to try, should
threshold voltage and sizing fall short. The other classes are one or two gates and wire short, which
placement, sizing and useful skew can recover. The first placement of the
grade read +37.0 ps of setup slack with ideal clocks at SS in ``func``
(run 21).

16.7 Power and IR drop
----------------------

Power rises with the clock, from about 69 mW to about 78 mW on the
workload, and the static drop from 2.52% to about 2.84% of the 3% limit.
The M6 and M7 straps already stand at their 20% caps, so only M5 could
widen. The drop is judged on the grade's first grid, before any change is
made for it. Sign-off's drop analysis needs routed nets and does not run on
a placed design, and no step after the floorplan changes the grid, so the
first figure is that of the first routed layout on the grid as placed:
77.4 mW and 2.84% of the worst rail (run 22). Both figures rest on the
macros' typical-only view and are estimates.

16.8 Constraints and build
--------------------------

The grade is built by the release's own scripts in a build folder and flow
variant of its own (``build/g900``, variant ``g900``). The frozen
constraints create ``core_clk`` at 1.25 ns and hold the budgets and the
``rst_n`` bound in picoseconds, and synthesis, layout, the timing reports
and the views each read them by name. Every constraint file that any of
them reads therefore has a grade version in ``g900/constraints``
(``func.sdc``, ``flow.sdc``, ``shift.sdc`` and ``common.tcl``), with the reset
bound at one grade period (DR-29). The shift mode is unchanged, so the
grade's ``shift.sdc`` reads the release's. The flow reads
``g900/flow/config.mk``, which takes the release's settings and sets the
grade's netlist, constraints, outline and folder. The Makefile passes the
grade's constraints folder to the timing reports, the ECO's hold timing,
the views and the clock tree check. Without it placement, the clock tree
and repair would run at 1.25 ns, and paths that synthesis left short would
stay short at sign-off.

The grade's copy of the sources (``make g900-source``) takes the patches of
engineering change 1 and then those of the grade, and its ``design.json``
gives the testbench and sign-off the period and target of 1.111 ns. The
sign-off configuration ``vpu_g900`` includes the grade's locked limits,
reads that ``design.json``, compares the layout with the grade's RTL and
holds the frozen table of section 16.3. The grade's hand-off views carry
its own SDC and Liberty.

16.9 Results
------------

The first layout of the grade met 1.111 ns with the release's settings and
no RTL patch (run 22): synthesis at the grade's period chose faster
structures for the short classes of section 16.6 within the area ceiling,
and threshold voltage, sizing and useful skew were not needed beyond what
the release flow's repair does (SLVT 6.2% of the cells). The measured
figures of the grade are kept in the targets table of the README (section
1, Targets and results) and in the records of the grade's runs, from run 21
onward.

17 Spare cells
==============

17.1 Purpose
------------

Release 1.2 holds no spare cells, so each later change to it needs new base
masks, as engineering change 1 did. The spare-cell stage adds clusters of
spare gates to release 1.2's routed and filled layout, so that a small
change can be made in metal alone (section 18). The result is a new base,
``vpu_spare``. It keeps release 1.2's placement, clock tree and closure as
signed off, and it is not shipped as it is.

17.2 Mix
--------

A cluster holds gates of the LVT flavour, which most of the block uses. The
mix builds any two-input function from at most two of its cells and a 2:1
select from three (an inverter, an AOI22 and a second inverter). It is
listed below.

=========================  ===========  =========  ========
Cell                       Master       Cluster    Block
=========================  ===========  =========  ========
Inverter, drive 2          INVx2        2          114
Buffer, drive 4            BUFx4        1          57
NAND2                      NAND2x1      2          114
NOR2                       NOR2x1       2          114
AND2                       AND2x2       1          57
OR2                        OR2x2        1          57
AOI22                      AOI22x1      1          57
OAI22                      OAI22x1      1          57
XOR2                       XOR2x2       1          57
Tie-low cell               TIELOx1      1          57
Total                                   13         741
=========================  ===========  =========  ========

The 741 cells are 1.35% of the block's cells. The mix holds no flop. A spare
flop would have its clock tied, so the clock-tree, scan-flop and scan-shift
checks would each need an exception for it, and a flop clocked later by a
metal change would sit outside every scan chain (DR-31). A change that needs
a new register therefore needs base masks, as change 1 did.

Every spare input is tied low by its own cluster's tie cell, so the spares
draw no switching power, and every spare output is left open. Spares, tie
cells and tie nets carry the prefix ``spare_`` (cells
``spare_<cluster>_<kind>``, tie nets ``spare_<cluster>_low``) and the cells
are dont_touch, so that no repair step uses or removes one before an ECO
does.

17.3 Grid
---------

The clusters cover every standard-cell region. The stage finds the regions
by query from the rows, which already stop at the macros and their halos,
by joining row pieces of equal extent in consecutive rows. Four kinds of
region result: the south half, the side channels west and east of the macro
row, the gaps between macro pairs and the band above the macros. Each region
gets the fewest clusters on an even grid that keep every point of it within
14 um of a cluster's centre, which leaves 1 um under the spread target of
15 um for the cells' own spread around the centre. The grid is listed
below.

==========================  ==============  =======  ========
Region                      Size (um)       Grid     Clusters
==========================  ==============  =======  ========
South half                  209.0 x 61.6    11 x 3   33
Side channels (2)           17.9 x 35.9     1 x 2    4
Gaps between pairs (6)      8.0 x 35.9      1 x 2    12
Band above the macros       209.0 x 7.0     8 x 1    8
Total                                                57
==========================  ==============  =======  ========

A gap between macro pairs is 35.9 um tall, so a single cluster at its middle
would leave its ends 18 um away, and the grid gives it two (DR-34).

17.4 Placement
--------------

Each cell of a cluster goes to the free site nearest to the cluster's
centre. A site is free where only filler and decap cells stand, outside
every placement blockage. Filler cells are removed where a spare goes and
the sites left over are filled again at the end. No release-1.2 cell moves.

Every release wire stays in place, so a spare's input pin can only be
reached on an M2 track that no M2 wire or via of another net crosses within
90 nm of the pin. The stage indexes the M2 shapes of every net and takes a
site only where each input pin of the cell, and the tie cell's output, has
at least two such free crossings. Without this rule 18 pins of the first
trial had no access point for the router.

17.5 Tie nets
-------------

The router moves untouched neighbours and clock trunks when it routes
incrementally, and FIXED wires do not stop it (DR-32, DR-33). The tie nets
are therefore routed in a separate session from the placed DEF, in which
every other net is made special wiring with its own wires and vias as
special shapes, so that the router reads them only as obstructions. The tie
nets are routed on M2 to M4 and V1 to V3, and only their wiring is spliced
back into the placed DEF, from which the database is read again. No release
wire moves, so no hold repair follows. The tie nets stay below V4, so that a
later metal change that frees a spare reroutes them without touching V4 and
above. The DEF carries no dont_touch, so the spares get theirs again when
the database is read.

17.6 Frozen items and goals
---------------------------

The sign-off configuration ``vpu_spare`` starts from release 1.2's final
DEF and keeps its ports, pins, pin order, outline, placement, clock tree
and netlist, with the spares under ``except`` by their prefix. The layout is
compared with release 1.2's synthesis, and the equivalence proof compares
it with release 1.2's patched RTL. Its goals were set from the grid before
the layout run, as listed below. Sign-off does not count filler cells.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    741     57 clusters of 13 cells, at least and at most
``cells_removed``  0       release cells stay
``cells_moved``    0       release cells stay
``cells_resized``  0       release cells stay
``nets_rerouted``  57      the tie nets, and no release net
=================  ======  ===================================================

An own check reads the final DEF and counts each spare type against the
mix, checks that every spare input is on its cluster's tie net and every
output open, and measures each type's largest distance from a standard
cell's centre to the nearest spare of that type, against 15 um.

18 Engineering change 2
=======================

18.1 Change
-----------

The core team raises both default confidence thresholds from 3 to 4, so
that software that never writes THRESH sends fewer predictions that later
fail. The change is the reset value of THRESH, from 0x00000303 to
0x00000404. Every field, address, access rule and latency stays as in
release 1.2. The workload's sustained figures do not depend on the
thresholds, because every eligible lookup allocates an entry whether or not
it is sent.

The change is a series of patches in ``eco/change2/``, which ``make``
applies to a copy of the sources after the three patches of change 1. The
copies of releases 1.2 and 1.3 read only ``eco/*.patch``, so they keep
their THRESH reset of 0x00000303 and build byte for byte (DR-30). The
series is listed below.

==================================  =========================================
Patch                               Change
==================================  =========================================
``0001-rtl-thresh-reset.patch``     reset values of both threshold fields
``0002-model-thresh-reset.patch``   reference model, and its tests that
                                    trained entries to the old threshold
``0003-tb-thresh-reset.patch``      testbench's reference state and reset
                                    checks, and the directed runs that train
                                    to a threshold
==================================  =========================================

The directed runs ``rules`` and ``review`` of the locked testbench train a
PC until a component provides, so they need one more training round at the
new threshold. The testbench passes unchanged otherwise.

18.2 Registers and corrections
------------------------------

The ECO script starts from the routed ``vpu_spare`` database. It finds the
changed registers by simulating the synthesis of the patched RTL and the
layout's netlist side by side on 4,096 random vectors, with the same values
at every register, input port and macro output, and comparing each
register's next state. It finds the six THRESH flops whose reset value
flips and no other register. Bits 0 and 1 of each field go from 1 to 0 in
reset and bit 2 from 0 to 1.

Each flop is corrected at its functional data input, combining the present
data with the synchronous reset. For each flop the script searches the
layout's nets for a net X such that the new data is one gate of the present
data and X, puts first the candidates whose existing wires lie on M2 to M4
and then those with a pin nearest the flop, and proves each in that order
on every value of the registers, ports and macro outputs that it reads
until one holds. The held route redraws X on M2 to M4, so an X with wires
above M4 would change a frozen layer, which the frozen check and the mask
check would show. The nearest spare of that gate type is then taken. The
corrections are listed below.

==========================  ==========================  ==========  ============
Register                    New data input              Spare       From flop
==========================  ==========================  ==========  ============
``stride_threshold_q[0]``   AND2 of data and not reset  cluster 1   8.4 um
``stride_threshold_q[1]``   AND2 of data and not reset  cluster 0   26.9 um
``stride_threshold_q[2]``   OR2 of data and reset       cluster 1   7.8 um
``context_threshold_q[0]``  AND2 of data and not reset  cluster 13  26.6 um
``context_threshold_q[1]``  AND2 of data and not reset  cluster 2   14.8 um
``context_threshold_q[2]``  OR2 of data and reset       cluster 2   16.4 um
==========================  ==========================  ==========  ============

The inverted reset is ``net8777`` and the reset ``net8778``, both buffered
copies of the internal reset in the reset tree, routed on M2 to M4 and
driven by INVx1 cells whose outputs also feed the rest of the tree. A
cluster holds one AND2, so the four AND corrections take the AND2 of four
clusters. Taken directly, the four AND inputs and 64 um of new wire on
``net8777`` slowed the whole tree below it, and sign-off's path from the
reset register to ``fl_valid`` lost about 65 ps (run 25, first layout).
Where two or more corrections read one reset net, they therefore read it
through one spare BUFx4 from the cluster nearest to that net's pins:
``spare_2_buf`` for ``net8777`` and ``spare_1_buf`` for ``net8778``. A
buffered correction takes, among the spares within 3 um of the nearest one
to its flop, the one nearest to its buffer, which moved one correction from
cluster 12 to cluster 13. The reset nets then gain one gate input and a few
um of wire each. The spare inputs that a correction uses leave the tie net,
and the others stay tied. No cell is added, removed, moved or resized, and
eight spares are used.

18.3 Routing and masks
----------------------

The change's 20 nets are routed as the tie nets were (section 17.5), with
every other net held as special wiring, on M2 to M4 and V1 to V3, and
spliced into the database. They are the six old data nets, the two reset
nets, the two buffered reset nets, the six new nets from the spares to the
flops and the tie nets of the four clusters used. The masks that change 2
alters are therefore M2, M3, M4, V1, V2 and V3. M1, every layer from V4 up
and every base layer stay as they are, which the mask check reads from the
merged GDS. No connection needed another layer.

18.4 Frozen items and goals
---------------------------

The sign-off configuration ``vpu_eco2`` starts from ``vpu_spare``'s final
DEF and keeps its ports, pins, pin order, outline, clock tree and base
layers, with ``layers`` holding M1 and V4 to M7. Sign-off counts a via by
every layer that it touches, so the VIA12 vias of the change's nets on the
cells' M1 pins read as M1 changes, although their M1 enclosures lie inside
the pins and the merged M1 is unchanged. The table's ``except`` therefore
names the change's own 20 nets, and the mask check holds every layer of the
GDS but M2 to M4 and V1 to V3 to the base. Its ``files.synth`` is the
synthesis of the patched RTL, and the equivalence proof compares the final
netlist with the patched RTL. Its goals were set from the script's plan
before the whole sign-off run, as listed below.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    0       a metal change
``cells_removed``  0       a metal change
``cells_moved``    0       a metal change
``cells_resized``  0       a metal change
``nets_rerouted``  20      the change's own nets of section 18.3
=================  ======  ===================================================

Release 1.4's hand-off views are built from the ``vpu_eco2`` layout, which
is the one that goes on the die (DR-36).

19 Speed grade 900 with spare cells and change 2
================================================

19.1 Purpose
------------

Release 1.4 changed THRESH's reset on the 800 MHz layout only, so the two
grades of the part reset to different thresholds, and the grade's layout
(release 1.3) holds no spare cells, so any change to it needs base masks.
Release 1.5 applies the spare stage of section 17 and change 2 of section
18 to the grade's routed layout. Two configurations of the level ``vpu``
are added: ``vpu_g900_spare``, release 1.3 with spare cells, a base that is
not shipped, and ``vpu_g900_eco2``, change 2 made in metal on it, the
grade's layout for the die. Each includes its own limits file with the
grade's limits (1.111 ns, the port budgets as shares of the period, the die
at most 23,850 um\ :sup:`2`). Releases 1.1 to 1.4 keep building byte for
byte (section 19.6).

19.2 Build
----------

The spare and change-2 stages are the Makefile rules of sections 17 and 18,
run a second time with the grade's variables. They take their start
layout, scan chains, synthesis, RTL for the equivalence proof, build folder,
copy options and sign-off configuration from variables, whose defaults are
release 1.4's, and the grade's targets (``make g900-spare-gds``,
``g900-eco2-gds``, ``signoff-g900-spare``, ``signoff-g900-eco2``) pass the
grade's values with the grade's constraints, flow settings and folders.
``make signoff`` builds and signs off these with the others, nine
configurations with change 3 (section 20).

The grade's change copy is release 1.4's change-2 copy (change 1's patches,
then ``eco/change2/``) with the grade's period and target of 1.111 ns, flow
settings and constraints in its ``design.json``. It is synthesized with the
grade's constraints and the release's synthesis script, as the grade's own
netlist was, so its register names are those of the grade's layout; the
change's plan found every one of the grade's registers in it. No new patch
is needed, and the grade's function is release 1.4's, cycle for cycle at
every port.

19.3 Spare cells on the grade
-----------------------------

The spare stage runs on a copy of release 1.3's routed and filled database
with the scripts, mix and 14 um grid radius of section 17. The grade keeps
release 1.2's outline, rows and macro places, and the grid gave the same
57 cluster centres as release 1.4's, in the same 13 regions (run 27). The
cells' sites follow the grade's own placement and wiring: 741 spare and
tie cells, with 630 fillers placed again around them. The 57 tie nets were
routed on M2 to M4 with every release-1.3 net held (334 um of wire, no
violation after the router's third pass) and spliced in.

No release wire moves, so only the coupling of the new wires can move a
path. The worst slack of each mode and corner on the spare base equals
release 1.3's to the report's 0.1 ps, as listed below (stage timing of the
working build; sign-off's are in records 27 and 29, the largest
difference 0.56 ps), so no loss needed
tracing to a net.

======  ======  ==========================  ==========================
Mode    Corner  Release 1.3 setup, hold     Spare base setup, hold
======  ======  ==========================  ==========================
func    SS      +43.6 ps, +30.1 ps          +43.6 ps, +30.1 ps
func    FF      +262.0 ps, +7.2 ps          +262.0 ps, +7.2 ps
shift   SS      +4452.7 ps, +30.1 ps        +4452.7 ps, +30.1 ps
shift   FF      +4680.9 ps, +7.2 ps         +4680.9 ps, +7.2 ps
======  ======  ==========================  ==========================

``vpu_g900_spare`` reads the grade copy's ``design.json`` (period and
target 1.111 ns) and release 1.3's synthesis as ``files.synth`` (DR-37).
Its ``[frozen]`` table starts from release 1.3's final DEF and keeps
``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``clock_tree`` and ``netlist``, with ``spare_*`` under ``except``. Its
goals were set from the stage's own count before the whole run, in
sign-off's terms, with filler cells not counted.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    741     57 clusters of 13 cells, at least and at most
``cells_removed``  0       release-1.3 cells stay
``cells_moved``    0       release-1.3 cells stay
``cells_resized``  0       release-1.3 cells stay
``nets_rerouted``  57      the tie nets, and no release-1.3 net
=================  ======  ===================================================

The spread check and its bad case apply unchanged. On the grade every
standard cell lies within 14.55 um of a spare of each type, the AND2 being
the farthest (margin 0.45 um). The equivalence proof compares the layout
with release 1.2's patched RTL, which the grade's copy holds.

19.4 Change 2 on the grade
--------------------------

The plan script of section 18.2 runs on the grade's spare database and the
grade's change synthesis. It found the same six THRESH flops and no other
register, and corrected each at its functional data input, as listed below
(run 28).

==========================  ==========================  ==========  ============
Register                    New data input              Spare       From flop
==========================  ==========================  ==========  ============
``stride_threshold_q[0]``   AND2 of data and not reset  cluster 3   29.5 um
``stride_threshold_q[1]``   AND2 of data and not reset  cluster 2   5.5 um
``stride_threshold_q[2]``   OR2 of data and reset       cluster 2   7.8 um
``context_threshold_q[0]``  AND2 of data and not reset  cluster 1   17.4 um
``context_threshold_q[1]``  AND2 of data and not reset  cluster 13  20.6 um
``context_threshold_q[2]``  OR2 of data and reset       cluster 1   15.2 um
==========================  ==========================  ==========  ============

The inverted reset is ``net5029``, whose nearest pin lies within 2.1 um of
the four AND flops, and the reset ``net8548``, the nearest net that proves
for the OR corrections, whose nearest pin lies 68.8 to 71.4 um from those
flops, in the west of the south half. Release 1.4 lost about 1 ps per
micrometre of new wire on the reset tree (section 18.2), and the grade's
``fl_*`` budget is 444 ps, 56 ps less than at 800 MHz. The plan therefore
reads every reset net through a spare BUFx4 at the cluster nearest to the
net's pins when two or more corrections share it or when one correction's
tap would be longer than 5 um, estimated from above as the net's distance
to the flop plus the flop's distance to the nearest free spare of each
kind that the correction uses (DR-40): ``spare_2_buf``, 4.5 um from
``net5029``, drives the four AND corrections, and ``spare_22_buf``, 4.6 um
from ``net8548``, drives the two OR corrections over about 60 to 80 um of
new wire. Each reset net then gains one buffer input and a few micrometres
of wire. In release 1.4 both reset nets were shared, so the rule gives the
same edits there, which the output comparison of section 19.6 shows.

The change's 21 nets were routed on M2 to M4 and V1 to V3 with every other
net held (375 um of wire, no violation) and spliced in. They are the six
old data nets, the two reset nets, the two buffered reset nets, the six new
nets to the flops and the tie nets of the five clusters used (1, 2, 3, 13
and 22). No cell is added, removed, moved or resized, and eight spares are
used.

The worst slack through each tapped net, of the endpoints that it reaches
and of its paths to ``fl_valid`` is listed below for the ``func`` mode,
before the change (spare base) and after it (``make g900-eco2-taps``,
record 28), by the router's timer. The reset-to-``fl_valid`` path through
``net5029`` loses 11.7 ps at SS, from +116.9 to +105.2 ps, inside the
444 ps budget, and the worst endpoint that the net reaches moves by 0.2 ps
(+85.8 to +85.6 ps). Sign-off's worst output path, from the reset register
to ``lk_ready``, loses 13.3 ps at SS (+123.85 to +110.59 ps of 613 ps,
runs 27 and 28). The two OR flops, now
behind about 70 um of buffered wire, become the worst endpoints of
``net8548`` at +86.4 ps, against the block's worst of +43.6 ps. Hold does
not fall at either corner.

=========  ======  ======================  ======================  ======================
Net        Corner  Through, setup/hold     Endpoints, setup/hold   To ``fl_valid``, setup
=========  ======  ======================  ======================  ======================
net5029    SS      116.9/220.1 to          85.8/61.8 to            116.9 to 105.2 ps
                   105.2/230.0 ps          85.6/61.9 ps
net5029    FF      344.6/109.1 to          344.6/24.1 to           344.6 to 338.4 ps
                   338.4/114.2 ps          338.4/24.1 ps
net8548    SS      99.5/231.5 to           99.5/86.1 to            no path
                   86.4/241.0 ps           86.4/86.1 ps
net8548    FF      262.0/116.5 to          262.0/28.9 to           no path
                   256.0/121.6 ps          256.0/28.9 ps
=========  ======  ======================  ======================  ======================

``vpu_g900_eco2`` reads the change copy's ``design.json`` (1.111 ns) and
the grade's change synthesis (DR-37). Its ``[frozen]`` table starts from
``vpu_g900_spare``'s final DEF and keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and ``base_layers``, with
``layers`` holding M1 and V4 to M7, and its ``except`` names the change's
21 nets from the plan's list, for the reason of section 18.4 (their VIA12
vias on the cells' M1 pins). The mask check against the grade's spare GDS,
which fails on a change to any layer but M2 to M4 and V1 to V3, stands for
M1 and V4 to M7 on those nets (DR-38). Its goals were set from the plan's
count before the whole run.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    0       a metal change
``cells_removed``  0       a metal change
``cells_moved``    0       a metal change
``cells_resized``  0       a metal change
``nets_rerouted``  21      the change's own nets listed above
=================  ======  ===================================================

The equivalence proof compares the final netlist with the change-2 RTL.
Release 1.5's grade views (GDS, LEF, Liberty per corner, netlist, SPEF,
SDC per mode, stack script) are built from the ``vpu_g900_eco2`` layout
with the grade's SDC and Liberty. The 800 MHz views stay release 1.4's.

19.5 Static drop: which figure binds
------------------------------------

The flow's final report prints a static drop of its own: 3.20% (VDD) and
3.22% (VSS) on release 1.3's layout at 58.5 mW. Sign-off's ``ir`` check
reads 2.84% at 77.4 mW on the same layout. Sign-off's figure binds: it
feeds the grid where the specification feeds it, at the M7 strap ends on
the north and south edges, and takes the power of the simulated workload at
the signed-off period. The final report runs the grid analyzer without a
source file, so the analyzer places the sources by its own default supply
model, and it takes the power from the timer's default switching activity,
which is lower than the workload's. The final report reads more drop from
24% less power, so its feed points, not its power, make the difference;
its figure is no measure of the specification's limit, and no document
reads it as one. The final report keeps its default model, so
that releases 1.1 to 1.4 build unchanged. Both figures of each shipped
layout are listed below (the flow's from the final reports of the build of
commit 761b1d7 and of run 28, sign-off's from the release run 29, and for
release 1.5 from run 28, whose layout run 29 rebuilt).

=======  =================  ==============================  ==============================
Release  Layout             Final report: VDD, VSS, power   Sign-off ir: VDD, VSS, power
=======  =================  ==============================  ==============================
1.1      ``vpu``            2.96%, 2.93%, 53.2 mW           2.47%, 2.52%, 68.9 mW
1.2      ``vpu_eco1``       2.97%, 2.94%, 53.4 mW           2.47%, 2.52%, 69.0 mW
1.3      ``vpu_g900``       3.20%, 3.22%, 58.5 mW           2.76%, 2.84%, 77.4 mW
1.4      ``vpu_eco2``       2.97%, 2.93%, 53.4 mW           2.48%, 2.53%, 69.1 mW
1.5      ``vpu_g900_eco2``  3.20%, 3.22%, 58.5 mW           2.77%, 2.85%, 77.5 mW
=======  =================  ==============================  ==============================

19.6 Earlier releases unchanged
-------------------------------

A script that the grades share may change only where every output of
releases 1.1 to 1.4 stays the same (DR-39). ``make compare-outputs`` reads
the list in ``scripts/release_outputs.txt`` (88 files: final DEFs, netlists
and SPEFs, synthesis netlists, scan chains, change 1's cones, the spare map
and tie nets, change 2's edits, nets, spares used and report, the placed
and routed DEFs of both metal stages, and the views of releases 1.1 to
1.4) in two build folders, compares each GDS mask by mask with the mask
check and no layer allowed, each SPEF without its date line and every other
file byte for byte. The release run compares its build with a build of
commit 761b1d7, the last before release 1.5's changes (section 15).

20 Engineering change 3
=======================

20.1 Change
-----------

In releases 1.1 to 1.5 a retirement frees only the queue entries that are
valid at the start of its cycle, and nothing stops a lookup in flight. A
lookup accepted one or two edges before the retirement's capture has its
entry written after the retirement acted. The entry then stays until a
later retirement lies within 256 of its index, and when the index is given
to a new lookup, two valid entries match one writeback. The queue's one-hot
AND-OR read merges their payloads, so the compare uses a candidate that no
lookup made: a wrong early write is taken for a hit, or a right one raises a
false flush.

Release 1.6 makes engineering change 3 on both shipped layouts. A
retirement kills the lookups in flight whose ROB index it passes, in stages
1 and 2 of each bank, as a squash kills its own (VPU interface
specification, section 6). The early write of a lookup accepted three or
four edges before the retirement's capture is already registered, and the
core cannot yet see it, so duty 6 of the specification keeps every
retirement from passing a lookup accepted at its own edge or three or four
edges before it. No entry is then written and no early write sent for a
retired instruction. The change is a series of
patches in ``eco/change3/``, which ``make`` applies to a copy after the
patches of changes 1 and 2. The series is listed below.

==================================  =========================================
Patch                               Change
==================================  =========================================
``0001-rtl-retire-kill.patch``      the registered retirement reaches each
                                    bank, and ``kill_1`` and ``kill_2`` take
                                    it beside the squash
``0002-model-retire-kill.patch``    reference model and its tests
``0003-tb-retire-kill.patch``       testbench reference, the duty check of
                                    the retirement, and directed cases: the
                                    retired index given again, kills at both
                                    stages, and a squash and a retirement
                                    at one edge
==================================  =========================================

The copies of releases 1.2 to 1.5 read only the patches of their own
changes, so they build byte for byte. Both sign-off configurations plant
the fault back into the change's copy (the retirement taken out of both
kills) and require the bench to fail on it.

20.2 Why on all layers
----------------------

The kill needs eight 9-bit age compares, one for each stage of each bank,
against the registered retirement index. Placement put the stage registers
of all four banks beside the lookup front end, with each bank's centre
within 2 um of (31, 24) um in both grades, so the compares sit together
there. A compare built from
the spare mix takes about 40 cells, eight of them XOR2 and the rest NAND2,
NOR2, AOI22 and OAI22 in a 16-level carry chain. The spares within 30 um of
the stage registers hold 72 free logic cells of seven clusters, seven of
them XOR2, against about 320 cells and 64 XOR2 for the change. The change is
therefore made on all layers, as change 1 was, and every spare cell stays
free for a later change in metal.

20.3 Logic
----------

The ECO script builds the compares from the layout's own registers. The
flops give only QN, so with x the complement of ``retire_rob`` and y the
complement of the stage's ROB index, the difference ``rob - retire_rob`` is
x - y. Its bit 8, set when the lookup is older than the retirement, is x8
XOR y8 XOR (x[7:0] < y[7:0]), and the less-than is a generate and equal tree
over the low 8 bits. The two kills enter as listed below.

=======  ==================================  ================================
Stage    RTL                                 Edit on the layout
=======  ==================================  ================================
1        ``valid_2`` loads ``valid_1 &&      the data pin of ``valid_2`` reads
         !kill_1``                           an OA21 of its old data, the
                                             complement of ``retire_valid``
                                             and "at or younger"
2        ``allocation_request`` is           every reader of ``valid_2``'s QN
         ``valid_2 && !kill_2``              but its scan successor reads an
                                             AO21 of ``retire_valid``,
                                             "older" and that QN
=======  ==================================  ================================

``valid_2`` is read nowhere else, so both edits give the next states of the
patched RTL, which the equivalence proof checks. Each bank takes 9
inverters and two compares of 29 cells, 268 cells in all. No register is
added, so scan chains and the clock tree stay as they are.

20.4 Placement, repair and routing
----------------------------------

A bank's new cells start at the centre of its 20 stage registers, and the
legalizer moves only the new cells into free sites, with every other cell
locked. Filler cells are taken out for the legalizer and put back under
their own names and places wherever no new cell stands. Repair sizes and
buffers only the new cells and the nets that they read, with every start
cell held, first on placement estimates and again on the global routes.
The retirement registers stay where they are, in the validation unit, so
repair buffers their nets to the compares. The wires of every net with a
pin on a new cell are routed again by the incremental global route, and the
router finishes them. The new paths run from the retirement registers
through the compares into the queue's allocation, which at 1.111 ns left
the grade's placed compares 385 ps short before repair (run 31).

20.5 Frozen items and goals
---------------------------

Each configuration, ``vpu_eco3`` and ``vpu_g900_eco3``, starts from the
final DEF of its grade's change-2 layout and keeps its ports, pins, pin
order, outline, placement and clock tree. The change adds no register, and
sign-off's frozen check leaves the added cells and filler cells out, so
nothing is listed as an exception. ``files.synth`` is the synthesis of the
change-3 copy with the grade's constraints, and the equivalence proof
compares the final netlist with the change-3 RTL. The goals were set before
the sign-off runs, as listed below.

=================  ======  ===================================================
Figure             Bound   Derivation
=================  ======  ===================================================
``cells_added``    400     268 cells of compare and kill logic and up to half
                           as many again for repair
``cells_removed``  0       only filler cells are taken out
``cells_moved``    0       every start cell is locked
``cells_resized``  0       repair holds every start cell
``nets_rerouted``  1,000   about 360 nets with a pin on a new cell before
                           repair and about 450 after, and the neighbours
                           that the router moves
=================  ======  ===================================================

Release 1.6's hand-off views are built from the ``vpu_eco3`` and
``vpu_g900_eco3`` layouts, with each grade's SDC and Liberty.

20.6 Results
------------

Both layouts met every limit and goal in their whole sign-off runs (runs 30
and 31). At 800 MHz the new paths became the block's worst, +78.9 ps at SS
against release 1.4's +105.9 ps, from a retirement register through the
compares into the queue's entry payload. On the grade the worst path stayed
the validation compare to the training update (+43.7 ps), and the best of
the new paths reads +79.6 ps by the router's timer. Hold at FF, the static
drop and the workload's figures are those of releases 1.4 and 1.5. Repair
added 80 cells at 800 MHz and 113 on the grade, so sign-off counted 348 and
381 cells added against the bound of 400, and 783 and 615 nets rerouted
against 1,000.

