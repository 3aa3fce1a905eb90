.. ============================================================================
.. verification.rst
.. Top-level testbench, its runs and its figures
.. ============================================================================

##########################
VPU testbench and its runs
##########################

1 Testbench
===========

The top-level testbench (module ``vpu_tb``) drives the ``vpu`` block at its
ports only and checks every output in every cycle against a reference written
from the VPU interface specification. It has no access to the inside of the
block, uses no DPI, writes no file and overrides no parameter. Its own copy of
the queue depth is the single constant ``QUEUE_DEPTH`` of the bench package,
which must follow the block's parameter.

The bench is built from three files. The package holds the port records and
the reference, a class that is advanced once per ``core_clk`` edge with the
inputs sampled at that edge. The core package holds the core model, which
plays rename, execution, flush reaction, squash and retirement, and the duty
checker, which holds every input the bench applies to the duties of the core.
The module holds the clock, the block, the AXI4-Lite master, the cycle loop
and the runs.

Inputs change on the falling edge of ``core_clk`` and are sampled by the block
and by the reference at the next rising edge, so no race exists between the
bench and the block, in RTL or in a netlist. On each falling edge the bench
advances the reference, checks the inputs of that edge against the duties,
compares the outputs and then computes the inputs for the next edge.

1.1 Reference
-------------

The reference models every register that the specification names, cycle by
cycle: the reset synchronizer, the internal reset register on ``axi_clk``,
``phase_q``, the lookup pipeline with steering, the three macro words of each
row with read-before-write, the squash kill of stages 1 and 2, provider choice
and allocation, the queue with its three kinds of free, the validation
pipeline with flush choice and masking, training, the four write buffers, the
table walk, the registers and counters, and the AXI4-Lite slave. It keeps the
table contents, so every early write value is predicted exactly. It also
models the reset through the test-mode bypass (section 3.3 of the interface
specification), in which the internal reset follows ``rst_n`` and ``axi_clk``
rises at every edge, and it counts the writebacks of each edge that found
their queue entry.

The outputs are compared as listed below. Values that the specification
leaves free are not compared.

=====================================  =========================================
Output                                 Compared
=====================================  =========================================
``lk_ready``, ``axi_phase``            every cycle
``ew_valid``                           every cycle, every bit
``ew_ptag``, ``ew_value``              in cycles with the port's ``ew_valid`` high
``fl_valid``                           every cycle
``fl_rob``                             in cycles with ``fl_valid`` high
AXI ready outputs, ``s_axi_bvalid``,   every cycle
``s_axi_rvalid``
``s_axi_bresp``                        with ``s_axi_bvalid`` high
``s_axi_rdata``, ``s_axi_rresp``       with ``s_axi_rvalid`` high
``scan_out``                           never (stitched during layout)
=====================================  =========================================

Comparison starts once the reference has seen the internal reset high for three
edges, because the state before the first reset is unknown. In a four-state
simulator an unknown output after that point is a mismatch.

1.2 Core model and duties
-------------------------

The core model renames up to four instructions per cycle from a program of
basic blocks, whose values are constant, strided, dependent on the global
history or random. It writes back up to three instructions per cycle, never
earlier than 5 edges after the lookup and early-written ones first. It
retires in order, squashes from ``fl_rob`` + 1 after a flush, and after a
reset squashes from the oldest unretired instruction that received an early
write. A squash does not rewind the ROB index, so rename continues through
it without reusing a squashed index. Instructions that received no early write
may retire without a writeback, so one lookup in four is never validated.

In the workload run the core presents three writebacks in every cycle while it
has due instructions. Its writebacks go in this order:

#. instructions that received an early write, oldest first
#. instructions whose lookup holds a queue entry, youngest first, so that
   entries are freed soon after they are written (the core model reads this
   from the reference, because no port shows it)
#. the other due instructions, oldest first

Four instructions arrive and three leave in every cycle, so the due
instructions left over build a reserve of about one per cycle of age. It is
older than any later flush and is not squashed, and it fills the ports in the
five edges after a squash, before the first instructions of the new path are
due. Only the part of the reserve that holds queue entries gives validations
there (section 4). What the reserve does not need retires without a writeback
at an age of 56 cycles, and at most 252 instructions are in flight, under the
span of 256. The flush reaction has no delay, so the squash is captured at the
edge after the one that registers ``fl_valid``.

After a squash the core fetches again from the first squashed instruction,
along the same path. A value flush does not redirect the program, so the core
keeps the outcome of every block end and replays it, and history-dependent
values come out as before the squash. Squashed instances that never wrote
back give their values back, so strided values stay in program order.

The workload's program holds 40% random, 40% constant, 5% strided and 15%
history-dependent values, where a history-dependent value is a function of the
context tag. Five more instructions of the program, at random places, hold
values that are constant over runs of 24 to 72 instances. Each change of run
is a misprediction of a confident entry, so every program makes flushes of
its own, whatever its random mix gives. A strided instance written back just
before its squash trains the table too late for the refetched instance, which
takes the next value, so that instance can be mispredicted in turn. This gives
chains of flushes about 9 cycles apart. The workload run makes 44 flushes and
squashes, and programs 1 to 100 make 16 to 94.

The duty checker follows the inputs captured at each edge and reports a
``DUTY VIOLATION`` for every breach of the core duties of the interface
specification (section 13): writeback before edge 5, writeback of a squashed
or unknown instruction, two writebacks of one ROB index, tag or ROB index
reused before S+2, two lookups with one tag, a ROB index in flight twice, a
span of 256 or more, retirement moving back, retirement of an early-written
instruction without validation or before edge 4 of its writeback, a flushed
instruction replayed, a younger instruction retired without the squash from
``fl_rob`` + 1, retirement after a reset without the squash, and ``rst_n``
low for fewer than 8 cycles. The vector run declares a core that is reset
with the block, and the checker then forgets the instructions at reset.

The AXI4-Lite master changes its outputs only in the cycle after an
``axi_clk`` edge and samples handshakes only at edges ending a cycle with
``axi_phase`` high, as section 3.1 of the interface specification requires.
It is reset with the block and abandons any transfer in progress.

1.3 Pass and fail
-----------------

A run ends with ``BENCH PASS`` when it had no output mismatch, no failed check
and no duty violation. Otherwise it prints the first mismatches (``MISMATCH``
with the cycle, the port, the expected and the seen value), ``BENCH FAIL``
and raises ``$error``. Every run also checks that the case it was written for
occurred, so a run whose stimulus misses its case fails. A watchdog ends any
run after 40,000 cycles with ``BENCH FAIL``.

2 Running
=========

The clock period is taken from ``+period_ns`` (1.25 ns when absent) and the run
from ``+test=NAME``. ``+seed=N`` seeds the random run and the program of the
workload (1 when absent). ``+test=sustained`` is the workload on the program of
its seed, and prints its figures as a ``SUSTAINED`` line instead of ``FIGURE``
lines, so that sign-off reads its figures from the workload run alone.
``+trace`` prints the ports and the reference for each cycle, and
``+mismatch_limit=N`` raises the number of mismatches printed. The bench is
built and a run started as follows, from the root of the repository.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 2 --top-module vpu_tb -Mdir build/tb/obj \
       rtl/vpu_pkg.sv rtl/vpu_sync.sv rtl/vpu_clock_gate.sv rtl/vpu_clock_reset.sv \
       rtl/vpu_sram_128x64.sv rtl/vpu_csr.sv rtl/vpu_lookup.sv rtl/vpu_bank.sv \
       rtl/vpu_queue.sv rtl/vpu_validate.sv rtl/vpu_train.sv rtl/vpu.sv \
       tb/models/fakeregfile_128x64.sv tb/models/asap7_icg.sv \
       tb/vpu_tb_pkg.sv tb/vpu_tb_core.sv tb/vpu_tb.sv
   build/tb/obj/Vvpu_tb +test=workload +period_ns=1.25

3 Runs
======

The twelve runs are listed below with the rule of the architecture plan
(section 5) or the design review finding that each covers. Twelve is the most
that sign-off takes. Cycle counts are those of the present RTL, and the
workload's is its ``cycles`` figure.

======================  ======  ====================================================  ===============================
Run                     Cycles  Cases                                                 Rules and findings
======================  ======  ====================================================  ===============================
``workload``            6,253   four lookups in every cycle of a 5,994-cycle window   throughput, latency bounds,
                                after reset and the walk, and three validations in    DR-2, power activity
                                every cycle outside the refills after its start
                                and after squashes,
                                with predictions, mispredictions, flushes,
                                squashes and training; counters read every 200
                                cycles
``rules``               4,173   both components installing, rising, saturating,       rules 1 to 10
                                mismatching and lowering; context and stride
                                provider; enables and thresholds; three lanes on
                                one bank; queue filled to its depth, full for the
                                highest banks; free by retirement and squash;
                                oldest of three mismatches across the ROB wrap;
                                flush masked by a squash at the next edge and not
                                by one two edges later; writeback and retirement
                                at one edge; squash against lookups accepted at
                                S-3 to S; tag and ROB index reused at S+2; three
                                trainings of one row at one edge; full write
                                buffer with the place of its own write; no update
                                with both components disabled; a row read and
                                written at one edge; 12 retirements at indices
                                with bit 1 set in a full queue, which together
                                put the two entries just older than the index in
                                every slot, each followed by lookups for exactly
                                the freed entries; 32 allocations of four
                                predicted lookups into one to four free entries
                                scattered by writebacks, with the grants seen on
                                ``ew_valid`` and the entries in HITS; 75
                                allocations of four predicted lookups into four
                                free entries split in every way between the lower
                                half of an aligned block of 2 to 32 entries and
                                its upper half up to any entry, for every block
                                and end entry within the depth, with the entry
                                after the end also free where the depth allows
                                and taken by one more lookup at the next edge,
                                checked on ``ew_valid`` and QUEUE_FULL
``review``              1,811   minimum power-up reset and lookups during the walk    DR-1 to DR-8, DR-13, DR-14,
                                (DR-7); stride prediction of a new strided PC and     DR-15, DR-16, DR-17
                                context prediction of a constant (DR-1); early
                                write at edge 3, earliest writeback at 5 and flush
                                at 7 (DR-6, DR-14); early write at the squash edge
                                and masked flush (DR-5); flushes at consecutive
                                edges and 200 lookups counted (DR-8); tight loop
                                learning the distance between updates (DR-13);
                                retirement at edge 4 of a mispredicted writeback
                                (DR-15); eight mispredictions with training off
                                each retiring (DR-16); reset in mid-traffic with
                                the core's squash, queue empty after draining, ROB
                                wrap, write-buffer drop rate below 5% (DR-2, DR-4,
                                DR-17); releases on both edge parities with AXI
                                access after each (DR-3)
``reset``               2,748   8-cycle reset from the power-up state; lookup and     reset requirements, rule 10,
                                AXI access in the first cycle after reset;            test-mode reset
                                lookups accepted at R+126 to R+128 and STATUS
                                read across the walk's end; three resets alone in
                                mid-traffic with lengths 8 to 10; reset asserted
                                at each of 12 cycles of an AXI write and read,
                                with reset values and access checked after each;
                                a flush, an early write and both AXI responses
                                registered at edge A and low from A on; resets of
                                one and of eight edges through the test-mode
                                bypass in mid-traffic, with ``lk_ready`` and the
                                AXI readies low from the first low edge, the walk
                                from the first high edge, early writes after it,
                                and CTRL, THRESH and the counters at their reset
                                values
``axi``                 2,351   every register's reset value; CTRL and THRESH under   section 7 of the plan, DR-8
                                all 16 strobe patterns; counters under strobes;
                                SLVERR for ten unmapped and misaligned addresses
                                and for STATUS; address before data and data
                                before address; slow response handshakes; a read
                                and a write meeting on THRESH; counter writes at
                                the edge of an increment; counter wrap; 120
                                random transfers with core traffic
``random +seed=1``      2,717   random core settings, lane masks, writeback rates,    all rules, DR-17
``random +seed=2``      2,722   squash delays and random squashes, random register
``random +seed=3``      2,716   writes and reads, one reset in mid-traffic
``model_vectors``       4,005   the 4,000 edges of the reference model's vectors,     model agreement
                                comparing every output the file marks as defined,
                                with the bench's own reference checking every
                                cycle as well
``sustained +seed=10``  6,255   the workload on programs 10, 11 and 19, which         throughput, DR-2
``sustained +seed=11``  6,255   failed its criteria before the refetch kept the
``sustained +seed=19``  6,251   squashed path and the program had values of its
                                own to mispredict (section 1.2); no figures
======================  ======  ====================================================  ===============================

Findings DR-9 to DR-12 concern clock skew, power, IR drop and the outline and
have no simulation case. The case of a squash captured at the same edge as a
writeback that it covers is not run, because duty 3 of the interface
specification forbids that writeback.

3.1 Extra bench: write-buffer floods and enables
------------------------------------------------

A second testbench, module ``vpu_train_flood_tb`` in
``tests/benches/vpu_train_flood_tb.sv``, drives the block at its ports
with the reference, the duty checker and the comparison of every output of
section 1. It reuses the bench package and the core package and has an
AXI4-Lite master of its own, which holds one transfer at a time. It has two
runs. The flood run, ``+seed=1``, takes 3,641 cycles, and the enables run,
``+test=enables +seed=1``, takes 519.

The flood run floods the write buffer of each bank in turn. One lookup a cycle
on lane 0 fills the 24 queue entries with 24 rows of that bank, under a tag
that no earlier flood used, and the 24 writebacks then arrive three a cycle
for 8 cycles. The buffer takes three updates in the first cycle, two in the
second and one in each later cycle, so 11 updates reach the tables and 13
are dropped (interface specification, section 8.2). With both thresholds
at 0 the 24 PCs are looked up again and then squashed, so that they train
nothing. Every PC whose update was accepted must be predicted with its
written-back value, no other PC may be predicted, and TRAIN_DROPS, read
over AXI4-Lite, must equal the drops since the last reset. The bench
derives these expectations from the buffer rule itself, besides comparing
every output with the reference.

Between floods each bank is reset for one edge through the test-mode
bypass, while its buffer holds four, three or two updates and takes no new
one. One low edge in test mode is a complete reset (interface
specification, section 3.3), so the buffer must be empty afterwards. An
occupancy count that survived the reset would drain during the table walk
and leave the buffer's read and write pointers apart, and the next flood
of that bank would then lose updates. Each bank gets four floods read back
and three such resets, 28 floods and 12 resets in all.

The enables run trains two PCs in every bank and then looks them up under
each setting of CTRL and THRESH. The first PC is written back with a
constant value, so both of its components reach confidence 5 with the same
candidate. The second is written back with a constant stride, so its stride
component reaches confidence 4, while its context component mismatches at
every validation and hits at confidence 0 with the last value, one stride
below the stride candidate. Six rounds of lookups and writebacks train
them, and no bank takes more than one update a cycle, so none is dropped.
Each setting is then written over AXI4-Lite, the eight PCs are looked up on
lanes 0 to 3, one bank a lane, and the lookups are squashed so that the
tables stay as trained. Every early write must come from the provider that
the setting selects (interface specification, section 5.3), with that
provider's candidate, on its bank's port, and no other PC may be predicted.
At the end PREDICTIONS must equal the early writes seen.

The settings and the provider that each selects for the two PCs are listed
below. THRESH is given as the context threshold over the stride threshold,
and none means that neither component provides.

========  ==========  ================  ================
CTRL      THRESH      Constant PC       Strided PC
========  ==========  ================  ================
0xF       3 / 3       context           stride
0xF       0 / 3       context           context
0x7       0 / 3       stride            stride
0xB       0 / 3       context           context
0x3       0 / 3       none              none
0x3       3 / 3       none              none
0x7       0 / 7       none              none
0xB       7 / 0       none              none
0xE       0 / 0       context, unsent   context, unsent
========  ==========  ================  ================

A context enable that stays set in one bank shows in the third setting as
the strided PC's context value in place of its stride candidate, and in the
fifth to seventh as early writes where none may be sent. A stride enable
that stays set shows in the fifth, sixth and eighth.

Sign-off runs both runs of the extra bench beside the main bench for
coverage and mutants, as the ``[[extra_bench]]`` table of
``signoff/vpu.toml``, ``signoff/vpu_eco1.toml`` and
``signoff/vpu_g900.toml``. A release run (``--release``) does not count an
extra bench, so the release bars of coverage and mutants are met by the
main bench alone. In the second mutant draw the flood run catches survivor
96 in the training unit's write-buffer count, and the enables run catches
survivor 95 of release 1.1, bank 2's context enable held at 1 (record of
run 20). The bench is built and run as follows, and both runs pass in the
four-state simulator as well.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
       --top-module vpu_train_flood_tb -Mdir build/tb/flood \
       rtl/vpu_pkg.sv rtl/vpu_sync.sv rtl/vpu_clock_gate.sv rtl/vpu_clock_reset.sv \
       rtl/vpu_sram_128x64.sv rtl/vpu_csr.sv rtl/vpu_lookup.sv rtl/vpu_bank.sv \
       rtl/vpu_queue.sv rtl/vpu_validate.sv rtl/vpu_train.sv rtl/vpu.sv \
       tb/models/fakeregfile_128x64.sv tb/models/asap7_icg.sv \
       tb/vpu_tb_pkg.sv tb/vpu_tb_core.sv tests/benches/vpu_train_flood_tb.sv
   build/tb/flood/Vvpu_train_flood_tb +seed=1 +period_ns=1.25
   build/tb/flood/Vvpu_train_flood_tb +test=enables +seed=1 +period_ns=1.25

4 Figures
=========

The workload run prints the figures below. They are counted over the
sustained window, which opens at the first edge after the table walk that
captures four lookups and three writebacks, 5 edges after the first lookup,
and closes at the last edge of traffic before the core drains. The run
prints the window's first and last edge and its counts (``WINDOW: edges 151
to 6144, 5994 cycles``). A validation is a writeback of a window edge that
found its queue entry in the cycle after that edge, as the reference's
search shows.

The specification's three validations every cycle, sustained, are the
block's capacity. Three writebacks are captured in every cycle, and each is
compared against its queue entry in the cycle after capture, with no stall
and no compare lost to a port, bank or queue conflict. A writeback whose
lookup got no entry (bank conflict, full queue) or lost it (squash,
retirement) has nothing to compare. That is the drop behaviour of the VPU
interface specification (sections 5.2, 5.4 and 6), not lost throughput. The
figure ``validations_per_cycle`` is therefore counted over the offered edges
of the window. An edge is offered when the core presents three writebacks
whose instructions each hold a valid entry in the reference's queue after
that edge, which is the state that the search of the next cycle reads. The
choice uses the inputs applied at the edge and the reference alone, never
the block's outputs. The figure is the number of validations on the offered
edges divided by the number of those edges. This is a testbench change only,
and the RTL was not changed for it.

The reference searches every writeback that holds an entry, so it validates
every offered writeback and the figure reads 3.000 whenever the testbench is
consistent. The block's own compares are held by the comparison of every
output in every cycle. A block that fails to compare a writeback leaves its
entry valid, so allocation, early writes and the counters part from the
reference, and a mispredicted writeback that is not compared raises no
flush. A copy of the RTL whose third validation port never compares failed
the workload run with 4,944 mismatches, while its figure still read 3.000
(record of run 12). The figure therefore stands for the block's capacity
only in a run that passes. The window-wide rate is printed beside it as
``validations_per_window_cycle``, with the counts that explain the
difference (section 4.1).

The figures are computed in whole thousandths and truncated, so they can
never round up. The latency figures are the largest observed at the ports.
The values below are those of the bench check of ``signoff run
signoff/vpu.toml --only bench,coverage,mutants`` at commit 01b780e (record
of run 12).

======================================  =======  =========================================
Figure                                  Value    Meaning
======================================  =======  =========================================
``lookups_per_cycle``                   4.000    accepted lookup lanes per window edge
``validations_per_cycle``               3.000    validations per offered edge
``validations_per_window_cycle``        2.951    validations per window edge
``offered_edges``                       5,886    window edges whose three writebacks
                                                 hold queue entries
``unoffered_edges``                     108      the other window edges
``queue_full_drops``                    2,455    lookups dropped at a full queue at
                                                 window edges
``validation_loss_per_squash``          6.636    validations missing on the edges not
                                                 offered, per squash of the window
``lookup_to_early_write_cycles``        3        from acceptance to ``ew_valid``
``writeback_to_flush_cycles``           2        from writeback capture to ``fl_valid``
``cycles``                              6,253    cycles of the whole run
======================================  =======  =========================================

The run fails when an offered writeback is not validated, when the offered
edges are fewer than 5,000 or fewer than 95% of the window's edges, when any
edge of the window carries fewer than four lookups, when an edge more than
24 edges (``REFILL_EDGES``, one queue depth) after the window's first edge
and after the last squash validates fewer than three writebacks, when the
window is shorter than 5,000 cycles, or when it makes fewer than 1,000
predictions, 1,000 correct predictions, 10 flushes or 10 squashes. The queue
is empty when the window opens, as after a squash.

The window of the present RTL holds 23,976 lookups, 17,975 writebacks and
17,690 validations, and the run makes 7,466 predictions, 45 flushes and
2,455 queue-full drops. The 5,886 offered edges carry 17,658 validations.
The 108 edges that are not offered miss the other 292 validations, and all
of them lie within 24 edges of one of the 44 squashes. The sustained runs of
the same sign-off run print the figures below on their ``SUSTAINED`` lines.

=======================  =========  ===========  =======  =========  ==========  ========
Run                      Per        Per window   Offered  Not        Queue-full  Loss per
                         offered    edge         edges    offered    drops       squash
                         edge
=======================  =========  ===========  =======  =========  ==========  ========
``workload``             3.000      2.951        5,886    108        2,455       6.636
``sustained +seed=10``   3.000      2.931        5,828    166        2,386       7.592
``sustained +seed=11``   3.000      2.971        5,929    65         3,125       6.296
``sustained +seed=19``   3.000      2.917        5,814    180        2,661       7.825
=======================  =========  ===========  =======  =========  ==========  ========

Programs 1 to 100 (``+test=sustained +seed=1`` to ``100``, with the bench
built as in section 2 at commit 01b780e) all pass. They read 3.000
validations per offered edge, 2.870 to 2.985 per window edge and 4.551 to
9.049 validations lost per squash, and their offered edges are 95.3% to
99.4% of the window. Program 87 is the lowest, 0.3 points above the bar of
95%.

4.1 Validations after a squash
------------------------------

The window-wide rate stays below three validations in every cycle because a
queue of 24 entries cannot carry them across a squash. Let a
mispredicted writeback be captured at edge W. Its flush is registered at W+2
and the squash from the next instruction is captured at W+3. The lookups of
the new path are accepted from W+3 on and may be written back from W+8, so the
15 writebacks captured at W+3 to W+7 must belong to instructions older than
the mispredicted one, whose entries were all written by edge W. An entry
validated at edge V was written at V-2 or earlier and can be allocated again
at V+2, so the 12 entries validated at W-1 to W+2 are also held at the
allocation edge W. Three validations in every cycle therefore need 27 entries
at that edge, and at least three validations are lost at every flush with
``QUEUE_DEPTH`` at 24. The core model does not reach that bound at every
squash, because the entries left over from younger instructions share the
queue and chains of flushes leave no time to rebuild the reserve. The
workload run loses 6.636 validations per squash on average
(``validation_loss_per_squash``), and 3 at an isolated squash at best. The
writebacks that find no entry there are not offered, so their edges leave
the capacity figure and count in ``unoffered_edges``.

In the workload run, for example, ROB index 408 is written back at edge 637
with a mispredicted value. ``fl_valid`` with ``fl_rob`` 408 is registered at
639 and the squash from 409 is captured at 640. The queue then holds 12
entries of instructions older than 409, which are validated at 640 to 643.
The three writebacks captured at 644 (ROB indices 233, 239 and 242) find no
entry, and the lookups accepted at 640 are written back from 645 on.

A deeper queue helps only at isolated flushes. The entries left for a refill
regrow by at most one a cycle, since four lookups arrive and three are
validated, so a second flush 9 edges after the first finds at most 4 more
than the first left. Holding three validations through such a pair needs
about 38 entries. Runs of the workload on a copy of the RTL and the bench
with ``QUEUE_DEPTH`` at 28 and at 32, which are not part of the design, gave a
mean of 2.971 and 2.979 validations per window edge over programs 1 to 25,
against 2.956 at 24.

The loss is a property of the queue depth, which the specification's size
estimate sets, and the VPU interface specification (section 13) states it
for the designers of the core. A depth of 27 entries is the least with which
three validations through a single flush are possible, within the accepted
range of 24 to 40. The queue depth is kept at 24, because depths of 28 and
32 still lost validations at the workload's squashes, two squashes 9 edges
apart need about 38 entries, and a deeper queue grows the outline past the
specification's die-area goal of 23,850 um\ :sup:`2`. Depths above 32 were
not run. Synthesized at a depth of 27, the block takes 11,947 um\ :sup:`2`
of cells, scan flops and macros, whose 2:1 die at 52% is
24,869 um\ :sup:`2`. Three validations are made in every edge between the
refills that follow squashes, and on every offered edge.

5 Release 1.2: validation counters
==================================

Release 1.2 adds the counters VALIDATIONS (0x2C) and UNMATCHED (0x30) of
the VPU interface specification (sections 7.2, 10 and 12). The testbench of
release 1.1 stays as it is, so that the frozen design keeps its sign-off.
The testbench of release 1.2 is the patch ``eco/0003-tb-counters.patch``,
which make applies with the RTL and model patches to the copy of the
sources. The runs and their plusargs are those of section 3, and no run
was added.

5.1 Reference and counter check
-------------------------------

The reference counts both events at writeback edge 2 with the rules of the
other counters. A writeback that the reference's search finds in the queue
adds to VALIDATIONS, and every other captured writeback adds to UNMATCHED.

Every run checks each sample of either counter against the reference's
events, as well as comparing the read data in every cycle. The sample is
the block's read data at the edge at which the data is registered. A sample
at edge t must equal the value left by the counter's previous sample, write
or reset, plus the writebacks of that event captured after that point and
up to edge t-3. After a sample at edge s, counting restarts with the
writebacks captured at s-2. After a write at edge w it restarts with the
written value and the writebacks captured at w-1, because the increment of
edge w is lost. After a reset it restarts from 0 with the writebacks
captured at R+1. A check between two samples of one counter is a rise
check, and its failure reads ``VALIDATIONS rose by N from edge s to edge t,
but the reference counts M writebacks captured at edges s-2 to t-3``.

Three more parts of the testbench changed with the counters, as listed below.

=========================  ==================================================
Part                       Change
=========================  ==================================================
Duty checker               accepts the writeback of an instruction that
                           retired with neither an early write nor a
                           writeback, which the specification allows
                           (section 7.2), and the writeback of a squashed
                           instruction only where a directed case declares
                           it
Model vectors              ``+vectors=FILE`` names the vector file; the
                           copy's design description gives the
                           ``model_vectors`` run the file that the patched
                           model writes into the copy at build time.
                           Without it the run reads the repository's file of
                           release 1.1 and leaves its 22 responses of SLVERR
                           at 0x2C and 0x30 to the bench's reference
Registers read back        the runs read back all twelve registers at their
                           end, except the workload and the sustained runs,
                           which read the ten of release 1.1 after draining,
                           so that their cycle counts stay those of release
                           1.1
=========================  ==================================================

5.2 Directed cases
------------------

The directed cases are folded into the ``axi`` and ``reset`` runs, since
sign-off takes twelve runs at most. Each case compares both counters, read
while no writeback is captured or in flight, with the count that the case
expects from its own stimulus. The cases are listed below.

======================  ====================================================  =========
Case                    Checks                                                Run
======================  ====================================================  =========
Address map             both counters answer OKAY to a read and a write,      ``axi``
                        with their reset values and byte strobes, and every
                        word address from 0x34 to 0xFC, 0x2D and 0x32 answer
                        SLVERR to a write and SLVERR with RDATA 0 to a read
Ports                   all 27 patterns of up to three writebacks, each       ``axi``
                        with an entry or without one (a lane that lost
                        bank 0), so each counter rises by 0 to 3 in a cycle
                        and every port counts in both
Full queue              four lookups that find 24 entries held, written       ``axi``
                        back as UNMATCHED, beside two validations in the
                        full queue
Retirement              a writeback one edge after the retirement that        ``axi``
                        freed its entry counts in UNMATCHED, and one at the
                        edge of its retirement in VALIDATIONS
Squash                  a writeback one edge after the squash of its          ``axi``
                        instruction counts in UNMATCHED, as a declared
                        breach of duty 3 (section 13)
Entries sent            four PCs trained on all banks, none sent with both    ``axi``
                        components disabled, then a hit, a flush, a
                        mismatch whose flush a squash of the next edge
                        masks, and an entry not sent (``predict_enable``
                        clear), all counted in VALIDATIONS
Stream                  160 edges of two validations and one unmatched        ``axi``
                        writeback each, with writes of 0xFFFFFFF0 and
                        0xFFFFFFF8 that wrap, writes under strobes, reads
                        and writes at edges of an increment, and a read and
                        a write meeting on VALIDATIONS
Sum of both             samples of both counters before and after 600 edges   ``axi``
                        of core traffic with conflicts, full queue and
                        squashes, taken while nothing is in flight, whose
                        rises add up to the writebacks captured (1,192)
Table walk              the lookups of R+126 and R+127 have no entry and      ``reset``
                        those of R+128 do, so their writebacks read 8
                        UNMATCHED and 4 VALIDATIONS
Reset in traffic        three resets in mid-traffic, two of them with a read  ``reset``
                        of one counter, which returns 0, and a write of the
                        other in the first cycle after the reset, and
                        samples 30 edges later that count the writebacks
                        of entries lost at the reset
Reset in a transfer     resets in each of 12 cycles of an AXI write and       ``reset``
                        read, which now reach both counters, and each
                        counter read as 0 afterwards
Test-mode reset         both counters written to 0xABCD0000 count from 0      ``reset``
                        after the resets through the bypass
Workload                each counter sampled every 200 edges of the window,   ``workload``,
                        29 rise checks each, and the run fails unless every   ``sustained``
                        rise equals the reference's count
======================  ====================================================  =========

The causes of a missing entry that the specification lists and the runs
cover are the lost bank, the full queue, the lookup during the table walk,
the retirement, the squash and the reset. A lookup killed in flight by a
squash belongs to a squashed instruction, whose writeback duty 3 forbids,
so that case is not run, and the squash case above breaks the duty on
purpose. Neither is a writeback of an instruction that was
never looked up.

5.3 Figures
-----------

The workload prints each counter's checked count as a figure of its own.
It is the sum of the reference's counts over the 29 rise checks, from the
first sample (edge 355 and 361) to the last, so it is smaller than the
window's validations of section 4. The values below are those of
``signoff run signoff/vpu_eco1.toml --only lock,design,bench`` on the copy
of commit bfb4766.

==================================  =======  ======================================
Figure                              Value    Meaning
==================================  =======  ======================================
``workload_validations_counted``    17,114   validations counted between the first
                                             and the last sample of VALIDATIONS
``workload_unmatched_counted``      294      unmatched writebacks counted between
                                             the first and the last sample of
                                             UNMATCHED
==================================  =======  ======================================

Every figure of section 4 reads as in release 1.1, ``cycles`` included. The
sustained runs print the same counts on a ``WORKLOAD:`` line (16,990 and
420, 17,234 and 178, 16,916 and 454 for programs 10, 11 and 19). The runs'
cycle counts change as listed below.

======================  =============  =============
Run                     Release 1.1    Release 1.2
======================  =============  =============
``workload``            6,253          6,253
``rules``               4,173          4,189
``review``              1,811          1,827
``reset``               2,748          2,979
``axi``                 2,351          5,369
``random +seed=1``      2,717          2,733
``random +seed=2``      2,722          2,738
``random +seed=3``      2,716          2,732
``model_vectors``       4,005          4,005
``sustained +seed=10``  6,255          6,255
``sustained +seed=11``  6,255          6,255
``sustained +seed=19``  6,251          6,251
======================  =============  =============

6 Release 1.4: THRESH reset
===========================

6.1 Testbench patch
-------------------

Engineering change 2 resets both confidence thresholds to 4. The change's
testbench patch sets the reference state's thresholds to 4, expects
0x00000404 where the ``reset`` run reads THRESH after a reset and after a
test-mode reset, and adds one training round where the directed ``rules`` and
``review`` runs train a PC until a component provides, since a component
now provides one confidence step later. The extra bench writes THRESH
itself before every lookup that it judges and is unchanged. The reference
model's tests that trained rows to confidence 3 use 4, and the one that
reads THRESH after a partial write expects 0x0704.

6.2 Figures
-----------

The workload's capacity figures are those of release 1.2, since every
eligible lookup allocates an entry whether it is sent or not. Fewer
predictions reach the threshold, fewer of them are wrong, and the workload
then has fewer flushes and squashes, so the window-wide figures move as
listed below. The values are the workload run's in the whole sign-off runs
of ``vpu_spare`` (run 24, release 1.2's copy) and ``vpu_eco2`` (run 25, the
change-2 copy).

====================================  ===========  ===========
Figure                                Release 1.2  Release 1.4
====================================  ===========  ===========
Lookups per cycle                     4            4
Validations per offered edge          3.000        3.000
Offered edges                         5,886        5,915
Validations per window cycle          2.951        2.964
Predictions sent                      7,466        7,323
Correct predictions                   7,237        7,124
Flushes                               45           36
Queue-full drops                      2,455        2,469
Validations lost per squash           6.636        5.972
``workload_validations_counted``      17,114       17,185
``workload_unmatched_counted``        294          230
Cycles                                6,253        6,253
====================================  ===========  ===========

7 Release 1.5: THRESH reset on speed grade 900
==============================================

Release 1.5 makes change 2 on the grade. Its copy of the sources takes the
same patches as release 1.4's change-2 copy, so the testbench, model and
extra bench are those of section 6, and only the clock period (1.111 ns)
and the port budgets of the grade's ``design.json`` differ. The bench
counts cycles, so its figures do not depend on the period: the workload run
in the whole sign-off run of ``vpu_g900_eco2`` (run 28) gave the figures of
release 1.4's column in section 6.2, each equal (offered edges 5,915,
validations per window cycle 2.964, queue-full drops 2,469, 17,185
validations and 230 unmatched writebacks counted in 6,253 cycles), with
lines, branches and both mutant groups at 100%. The grade's spare base
(run 27) runs the grade's copy, whose figures are release 1.2's column.
The function checks of the grade's change-2 copy are run by ``make
signoff`` only, not by CI (README, section 2).

8 Release 1.6: retirement of lookups in flight
==============================================

8.1 Testbench patch
-------------------

Engineering change 3 lets a retirement kill the lookups in flight that it
passes. The change's testbench patch (``eco/change3/0003-tb-retire-kill.patch``)
makes three changes, and the model's patch adds the same rule to the
reference model with seven tests of its own.

- The reference kills a lookup in stage 1 or 2 when the registered
  retirement's index is older than the lookup's, beside the squash kill, and
  counts the kills of each stage as events.
- The duty checker fails a retirement that passes a lookup accepted at its
  own capture edge or three or four edges before it (duty 6). Change 1's
  case of an entry freed by the retirement of the edge before now retires
  five edges after its lookups, one edge later than before, to keep it.
- The ``rules`` run ends with the directed cases of the fault. Two rounds
  look up a PC under ROB r, retire r two edges later with
  ``predict_enable`` clear, step the retirement on by 255 and 236 until r
  comes round, and look up a second PC under r, whose prediction VB is
  sent. The writeback of VA | VB must flush at M+7 with ``fl_rob`` = r and
  count in FLUSHES and not in HITS (wrong case), and that of VB must hit
  with no flush (right case). Seven predicted lookups at L and L+1 are then
  killed at both stages by a retirement at L+2: none sends an early write,
  and 24 lookups under younger indices afterwards fill the queue with only
  the 25th counted in QUEUE_FULL. A last case captures a squash and a
  retirement at one edge: of four lookups the retirement kills the oldest
  and the squash the two youngest. ``+test=retire_kill`` runs the same
  cases alone; it is not one of the twelve sign-off runs.

On the RTL of release 1.4 with the patched testbench the ``rules`` run fails
with 40 mismatches and 15 failed checks in the Poppy simulator: no flush and
a hit in the wrong case, a false flush in the right case, and early writes,
PREDICTIONS and QUEUE_FULL rising by 7 in the in-flight case. A copy of the
change-3 RTL whose stage-2 kill lets a squash hide the retirement fails the
squash case. Both sign-off configurations of the change plant the release-1.4
kill into their copy and require the bench to fail (``faults``). A copy of
the testbench that retires the squash case's lookups three edges after their
lookup is failed by the duty checker.

8.2 Figures
-----------

The kill changes none of the other runs: the core model never retires an
instruction less than seven edges after its lookup, so the workload, random,
sustained and model-vector runs give release 1.4's figures (section 6.2)
cycle for cycle, and the vector file of the patched model equals release
1.4's. Only the directed cases reach the kill, and the random core never
retires a lookup in flight.
