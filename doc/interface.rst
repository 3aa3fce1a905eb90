.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour of the VPU block
.. ============================================================================

###########################
VPU interface specification
###########################

1 Design
========

The VPU block predicts the results of up to four renamed instructions per
cycle and writes the confident predictions early into the register file. It
then checks up to three writeback values per cycle against the queued
predictions and raises a flush request when a sent prediction was wrong. Every
validated instruction trains the prediction tables. The block accepts four
lookups and compares three writebacks against the queue in every cycle, and
never stalls rename.

This document states what is seen at the ports and the registers, cycle by
cycle, and the duties of the core that drives them. It describes release
1.6. Release 1.2 added the VALIDATIONS and UNMATCHED counters to release 1.1,
and release 1.6 lets a retirement kill the lookups in flight that it passes
(section 6). The internal structure, floorplan and clocking are given in the
VPU architecture plan.

Speed grade 900 (release 1.3) runs the block at a core clock of 1.111 ns.
Its function is that of release 1.2, cycle for cycle at every port, so every
rule, latency and cycle count of this document holds for it. Only the clock
periods and the port budgets differ, and section 2.6 gives them.

Release 1.4 is release 1.2 with spare cells and one change made in metal,
the reset value of THRESH (section 10.1). Both confidence thresholds reset to 4 there, and to 3
in releases 1.1 to 1.3. Every other rule, latency and register is that of
release 1.2.

Release 1.5 makes the same change in metal on speed grade 900: the grade's
layout with spare cells and THRESH resetting to 0x00000404. Its function is
release 1.4's, cycle for cycle at every port, and its clocks and budgets
are those of section 2.6. Release 1.5 ships the grade only; the 800 MHz
block stays release 1.4.

Release 1.6 ships both grades with engineering change 3, made on the layouts
of releases 1.4 and 1.5. Its retirement kills lookups in flight (section 6),
and every other rule, latency and register is that of releases 1.4 and 1.5.
In releases 1.1 to 1.5 a retirement kills no lookup, so there the core keeps
the stricter retirement duty of section 13.

Cycles are counted in rising edges of ``core_clk``. Edge 0 of a lookup is the
edge at which it is accepted, and edge 0 of a writeback is the edge at which it
is captured. Other events are numbered in the same way from their own edge 0.
A signal "registered at edge n" changes just after edge n and holds its value
through the cycle from n to n+1.

ROB indices are 9 bits, an 8-bit index and a wrap bit. Age is compared modulo
512. An index ``a`` is at or younger than a reference ``r`` when
``(a - r) mod 512 < 256``, and ``a`` is older than ``r`` otherwise.

2 Ports
=======

Every port is a scalar or a packed vector. Lane, bank and port ``i`` of a
multi-lane port takes bits ``[W*i +: W]``, where ``W`` is the width of one
lane. Port budgets are external delays against the mean clock arrival at the
block's registers, so the block has the remainder of the period. The budgets
in sections 2.1 to 2.5 are those of the 800 MHz block, and section 2.6 gives
those of speed grade 900. Minimum external delays are 0 ps. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports sit at the southwest corner and the south
edge, as listed below.

=============  =========  ============  ==========  ==========================
Port           Direction  Width         Clock       Budget
=============  =========  ============  ==========  ==========================
``core_clk``   in         1             core_clk    800 MHz, 1.25 ns period
``rst_n``      in         1             async       synchronized inside
``axi_phase``  out        1             core_clk    625 ps output delay
``scan_en``    in         1             scan_clk    2.5 ns input delay
``test_mode``  in         1             scan_clk    2.5 ns input delay
``scan_in``    in         SCAN_CHAINS   scan_clk    2.5 ns input delay
``scan_out``   out        SCAN_CHAINS   scan_clk    2.5 ns output delay
=============  =========  ============  ==========  ==========================

``rst_n`` is active low. In the ``func`` mode its wire to the synchronizer is
bounded to one ``core_clk`` period and it has no hold requirement.
``test_mode`` and ``scan_en`` are held at 0, and the scan ports carry 625 ps budgets against ``core_clk``.
In the ``shift`` mode every port, ``rst_n`` included, has 2.5 ns budgets each
way against ``scan_clk``.

``SCAN_CHAINS`` is a parameter of ``vpu`` (default 28), set after the first
synthesis so that no chain holds more than 450 flops. In the RTL ``scan_in``
is unread and ``scan_out`` is tied low, and the chains are stitched during
layout.

2.2 Lookup
----------

A lane is accepted at a rising edge of ``core_clk`` when its ``lk_valid`` bit
and ``lk_ready`` are both high. The lookup ports sit on the west edge, as
listed below.

=============  =========  ============  ==========  ==========================
Port           Direction  Width         Clock       Budget
=============  =========  ============  ==========  ==========================
``lk_valid``   in         4             core_clk    560 ps input delay
``lk_ready``   out        1             core_clk    690 ps output delay
``lk_pc``      in         4 x 46        core_clk    560 ps input delay
``lk_ghist``   in         4 x 16        core_clk    560 ps input delay
``lk_ptag``    in         4 x 8         core_clk    560 ps input delay
``lk_rob``     in         4 x 9         core_clk    560 ps input delay
=============  =========  ============  ==========  ==========================

``lk_pc`` holds PC[47:2] of the instruction, so bit ``j`` of a lane is PC[j+2].
``lk_ghist`` is the 16-bit global-history hash, ``lk_ptag`` the physical
destination tag and ``lk_rob`` the ROB index. ``lk_ready`` is the inverse of the internal reset, which is a register
output, so it is low exactly in the cycles in which the block is in reset
(section 3.2). Its 690 ps output delay
leaves the block 560 ps. Lanes presented while ``lk_ready`` is low are not
accepted and are not remembered.

2.3 Early write
---------------

Every early-write output is a register output. The ports sit on the north
edge, port ``b`` above bank ``b``, as listed below.

=============  =========  ============  ==========  ==========================
Port           Direction  Width         Clock       Budget
=============  =========  ============  ==========  ==========================
``ew_valid``   out        4             core_clk    625 ps output delay
``ew_ptag``    out        4 x 8         core_clk    625 ps output delay
``ew_value``   out        4 x 64        core_clk    625 ps output delay
=============  =========  ============  ==========  ==========================

Port ``b`` carries predictions of bank ``b`` (section 5). ``ew_ptag`` and
``ew_value`` of a port may hold any value while its ``ew_valid`` bit is low.

2.4 Validation and flush
------------------------

The flush outputs are register outputs. The validation inputs and the flush
outputs sit on the east edge, as listed below.

=====================  =========  ======  ==========  ======================
Port                   Direction  Width   Clock       Budget
=====================  =========  ======  ==========  ======================
``vl_valid``           in         3       core_clk    680 ps input delay
``vl_rob``             in         3 x 9   core_clk    680 ps input delay
``vl_value``           in         3 x 64  core_clk    680 ps input delay
``vl_squash_valid``    in         1       core_clk    680 ps input delay
``vl_squash_rob``      in         9       core_clk    680 ps input delay
``vl_retire_valid``    in         1       core_clk    680 ps input delay
``vl_retire_rob``      in         9       core_clk    680 ps input delay
``fl_valid``           out        1       core_clk    500 ps output delay
``fl_rob``             out        9       core_clk    500 ps output delay
=====================  =========  ======  ==========  ======================

A writeback port ``p`` presents the ROB index and the 64-bit result of one
instruction. ``vl_squash_rob`` names the oldest squashed instruction, and
every instruction at or younger than it is gone. ``vl_retire_rob`` names the
oldest instruction not yet retired. The validation inputs have no ready
signal and are captured at every edge outside reset. ``fl_rob`` may hold any
value while ``fl_valid`` is low.

2.5 AXI4-Lite
-------------

The control port is an AXI4-Lite slave with 8-bit addresses and 32-bit data,
timed against ``axi_clk`` (section 3.1), without the protection signals. It
sits on the south edge, as listed below.

===================  =========  ======  ==========  ========================
Port                 Direction  Width   Clock       Budget
===================  =========  ======  ==========  ========================
``s_axi_awvalid``    in         1       axi_clk     1.0 ns input delay
``s_axi_awready``    out        1       axi_clk     1.0 ns output delay
``s_axi_awaddr``     in         8       axi_clk     1.0 ns input delay
``s_axi_wvalid``     in         1       axi_clk     1.0 ns input delay
``s_axi_wready``     out        1       axi_clk     1.0 ns output delay
``s_axi_wdata``      in         32      axi_clk     1.0 ns input delay
``s_axi_wstrb``      in         4       axi_clk     1.0 ns input delay
``s_axi_bvalid``     out        1       axi_clk     1.0 ns output delay
``s_axi_bready``     in         1       axi_clk     1.0 ns input delay
``s_axi_bresp``      out        2       axi_clk     1.0 ns output delay
``s_axi_arvalid``    in         1       axi_clk     1.0 ns input delay
``s_axi_arready``    out        1       axi_clk     1.0 ns output delay
``s_axi_araddr``     in         8       axi_clk     1.0 ns input delay
``s_axi_rvalid``     out        1       axi_clk     1.0 ns output delay
``s_axi_rready``     in         1       axi_clk     1.0 ns input delay
``s_axi_rdata``      out        32      axi_clk     1.0 ns output delay
``s_axi_rresp``      out        2       axi_clk     1.0 ns output delay
===================  =========  ======  ==========  ========================

The ports of the module header follow the order of sections 2.1 to 2.5, with
``core_clk``, ``rst_n`` and ``axi_phase`` first and the scan ports last.

2.6 Speed grade 900
-------------------

Speed grade 900 has the ports, pins and pin order of release 1.2. The logic
outside the block moves with the core's clock, so each budget keeps its
share of the period. Budgets in the grade are computed from the share and
the period of 1,111 ps (2,222 ps for ``axi_clk``), and both sets are listed
below in ps.

=====================================  ==========  ==========  =======  =========
Ports                                  Direction   Clock       800 MHz  Grade 900
=====================================  ==========  ==========  =======  =========
``lk_*`` inputs                        in          core_clk    560      497.7
``lk_ready``                           out         core_clk    690      613.3
``ew_*``                               out         core_clk    625      555.5
``axi_phase``                          out         core_clk    625      555.5
``vl_*``                               in          core_clk    680      604.4
``fl_*``                               out         core_clk    500      444.4
``s_axi_*``                            in and out  axi_clk     1,000    888.8
``scan_*`` and ``test_mode`` in        in and out  core_clk    625      555.5
``func``
Every port in ``shift``                in and out  scan_clk    2,500    2,500
``rst_n`` bound in ``func``            in          core_clk    1,250    1,111
=====================================  ==========  ==========  =======  =========

The shares of the period are 44.8% for the lookup inputs, 55.2% for
``lk_ready``, 50% for the early write, ``axi_phase`` and the scan ports in
``func``, 54.4% for the validation inputs, 40% for the flush outputs and
40% of ``axi_clk`` for the AXI4-Lite port. The ``rst_n`` bound is one
``core_clk`` period, and the shift mode is unchanged. Minimum delays,
drivers and loads are those of the 800 MHz block.

3 Clocks, reset and modes
=========================

3.1 Clocks and axi_phase
------------------------

The block has one clock input and derives the AXI clock from it. The clocks
of each mode are listed below.

==========  ============  ========  =========  ==================================
Mode        Clock         Period    Grade 900  Source
==========  ============  ========  =========  ==================================
``func``    ``core_clk``  1.25 ns   1.111 ns   port ``core_clk``
``func``    ``axi_clk``   2.5 ns    2.222 ns   ``core_clk`` through a gate open
                                               every other cycle
``shift``   ``scan_clk``  10 ns     10 ns      port ``core_clk`` with
                                               ``scan_en`` and ``test_mode``
                                               at 1
==========  ============  ========  =========  ==================================

``axi_clk`` is synchronous to ``core_clk``, and every rising edge of
``axi_clk`` is a rising edge of ``core_clk``. An internal register
``phase_q`` on ``core_clk`` toggles at every edge outside reset and is held at
1 in reset. The divider gate passes the next ``core_clk`` edge when
``phase_q`` is 1. ``axi_phase`` is ``phase_q``, so ``axi_phase`` is high in
exactly those ``core_clk`` cycles that end with a rising edge of ``axi_clk``.

Because the release of ``rst_n`` can fall on either of two ``core_clk``
edges, the phase of ``axi_clk`` is not fixed by the reset. The AXI master runs
on ``core_clk`` and aligns itself to ``axi_phase``. It treats a ``core_clk``
edge that ends a cycle with ``axi_phase`` high as an ``axi_clk`` edge, samples
the slave outputs only at those edges, and changes its own outputs only just
after them. The 1.0 ns budgets each way then leave 1.5 ns inside the block,
and the 888.8 ps budgets of speed grade 900 leave 1,333.2 ps.

``axi_clk`` keeps running through reset. While the block is in reset,
``phase_q`` is 1 in every cycle, so ``axi_clk`` rises at every ``core_clk``
edge and ``axi_phase`` stays high.

3.2 Reset
---------

``rst_n`` passes a two-flop synchronizer on ``core_clk``. Its output is the
reset request, which sets ``phase_q`` and is taken into the internal reset
register at the next ``axi_clk`` edge. The internal reset register is clocked
by ``axi_clk``, so the internal reset changes only at edges that both clocks
share. Every other register of the block takes the internal reset
synchronously. Both clock domains are reset together by this one reset, and no
reset of one clock domain alone exists. ``lk_ready``, the three AXI ready
outputs and every valid output are gated by the internal reset, so they are low
in exactly the cycles in which the internal reset is high.

The internal reset rises at edge A, which is the third or the fourth edge that
samples ``rst_n`` low (the fourth when ``phase_q`` was low in the cycle before
the third). It falls at edge R, which is the third edge that samples ``rst_n``
high, because ``axi_clk`` rises at every ``core_clk`` edge while the reset is
requested or held. Because ``rst_n`` is asynchronous, each of these edges is
known only to within one edge.

``core_clk`` must run while ``rst_n`` is low. The events of a reset are listed
below.

============  ================================================================
Edge          Event
============  ================================================================
A             The internal reset rises. ``lk_ready``, ``s_axi_awready``,
              ``s_axi_wready``, ``s_axi_arready`` and every valid output
              (``ew_valid``, ``fl_valid``, ``s_axi_bvalid``,
              ``s_axi_rvalid``) are low from here on. A lookup accepted at A
              is lost, and so is an AXI transfer whose response has not been
              taken by A.
A+1 to R      Every edge is an edge of both clocks. Every register with a
              reset value takes it at A+1 and holds it to R. The queue and the write
              buffers are empty, and the registers and counters of section 10
              hold their reset values. ``axi_phase`` is high. ``vl_*``
              captured at these edges is ignored.
R             The internal reset falls. ``lk_ready`` and the three AXI ready
              outputs rise.
R+1           The first lookup can be accepted, ``vl_*`` is captured again,
              and the first AXI handshake can take place, because
              ``axi_clk`` rises at R+1 (``axi_phase`` is high in the cycle
              from R to R+1). From here on ``axi_clk`` rises at R+3, R+5 and
              so on.
R+1 to R+128  The table walk writes row k at edge R+1+k (section 9).
R+128         The table walk ends. The first lookup that can be predicted is
              the one accepted at R+128, and its early write can appear at
              R+131.
============  ================================================================

The minimum reset length is 8 ``core_clk`` cycles of ``rst_n`` low (10 ns,
or 8.9 ns in speed grade 900). The length is derived as follows. A low pulse
of 8 cycles is sampled low by at least 7 edges, so the internal reset is high
for at least 6 cycles from A to R.
Every register needs one edge with the internal reset high, and in reset
every edge is an ``axi_clk`` edge, so one cycle is enough and the rest is
margin. A shorter pulse has no defined outcome.

The prediction tables are held in macros, which have no reset. Their contents
are unknown until the table walk ends. Reset does not clear anything outside
the block, so the core must follow the reset duty of section 13.

3.3 Test mode
-------------

With ``test_mode`` at 1 the synchronizer is bypassed and the internal reset is
the inverse of ``rst_n``, so the tester controls it directly. The divider gate
passes every edge, so every register, including the AXI side, runs on
``scan_clk``. Every clock gate takes ``scan_en`` as its test enable, so all
gates are open during shift. Apart from the reset below, the functional
behaviour of this document holds only with ``test_mode`` and ``scan_en`` at 0.

With ``test_mode`` at 1 and ``scan_en`` at 0 the registers capture as in
functional operation, and ``axi_clk`` rises at every ``core_clk`` edge. A reset
in this state acts as listed below. An edge that samples ``rst_n`` low is a low
edge, and R is the last low edge of the reset.

====================  ========================================================
Time                  Event
====================  ========================================================
``rst_n`` low         The internal reset is high from the fall of ``rst_n``,
                      with no edge between. ``lk_ready``, the three AXI ready
                      outputs and every valid output are low while ``rst_n``
                      is low, and no lane is accepted at a low edge.
Each low edge         Every register with a reset value takes it, so one low
                      edge is a complete reset and the minimum length of
                      section 3.2 does not apply.
``rst_n`` high        The internal reset falls with ``rst_n``. ``lk_ready``
                      and the three AXI ready outputs rise.
R+1                   The first lookup can be accepted and ``vl_*`` is
                      captured again.
R+1 to R+128          The table walk writes row k at edge R+1+k and ends at
                      R+128, as after a functional reset.
====================  ========================================================

The synchronizer still follows ``rst_n``, and its reset request still sets
``phase_q`` (section 3.2). ``axi_phase`` is therefore high after each edge at
which the request or the internal reset is high and toggles at the others. It
does not mark the ``axi_clk`` edges, since ``axi_clk`` rises at every edge. The
AXI port has no defined behaviour in test mode, so ``test_mode`` changes only
while no AXI transfer is in progress, and the reset duty of section 13 applies
as after a functional reset.

The internal reset register also keeps sampling the reset request at every
edge. The synchronizer holds the request up to the second edge that samples
``rst_n`` high, so the register can stay high until the third. ``test_mode``
therefore returns to 0 only after the fourth edge after ``rst_n`` rises,
because the first edge after the rise can still sample it low, or else a
reset of section 3.2 follows before the block is used.

4 Tables
========

The tables have four banks selected by PC[3:2]. Each bank has 128 rows,
selected by PC[10:4], so each component has 512 entries. A bank holds three
words for each row: the stride last value, the context value and a metadata
word. All three are read at one row in the same cycle. The tags are hashes of
the PC and the global history, as follows, where ``pc`` is a lane of
``lk_pc`` (so ``pc[j]`` is PC[j+2]) and ``^`` is exclusive or.

=============  ============================================================
Field          Definition
=============  ============================================================
Bank           ``pc[1:0]`` (PC[3:2])
Row            ``pc[8:2]`` (PC[10:4])
PC tag         ``pc[21:9] ^ pc[34:22] ^ {2'b00, pc[45:35]}``
Context tag    ``pc_tag ^ ghist[12:0] ^ {10'b0, ghist[15:13]}``
=============  ============================================================

The stride fields (bits 47 to 0) and the context fields (bits 63 to 48) of
the metadata word are written separately under mask. The metadata word holds
the fields below.

=========  ==================  ===========================================
Bits       Field               Meaning
=========  ==================  ===========================================
31:0       stride              signed stride of the stride component
44:32      PC tag              tag of the stride component
47:45      stride confidence   0 to 7
60:48      context tag         tag of the context component
63:61      context confidence  0 to 7
=========  ==================  ===========================================

5 Lookup path
=============

5.1 Pipeline
------------

A lookup takes three cycles from acceptance to the early write, against the
bound of five. The stages are listed below.

=====  =====================================================================
Edge   Lookup path
=====  =====================================================================
0      Every lane with ``lk_valid`` high is accepted and registered.
0..1   Lanes are steered to banks and the tags are computed. Each bank that
       received a lane presents its row to its three macros, if the lookup
       is eligible.
1      The macros sample the row. The bank registers the lookup.
1..2   The stride candidate is formed and both tags are compared.
2      Candidates, hits and confidences are registered.
2..3   The provider is selected and the queue entry is allocated.
3      The queue entry is written and ``ew_*`` of the bank is registered.
=====  =====================================================================

A lookup is eligible when the table walk had ended in the cycle from edge 0 to
edge 1, that is, when it was accepted at R+128 or later. An ineligible lookup
reads no macro, gets no queue entry and no prediction, and is counted only in
LOOKUPS and, if it lost its bank, in BANK_CONFLICTS.

5.2 Steering
------------

Lane ``i`` goes to bank ``pc[1:0]``. When several lanes of one cycle name one
bank, the lowest-numbered lane gets the bank. The other lanes are accepted,
counted in BANK_CONFLICTS, and get neither a prediction nor a queue entry. At
most one lookup per bank therefore continues from each cycle, and the bank
number, not the lane number, selects its early-write port.

5.3 Candidates and provider
---------------------------

Each component whose tag matches gives a candidate, whatever its confidence.
The stride candidate is the last value plus the sign-extended 32-bit stride,
modulo 2^64, and the stride component hits when the metadata PC tag equals
the lookup's PC tag. The context candidate is the context value, and the
context component hits when the metadata context tag equals the lookup's
context tag.

The provider is chosen in the cycle from edge 2 to edge 3, with the register
values of that cycle. The context component provides when it hits,
``context_enable`` is set and its confidence is at least
``context_threshold``. Otherwise the stride component provides when it hits,
``stride_enable`` is set and its confidence is at least ``stride_threshold``.
Otherwise there is no provider.

5.4 Allocation and early write
------------------------------

Every eligible steered lookup that no squash or retirement has killed
(section 6) asks for a queue entry, whether it has a provider or not, so that
both components can later be trained. A killed lookup asks for none, so a
higher-numbered bank of its cycle can get an entry in its place. The queue has
``QUEUE_DEPTH`` entries, a parameter of ``vpu`` between 24 and 40 that is set
after the first synthesis (VPU architecture plan, section 6). An entry is
free for an allocation when it was not valid at the start of the allocation's
cycle, from edge 2 to edge 3, so an entry freed at edge 3 is not yet free.
The requesting banks are served in bank order, bank 0 first. When fewer
entries are free than banks ask, the highest-numbered requesting banks get
none. A lookup that asked for an entry and got none is dropped without
prediction and training, and is counted in QUEUE_FULL. The block never
stalls rename for a full queue.

A prediction is sent on early-write port ``b`` at edge 3 when the lookup of
bank ``b`` got a queue entry, has a provider, and ``predict_enable`` is set.
``ew_valid[b]`` is then high for one cycle, ``ew_ptag[b]`` carries the
lookup's ``lk_ptag`` and ``ew_value[b]`` carries the provider's candidate.
The queue entry records whether the prediction was sent, the provider, both
hits, both candidates, the stride, the row, both confidences and both tags
as read at lookup.

6 Queue
=======

An entry is freed in one of three ways. A writeback with the entry's ROB index
frees it (section 7). A squash frees every entry whose ROB index is at or
younger than ``vl_squash_rob``. A retirement frees every entry whose ROB index
is older than ``vl_retire_rob``, so entries whose instruction never reaches a
validation port do not stay. All three act at edge 1 of the validation path
(the edge after their capture), on the entries that were valid at the start of
that cycle. An entry written at the same edge as a squash or retirement is
captured is valid at the start of the next cycle and is covered by it.

A squash also removes lookups in flight. A squash captured at edge S kills the
lookups accepted at S-1 and S-2 whose ROB index is at or younger than the
squash index. Those lookups make no queue entry and no early write, and
their early writes due at S+1 and S+2 do not appear. A lookup accepted at S-3
has its entry written and its early write registered at S. That early write
is not stopped, and the entry is freed at S+1. Lookups accepted at S or later
belong to the new path and are not affected.

A retirement removes lookups in flight in the same way. A retirement captured
at edge T kills the lookups accepted at T-1 and T-2 whose ROB index is older
than ``vl_retire_rob``. Those lookups make no queue entry and no early write,
and their early writes due at T+1 and T+2 do not appear. The early write of a
lookup accepted at T-3 or T-4 is registered at T or T-1 and cannot be
stopped, so a retirement never passes a lookup accepted at T, T-3 or T-4
(duty 6 of section 13). The entry of a lookup accepted at T-5 or earlier
is freed at T+1. So no entry stays valid for a retired instruction, no early write is
sent for one, and no ROB index has two valid entries when it is given to a
new lookup.

7 Validation path
=================

7.1 Pipeline
------------

A writeback takes two cycles from capture to the flush request, against the
bound of four. The stages are listed below.

=====  =====================================================================
Edge   Validation path
=====  =====================================================================
0      ``vl_*`` is registered, including squash and retirement.
0..1   Each writeback port searches the queue for its ROB index, and both
       candidates of a matching entry are compared with the value.
1      The matching entries, the squashed and the retired entries are freed.
       The comparison results are registered.
1..2   The oldest mismatch is selected, and the training updates are formed.
2      ``fl_valid`` and ``fl_rob`` are registered. The updates are
       registered.
3      The updates enter the bank write buffers (section 8.2).
=====  =====================================================================

7.2 Compare and flush
---------------------

A writeback whose ROB index matches a valid entry frees it and is compared
with both candidates. This is a validation, and it is counted in VALIDATIONS
whether or not the entry was sent and whether or not a squash later removes
its flush candidate. When the entry was sent and the provider's candidate
equals the value, the validation is a hit and is counted in HITS. When the
entry was sent and the provider's candidate differs from the value, the
writeback is a flush candidate.

A writeback whose ROB index matches no valid entry raises no flush, trains
nothing and is counted in UNMATCHED. Every writeback captured outside reset
is therefore counted exactly once, in VALIDATIONS or in UNMATCHED, at its
edge 2. A writeback finds no entry for one of the causes below:

#. Its lookup lost its bank to a lower lane (section 5.2).
#. Its lookup found the queue full (section 5.4).
#. Its lookup was accepted before R+128, while the table walk ran, and was
   ineligible (section 5.1). No entry is written before R+131, so every
   writeback captured before R+131 is unmatched.
#. Its lookup was killed in flight by a squash or a retirement (section 6).
#. Its entry was freed first by a squash or a retirement captured at an
   earlier edge (section 6).
#. Its entry was lost at a reset, or its instruction was never accepted as a
   lookup.

The block counts every cause alike. Causes 4 and 5 cannot arise from a
squash under the duties of section 13, since no writeback is presented for a
squashed instruction. A retirement can kill the lookup of an instruction
that received no early write, or free its entry, before its writeback
arrives.

A lookup that lost its bank or found the queue full is counted in
BANK_CONFLICTS at its lookup edge 2 or in QUEUE_FULL at its lookup edge 4,
and its writeback in UNMATCHED at least three edges later. The loss after
squashes can therefore be read from UNMATCHED only after the table walk,
over an interval in which BANK_CONFLICTS and QUEUE_FULL do not rise. Note
that the writebacks lost at a squash (section 13) belong to lookups that
found the queue full before the squash. Such an interval therefore starts
after those drops, and it still counts any other dropped lookup that is
written back within it.

Among the flush candidates of one capture edge, those covered by a squash are
removed. A candidate captured at edge 0 is covered when a squash captured at
edge 0 or at edge 1 names its ROB index or an older one. Of the remaining
candidates, the one with the oldest ROB index is raised at edge 2 on
``fl_valid`` and ``fl_rob``. The flush names the mispredicted instruction
itself. ``fl_valid`` is high for one cycle for each capture edge that has a
remaining candidate, and mismatches of other capture edges raise their own
flushes in their own cycles.

8 Training
==========

8.1 Updates
-----------

Each writeback that matched an entry makes one training update when
``train_enable`` is set, at least one component is enabled and the table walk
has ended, with the register values of the cycle from edge 1 to edge 2. A squash does not cancel training.
The update is computed from the writeback value and the entry, that is, from
the table contents as read at lookup, and not from the table's present
contents. Each component is trained only when its own enable is set, against
its own candidate. A disabled component neither provides nor is written.

In every case of the stride component the last value word is written with
the writeback value, and the stride fields of the metadata word are written.
The stride component is trained as listed below.

==========================  ================================================
Case                        Stride fields written
==========================  ================================================
Hit, match                  stride and PC tag from the entry, confidence
                            raised by 1, saturating at 7
Hit, mismatch               stride = low 32 bits of (value minus last
                            value), PC tag from the entry, confidence 0
Miss                        stride 0, PC tag from the entry, confidence 0
==========================  ================================================

The last value in the mismatch case is the one read at lookup, which is the
stride candidate minus the sign-extended stride, modulo 2^64.

The context component is trained as listed below, where the resident
confidence is the context confidence read at lookup.

==========================  ==========================  ======================
Case                        Context fields              Context value word
==========================  ==========================  ======================
Hit, match                  tag kept, confidence        not written
                            raised by 1, saturating
                            at 7
Hit, mismatch               tag kept, confidence 0      written with the value
Miss, confidence 0          context tag of the lookup,  written with the value
                            confidence 0
Miss, confidence above 0    resident tag kept,          not written
                            confidence lowered by 1
==========================  ==========================  ======================

In the last case only the context confidence (bits 63 to 61) is written, so
the resident tag stays in the table.

8.2 Write buffers
-----------------

Each bank has a write buffer of four updates. Updates enter at edge 3 of the
validation path, lower writeback port first. Each buffer writes its oldest
update into the bank's macros, one update per cycle, so an update that entered
at edge 3 is written at edge 4 at the earliest. An update written at edge n is
seen by lookups whose macros sample the row at edge n+1 or later, that is, by
lookups accepted at n or later. The space of a buffer in a cycle is four minus
its occupancy, plus one when it writes an update in that cycle. Updates beyond that space are dropped, the
highest-numbered port first, and are counted in TRAIN_DROPS.

Updates therefore take effect in the order of their validations, and lower
port first within one capture edge. This need not be program order. When
several instances of one instruction are in flight, each lookup reads the row
as last written, so the stride learned is the distance between those updates,
not between the instances.

9 Table walk
============

The macros have no reset. After every reset the block writes zeros to every
row of all 12 macros. Row k is written at edge R+1+k, for k from 0 to 127, and
the walk ends at edge R+128, when ``STATUS.walk_done`` rises. Lookups accepted
before R+128 are ineligible (section 5.1), and writebacks before the walk ends
train nothing. Lookups are accepted throughout the walk.

10 Registers
============

10.1 Address map
----------------

The registers are reached over the AXI4-Lite port. They live on ``core_clk``,
so every event is counted. Every register is 32 bits wide at a word-aligned
address, as listed below.

=======  ==================  ==========  ============  ======================
Address  Name                Access      Reset         Content
=======  ==================  ==========  ============  ======================
0x00     CTRL                RW          0x0000000F    enables
0x04     THRESH              RW          0x00000404    confidence thresholds
0x08     STATUS              RO          0x00000000    table walk state
0x10     LOOKUPS             RW counter  0x00000000    accepted lookup lanes
0x14     PREDICTIONS         RW counter  0x00000000    early writes sent
0x18     HITS                RW counter  0x00000000    correct sent
                                                       predictions
0x1C     FLUSHES             RW counter  0x00000000    flush requests
0x20     QUEUE_FULL          RW counter  0x00000000    queue-full drops
0x24     BANK_CONFLICTS      RW counter  0x00000000    bank-conflict drops
0x28     TRAIN_DROPS         RW counter  0x00000000    dropped updates
0x2C     VALIDATIONS         RW counter  0x00000000    validated writebacks
0x30     UNMATCHED           RW counter  0x00000000    writebacks without an
                                                       entry
=======  ==================  ==========  ============  ======================

Every other address is unmapped. These are 0x0C, 0x34 to 0xFC, and every
address whose two low bits are not zero. A read of an unmapped address
returns RDATA 0 with RRESP SLVERR (``2'b10``), and a write to one changes
nothing and returns BRESP SLVERR. A write to STATUS also changes nothing and
returns SLVERR. Every other access returns OKAY (``2'b00``). Reserved bits
read as 0 and ignore writes. The byte strobes of ``s_axi_wstrb`` apply to
every RW register, and a byte whose strobe is low keeps its value.

VALIDATIONS and UNMATCHED are new in release 1.2. In release 1.1 both
addresses were unmapped, so a read of 0x2C or 0x30 returned RDATA 0 with
RRESP SLVERR, and a write to either changed nothing and returned BRESP
SLVERR.

THRESH resets to 0x00000404 in releases 1.4, 1.5 and 1.6, and to
0x00000303 in releases 1.1, 1.2 and 1.3, as listed below. Its fields,
access and timing are the same in every release.

=======  ==============  =================  ==============
Release  Grade           Layout             THRESH reset
=======  ==============  =================  ==============
1.1      800 MHz         ``vpu``            0x00000303
1.2      800 MHz         ``vpu_eco1``       0x00000303
1.3      900 MHz         ``vpu_g900``       0x00000303
1.4      800 MHz         ``vpu_eco2``       0x00000404
1.5      900 MHz         ``vpu_g900_eco2``  0x00000404
1.6      800 MHz         ``vpu_eco3``       0x00000404
1.6      900 MHz         ``vpu_g900_eco3``  0x00000404
=======  ==============  =================  ==============

A part whose grades come from releases 1.4 and 1.5, or from release 1.6,
resets both grades' thresholds to 4.

10.2 Fields
-----------

The fields of CTRL, THRESH and STATUS are listed below, with the reset
values of releases 1.4 to 1.6.

========  =====  =====================  =====  ==============================
Register  Bits   Field                  Reset  Function
========  =====  =====================  =====  ==============================
CTRL      0      ``predict_enable``     1      early writes are sent
CTRL      1      ``train_enable``       1      validations train the tables
CTRL      2      ``stride_enable``      1      stride component provides and
                                               trains
CTRL      3      ``context_enable``     1      context component provides
                                               and trains
THRESH    2:0    ``stride_threshold``   4      least stride confidence that
                                               provides
THRESH    10:8   ``context_threshold``  4      least context confidence that
                                               provides
STATUS    0      ``walk_done``          0      the table walk has ended
========  =====  =====================  =====  ==============================

A new CTRL or THRESH value applies from the cycle that begins at the edge at
which it is written (section 11). With ``predict_enable`` clear, entries are
still allocated and trained, and nothing is sent.

10.3 Counters
-------------

Each counter is 32 bits, wraps from 0xFFFFFFFF to 0, and can be written. The
edges below are given in the numbering of the event's own path. The events
counted, with the edge at which the counter shows them, are listed below.

==================  ============================================  ============
Counter             Event, and the most per cycle                 Edge counted
==================  ============================================  ============
LOOKUPS             an accepted lane, eligible or not (4)         lookup 1
BANK_CONFLICTS      a lane that lost its bank (3)                 lookup 2
PREDICTIONS         an ``ew_valid`` bit high (4)                  lookup 4
QUEUE_FULL          a lookup that asked for an entry and got      lookup 4
                    none (4)
HITS                a validation of a sent entry whose            writeback 2
                    provider's candidate matched (3)
FLUSHES             a cycle with ``fl_valid`` high (1)            writeback 3
TRAIN_DROPS         an update dropped at a full write buffer (2)  writeback 4
VALIDATIONS         a writeback that matched a valid entry and    writeback 2
                    was compared (3)
UNMATCHED           a writeback whose ROB index matched no valid  writeback 2
                    entry (3)
==================  ============================================  ============

A lookup killed by a squash or a retirement stays counted in LOOKUPS and in
BANK_CONFLICTS, and is counted nowhere else. A counter read samples the
value before the increment of the same edge.

11 AXI4-Lite protocol
=====================

Every transfer follows AXI4-Lite with the ``axi_clk`` edges of section 3.1.
Edges of ``axi_clk`` are called X below, and X+1 is the next ``axi_clk`` edge,
two ``core_clk`` edges later.

The slave takes one write at a time. ``s_axi_awready`` is high while no write
address is held, and ``s_axi_wready`` is high while no write data is held.
Both are low in reset and while a write response waits, and both rise at R
(section 3.2). The address and the
data handshakes can fall on the same or on different edges. The write proceeds
as listed below.

==============  ===========================================================
Edge            Write
==============  ===========================================================
X               The later of the address and the data handshakes. Both are
                now held.
X+1             The register is written at the ``core_clk`` edge that is
                also ``axi_clk`` edge X+1. ``s_axi_bvalid`` rises with
                ``s_axi_bresp``.
X+2 or later    The response handshake, at the first edge with
                ``s_axi_bready`` high. ``s_axi_awready`` and
                ``s_axi_wready`` rise after it.
==============  ===========================================================

The slave takes one read at a time. ``s_axi_arready`` is high while no read is
outstanding. It is low in reset and rises at R. A read proceeds as listed
below.

==============  ===========================================================
Edge            Read
==============  ===========================================================
X               The address handshake.
X+1             The register value of the cycle that ends at X+1 is taken
                into ``s_axi_rdata``, and ``s_axi_rvalid`` rises with
                ``s_axi_rresp``.
X+2 or later    The data handshake, at the first edge with ``s_axi_rready``
                high. ``s_axi_arready`` rises after it.
==============  ===========================================================

A write and a read are independent and can run at the same time. At the
fastest, one write and one read complete every three ``axi_clk`` cycles.
The valid, address and data signals of the master must be held stable until
their handshake, as AXI4-Lite requires.

12 Requests that meet
=====================

Where an outcome below is "order free", the block may act in either order and
the testbench must accept both. The outcome of every case in which two
requests meet on one address or resource is listed below.

================================  ============================================
Case                              Outcome
================================  ============================================
Lanes on one bank                 The lowest-numbered lane gets the bank. The
                                  others are accepted and counted in
                                  BANK_CONFLICTS, and their writebacks find
                                  no entry and are counted in UNMATCHED.
Lookup read and table write       A lookup that reads a row at the edge at
                                  which the row is written gets the old word.
                                  A lookup accepted at the write edge or later
                                  sees the new word.
Lookups and training, one bank    They never contend, because training uses
                                  the write port of each macro.
Trainings to one row              They are applied in validation order, lower
                                  port first within a capture edge. Each
                                  writes the fields that it computed from its
                                  own entry, so the last update written
                                  decides each field group that it writes.
Trainings to different banks      They are independent, and each bank keeps
                                  its own order.
Full write buffer                 The highest-numbered ports are dropped
                                  first and counted in TRAIN_DROPS. A buffer
                                  that writes in the same cycle has one more
                                  place.
Full queue                        The highest-numbered banks get no entry and
                                  are counted in QUEUE_FULL. Rename is never
                                  stalled.
Allocation and free               They never meet on one entry. A freed entry
                                  can be allocated from the next cycle.
Writeback and squash or retire    A writeback whose entry a squash or
                                  retirement of the same capture edge frees
                                  still validates and trains, and
                                  VALIDATIONS and HITS count it. The entry is
                                  freed once. A flush is masked by the squash
                                  (section 7.2), not by the retirement.
Writeback after squash or retire  A writeback whose entry a squash or
                                  retirement captured at an earlier edge
                                  freed finds no entry and is counted in
                                  UNMATCHED.
Squash and retirement             Both act, each on the entries that were
                                  valid at the start of the cycle, and each
                                  kills the lookups in flight that it
                                  covers.
Squash and lookups in flight      Covered lookups accepted at S-1 and S-2 are
                                  killed. Earlier and later lookups are not
                                  affected (section 6).
Retirement and lookups in flight  Lookups accepted at T-1 and T-2 whose ROB
                                  index is older than the retirement's are
                                  killed, and ask for no entry. The entry of
                                  one accepted at T-5 or earlier is freed at
                                  T+1. None accepted at T, T-3 or T-4 is
                                  passed (section 6).
Squash and flush                  A flush candidate covered by a squash
                                  captured at its own capture edge or the
                                  next is not raised. ``fl_*`` registered at
                                  the squash edge S can still name a squashed
                                  instruction.
Flush candidates, one edge        The oldest ROB index is raised, and the
                                  others raise nothing.
Counter write and increment       The write takes precedence and the
                                  increment of that edge is lost. Later
                                  increments add to the written value. For
                                  VALIDATIONS and UNMATCHED the lost
                                  increment is that of the writebacks
                                  captured two edges before the write, up to
                                  3.
Counter read and increment        A read that samples a counter at the edge
                                  of an increment returns the value before
                                  that increment. A sample at edge t
                                  therefore holds the writebacks captured at
                                  t-3 or earlier.
Table walk and writebacks         A writeback captured from R+1 to R+130
                                  finds no entry (section 7.2) and is counted
                                  in UNMATCHED. It trains nothing.
First edges after reset           Both counters clear at A+1 and hold 0 up to
                                  R+2. A writeback captured at A is cleared
                                  with them, and those captured at A+1 to R
                                  are ignored. The first writeback counted is
                                  captured at R+1 and counted in UNMATCHED at
                                  R+3.
VALIDATIONS and UNMATCHED sum     The AXI slave samples one register at a
                                  time, and two reads lie at least six core
                                  edges apart, so the two counters are never
                                  sampled at the same edge. Let a pair of
                                  samples, one of each counter, fall at
                                  edges s and u with s before u. Between two
                                  such pairs, the sum of the two rises
                                  equals the writebacks captured from s-2 of
                                  the first pair to u-3 of the second only
                                  when no writeback is captured from s-2 to
                                  u-3 of either pair, that is, when each
                                  pair falls while no writeback is in
                                  flight. Otherwise each counter is checked
                                  alone, against its own events captured
                                  from two edges before its first sample to
                                  three edges before its second.
AXI read and write, one register  The read returns the value of the cycle
                                  that ends at its edge X+1. If the write
                                  takes effect at that same edge, the read
                                  returns the old value.
AXI read and write handshakes     Order free. Both proceed, and neither waits
                                  for the other.
Register write and pipelines      The new value applies from the cycle that
                                  begins at the write edge. A lookup uses the
                                  value of its cycle from edge 2 to edge 3,
                                  and training the value of its cycle from
                                  edge 1 to edge 2.
Reset and AXI transfer            The transfer is abandoned without a response
                                  (section 3.2).
================================  ============================================

13 Duties of the core
=====================

The block relies on the core for the rules below. The testbench obeys them
and checks them with assertions. With any of them broken the block's outputs
are not defined.

#. A writeback is captured no earlier than 5 edges after its lookup was
   accepted (the early-write latency of 3 plus 2), so the register file
   always takes the early write before the writeback. This distance moves
   with the early-write latency.
#. Every instruction that received an early write reaches a validation port
   before it retires.
#. No writeback is presented for an instruction from the cycle in which its
   squash is presented onwards.
#. A destination tag or ROB index freed by a squash captured at edge S is
   given to no lookup accepted before S+2. The core ignores ``ew_*`` and
   ``fl_*`` registered at S that name squashed instructions.
#. Rename never sends two lookups with one destination tag in one cycle, and
   never has two lookups in flight with one ROB index. Two writebacks with
   one ROB index are never presented in one cycle.
#. The ROB indices in flight span less than 256, so that age comparisons
   modulo 512 are exact. ``vl_retire_rob`` only moves toward younger
   instructions. A retirement captured at edge T never passes the ROB index
   of a lookup accepted at T, T-3 or T-4, since the block cannot stop the
   early write of a lookup accepted three or four edges before and the core
   cannot yet see it. It may pass lookups accepted at T-1 and T-2, which it
   kills (section 6), and any accepted at T-5 or earlier. In releases 1.1
   to 1.5, whose retirement kills no lookup in flight, it never passes a
   lookup accepted at T-4 or later.
#. The core does not retire an instruction that received an early write, nor
   any younger one, until it has sampled ``fl_*`` for that instruction's
   writeback, at edge 3 of the writeback. The retirement that covers it is
   therefore captured at edge 4 or later.
#. The instruction named by ``fl_rob`` completes with its written-back value
   and is not replayed. The core squashes from the next instruction, with
   ``vl_squash_rob`` equal to ``fl_rob`` + 1 modulo 512.
#. Asserting ``rst_n`` while the core runs requires the core to be reset as
   well, or else the core must squash every unretired instruction that
   received an early write, and all younger ones, before any of them retires.
   The queue entries of those instructions are lost at reset, so their
   predictions would never be checked.
#. ``core_clk`` runs while ``rst_n`` is low, and ``rst_n`` stays low for at
   least 8 cycles, or for one edge in test mode (section 3.3). The AXI master
   is reset with the block and aligns its transfers to ``axi_phase``.

Note that with ``QUEUE_DEPTH`` at 24 the block cannot validate three
writebacks in every cycle across a flush. Let a mispredicted writeback be
captured at edge W, so that ``fl_*`` is registered at W+2 and a core that
squashes at once has the squash captured at W+3. The lookups of the new path
are due from W+8, so the 15 writebacks captured at W+3 to W+7 belong to
instructions older than the mispredicted one. Their entries must be held at
the allocation edge W together with the 12 entries validated at W-1 to W+2,
27 entries in all. With 24, at least three of those writebacks find no entry,
and a queue of 27 entries would carry one isolated squash. Such writebacks
are counted in UNMATCHED (section 7.2). They belong to instructions that
received no early write, so only their training is lost. The testbench's
workload run loses 6.6 validations per squash on average at commit 01b780e
(VPU testbench and its runs, section 4).
