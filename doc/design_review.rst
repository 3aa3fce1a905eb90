.. ============================================================================
.. design_review.rst
.. Review findings on the VPU plan and their coverage
.. ============================================================================

#################
VPU design review
#################

1 Review
========

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the hazards of the design itself. Only faults that
could be shown with a failing case were kept. Items DR-1 to DR-14 come from
that review. Items DR-15 to DR-17 come from a second review of the revised
plan, which looked at the duties of the core. Items DR-18 to DR-24 come from
a third review, of engineering change 1 (section 4), and items DR-25 to DR-29
from a fourth, of speed grade 900 (section 5). Every fix is now part of the
VPU architecture plan or the VPU interface specification, and those of the
fourth review also of the grade's scripts and sign-off configuration.

A serious item gives a wrong architectural result, loses function or misses
a sign-off target. A minor item harms no result but must be stated so that
the testbench and the reference model agree with the block.

2 Findings
==========

Testbench runs are named by their plusargs, and ``+test=random`` runs with
seeds 1 to 3. Layout runs are the first placement, the first route and the
sign-off run. The findings, their fixes and the runs that cover them are
listed below.

=====  ========  ==============================  ==============================  ========================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ========================
DR-1   serious   Only the provider was trained,  The queue entry keeps both      ``+test=rules``,
                 and a component provides only   candidates (216 bits), and      ``+test=model_vectors``
                 at its threshold, so a new PC   every component whose tag hit   (passed) 
                 with a constant stride never    is trained against its own
                 left confidence 0. The context  candidate. The context value
                 value was rewritten at every    changes only on install or on
                 validation, so it always        its own mismatch, and a tag
                 equalled the last value.        miss first lowers the resident
                                                 confidence.
DR-2   serious   At four lookups and three       A retirement input frees every  ``+test=workload``,
                 validations a cycle, one entry  entry older than the oldest     ``+test=rules``
                 a cycle is never validated.     unretired instruction. The      (passed) 
                 The queue fills with dead       core validates every
                 entries in about 40 cycles,     instruction that received an
                 and a reused ROB index later    early write.
                 matches a dead entry and
                 raises a false flush.
DR-3   serious   The release of the              The block drives ``axi_phase``  ``+test=axi``,
                 asynchronous reset falls on     from a ``core_clk`` register,   ``+test=reset``,
                 either of two core edges, so    with its own 625 ps budget,     sign-off run (passed) 
                 the phase of ``axi_clk`` can    and ``axi_clk`` runs through
                 move by 1.25 ns between resets  reset.
                 without any port showing it. A
                 master in the wrong phase has
                 0.25 ns where timing assumed
                 1.5 ns.
DR-4   serious   Three trainings a cycle over    Each bank buffer holds four     ``+test=rules``,
                 four banks lose 7.7% of         updates (about 1.3% lost at an  ``+test=workload``
                 updates with a buffer of two.   even spread). Drops are         (passed) 
                 Program order cannot be kept,   counted, and updates take
                 because a table row holds no    effect in validation order,
                 ROB index.                      lower port first.
DR-5   serious   A squash cannot stop ``ew_*``   Tags and ROB indices freed by   ``+test=review``,
                 or ``fl_*`` registered at its   a squash are not reused for     ``+test=rules``
                 own capture edge. If rename     two cycles, and the core        (passed) 
                 reuses the destination tag or   ignores ``ew_*`` and ``fl_*``
                 ROB index at once, the stale    of squashed instructions in
                 early write lands in a new      that window. A squash captured
                 instruction's register, or a    at the writeback's edge or the
                 flush names the new             next masks its flush.
                 instruction.
DR-6   serious   With writebacks allowed four    A writeback comes no earlier    ``+test=review``, duty
                 cycles after the lookup, the    than the early-write latency    asserted in every run
                 real writeback and a wrong      plus 2 (5 cycles), and the      (passed) 
                 early write can reach the       queue entry is written at edge
                 register file at the same       3 whatever that latency.
                 edge, and the wrong value can
                 become architectural.
DR-7   serious   The macros have no reset, so    After every reset a 128-cycle   ``+test=reset``,
                 after power-up a lookup reads   walk writes zeros to every      sign-off run (passed) 
                 unknown tags and the            row, with no prediction or
                 four-state simulation shows     training until it ends.
                 ``ew_valid`` unknown. A         ``axi_clk`` runs through
                 divider held in reset would     reset.
                 also stop ``axi_clk``, and the
                 AXI registers would never
                 reset.
DR-8   serious   Counters on ``axi_clk`` see     Registers and counters live on  ``+test=axi``,
                 only every other core cycle,    ``core_clk`` and are reached    ``+test=workload``
                 so flushes and lookups in the   over timed paths. A write wins  (passed) 
                 other cycles are lost.          over an increment at the same
                                                 edge, and counters wrap.
DR-9   serious   Clocking the macros 50 ps       The macro clock pins are        first route, sign-off
                 early spends the whole 80 ps    balanced with the registers,    run (passed) 
                 skew budget, and at FF the      and hold is met with delay
                 offset shrinks to about 30 ps   cells on the macro inputs,
                 while the macros' 50 ps hold    placed in the pin channels.
                 does not, so hold into the
                 macros fails.
DR-10  serious   Sign-off takes the macro power  The IR budget uses sign-off's   first placement,
                 from the Liberty clock-pin      own macro power with the extra  sign-off run (passed) 
                 energy (about 4.3 mW a macro)   setting unused. A script
                 and adds the extra macro        confirms that each macro
                 setting on top, so the planned  counts at 2 mW or more. The
                 24 mW of macro power was a      bank clocks are gated, M6 and
                 half to a third of what the IR  M7 run near their 20% caps and
                 check sees.                     M5 is widened.
DR-11  serious   With the macros south of the    At least three VDD and VSS      first placement,
                 north feed and one thin M5      pairs of M5 over each macro,    sign-off run (passed) 
                 strap each, the largest drop    multi-cut vias from V4 to V6,
                 sits at the south edge of the   and the drop judged at the
                 macro row, about 19 to 20 mV    macro pins on the first placed
                 before vias against 21 mV.      grid.
DR-12  serious   The outline was sized before    The outline is sized from the   first placement
                 the scan swap, which adds       netlist with the scan flops     (passed) 
                 0.073 square microns a flop,    counted.
                 so the placed design reads
                 about 56% instead of the
                 starting 52%.
DR-13  minor     With several instances of one   The behaviour is stated in the  ``+test=rules``,
                 instruction in flight, each     VPU interface specification,    ``+test=model_vectors``
                 lookup reads the row as last    section 8.2, and the reference  (passed) 
                 written, so the stride learned  model follows it.
                 is the distance between
                 updates, not between
                 instances.
DR-14  minor     The plan claimed two spare      Covered by DR-6. The queue      ``+test=review``
                 cycles on the lookup path, but  write stays at edge 3, and the  (passed) 
                 a writeback allowed at edge 4   writeback distance moves with
                 would miss a queue entry        the early-write latency.
                 written later than edge 3.
DR-15  serious   The core retires an             The core retires such an        ``+test=review``,
                 instruction that received a     instruction and any younger     ``+test=random``
                 wrong early write, with         one only after sampling         (passed) 
                 younger instructions that used  ``fl_*`` for its writeback, at
                 it, before it samples the       edge 3 of the writeback, so
                 flush for its writeback. The    the covering retirement is
                 flush then comes after the      captured at edge 4 or later.
                 wrong value has become
                 architectural.
DR-16  serious   If the core squashes from       The instruction named by        ``+test=review``
                 ``fl_rob`` and replays the      ``fl_rob`` completes with its   (passed) 
                 flushed instruction while       written-back value and is not
                 training is disabled (or its    replayed. The core squashes
                 update was dropped), the        from ``fl_rob`` + 1.
                 replay reads the unchanged
                 row, is predicted wrong again
                 and flushes again, without
                 end.
DR-17  serious   A reset of the block in         Asserting ``rst_n`` while the   ``+test=reset``,
                 mid-traffic empties the queue.  core runs requires the core     ``+test=random``
                 Early-written instructions      reset as well, or a squash of   (passed) 
                 still in flight then match no   every unretired early-written
                 entry at writeback, and a       instruction and all younger
                 wrong early write retires       ones before any of them
                 without a flush.                retires. The minimum reset
                                                 length and the port behaviour
                                                 in reset are specified.
=====  ========  ==============================  ==============================  ========================


3 Coverage status
=================

Every testbench run named above passed in the whole sign-off runs of runs
03 and 04, and the layout figures come from those runs and the project's own
checks on the same layouts. DR-11 was open in run 03 (3.79% on VDD and 4.56%
on VSS at the macro row) and passed in run 04 after the grid change (2.54%
and 2.49%). The runs that cover the duties of the core
(DR-5, DR-6 and DR-15 to DR-17) also assert those duties on the stimulus, so
that a testbench that breaks a duty fails instead of hiding the case.


4 Engineering change 1
======================

Release 1.2 adds the VALIDATIONS and UNMATCHED counters as an engineering
change on the routed database of release 1.1 (VPU architecture plan, section
12). The third review read the requirements, the plan with that section and
the interface specification as built, and looked for faults of all three
kinds in the change. Its findings are listed below with their fixes and the
runs that cover them. Model tests are those of the reference model patched
by ``eco/0002-model-counters.patch``, and testbench runs are those of the
bench patched for the change.

=====  ========  ==============================  ==============================  ================================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ================================
DR-18  serious   VALIDATIONS rises by about      The counter is not the figure.  ``+test=workload`` counter
                 17,688 over the workload        The workload checks the         checks; model test of the
                 window. Over the window's       counter's rise between two of   counts per edge (passed)
                 5,994 edges that reads 2.951    its samples against the
                 and misses the goal, and over   reference's count over the
                 the 5,886 offered edges it      same capture edges, and keeps
                 reads 3.005, more than three    the figure over offered edges.
                 ports can compare. AXI samples
                 the counter at most once every
                 six edges, so it cannot be
                 narrowed to offered edges.
DR-19  serious   VALIDATIONS sampled at edges    Each counter is checked         ``+test=workload`` counter
                 102 and 1,102 and UNMATCHED at  against the reference over its  checks; ``+test=axi`` sum test;
                 108 and 1,108 cover different   own sample edges. The sum rule  model test of the sum between
                 capture edges. A squash         is checked only in a directed   quiet samples (passed)
                 captured at 1,100 puts three    test whose samples fall while
                 or more unmatched writebacks    no writeback is in flight
                 into the second window only,    (interface specification,
                 so the sum equals the captures  section 12).
                 of no window.
DR-20  serious   UNMATCHED also counts lanes     UNMATCHED is specified as       ``+test=workload`` counter
                 lost to bank conflicts and a    every writeback without an      checks; model tests of each
                 full queue, entries retired     entry, with its causes listed   cause and of a squash or
                 first and lookups before the    (interface specification,       retirement at the writeback's
                 walk ended. 100 squashes of     section 7.2). The loss after    edge (passed)
                 6.6 and 700 unsquashed          squashes is read from it only
                 conflict lanes read 13.6 a      after the walk, over an
                 squash, and UNMATCHED less      interval in which
                 BANK_CONFLICTS reads 3.6.       BANK_CONFLICTS and QUEUE_FULL
                                                 do not rise.
DR-21  serious   The routed database is filled,  Fill is removed only where the  ECO stage figures (639 fillers
                 so every free site holds a      new cells go and the gaps are   removed, 405 added); frozen and
                 filler and the new cells find   filled again at the end.        goals checks of the ECO
                 no site. The fillers removed    Sign-off's frozen check leaves  sign-off runs 17 and 18
                 and added again break a         filler cells out and refuses
                 ``[frozen]`` placement table,   an ``except`` pattern that
                 and cell goals set from the     matches no change, so only the
                 logic alone fail.               new registers are listed, and
                                                 the goals' bounds allow for
                                                 the fillers.
DR-22  minor     The plan let new flops join     No change needed. Synthesis     synthesis of the patched RTL
                 the clock gates of their        infers about 735 clock gates    (no gate on a new register);
                 domain, but the only            on enabled registers, and the   equiv and rtl checks of the ECO
                 instantiated ``core_clk``       new counters get the gates      sign-off runs 17 and 18
                 gates clock the macros or make  that synthesis of the patched
                 ``axi_clk``, so a counter bit   RTL infers: none, since they
                 there would miss increments.    load in every cycle like the
                                                 seven counters of release 1.1.
                                                 The plan says so.
DR-23  minor     The specification said that an  The specification describes     ``+test=axi`` responses at
                 unmatched writeback counts      release 1.2 in those sections,  0x2C, 0x30 and 0x34; model test
                 nowhere (7.2), listed 0x2C to   with 0x34 to 0xFC unmapped,     of the register responses
                 0xFC as unmapped (10.1) and     and states what release 1.1     (passed)
                 called the writebacks of        answered at 0x2C and 0x30
                 conflicting lanes ignored       (section 10.1).
                 (12), so a testbench written
                 from it expects SLVERR at
                 0x2C.
DR-24  minor     The changed layout was proved   Sign-off's RTL check and the    rtl check of the ECO sign-off
                 only against a new synthesis    equivalence proof compare the   runs 17 and 18; ``make
                 of the patched RTL, so a wrong  changed layout with the         equivalence-eco1``
                 synthesis of the patch would    patched RTL itself, with        (EQUIVALENT)
                 pass.                           ``scan_en`` and ``test_mode``
                                                 at 0.
=====  ========  ==============================  ==============================  ================================

The model tests are ``test_validations_and_unmatched_per_edge`` (DR-18),
``test_counter_sum_between_quiet_samples`` (DR-19),
``test_unmatched_causes`` and
``test_validation_with_squash_or_retirement_of_the_same_edge`` (DR-20), and
``test_register_responses`` (DR-23). All 38 model tests pass on the copy
built from the patches in order (``make model-test-eco1``), whose model
writes the copy's own vector file. The testbench's counter checks and
directed cases, and the bad copies that each of them fails, are given in the
testbench document, section 5, and in run record 16. The ECO sign-off runs
are those of run records 17 and 18.


5 Speed grade 900
=================

Speed grade 900 lays out the function of release 1.2 again for a core clock
of 1.111 ns, in the outline and with the pins and macro places of release
1.2 (VPU architecture plan, section 16). The fourth review read the
requirements, the plan with that section, the draft limits of the grade and
the block as built, and looked for faults of all three kinds in the grade.
It found none in ordinary operation or mode changes. Its findings are listed
below with their fixes and the runs that cover them.

=====  ========  ==============================  ==============================  ================================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ================================
DR-25  serious   The floorplan script sizes the  The grade's outline script      Sign-off's frozen ``ports``,
                 core from the netlist at 52%    (``floorplan_outline.tcl`` in   ``pins``, ``pin_order`` and
                 and keeps release 1.2's 387     ``g900/flow``) takes the die    ``outline`` on ``vpu_g900``;
                 rows only from about 11,326 to  from the DIEAREA of release     floorplan log of run 21 (die 0 0
                 11,384 um2, so a new synthesis  1.2's final DEF and the core    217.620 108.810, core 4.320
                 near 11,390 um2 takes 388 rows  from the extent of its rows,    2.160 213.300 106.650)
                 (218.16 x 109.08 um) and fails  without sizing.
                 the frozen outline, pin and
                 pin-order checks.
DR-26  serious   The floorplan check holds the   The grade's ceiling is 52.5%    Floorplan check of run 21
                 starting utilization to 52%     of the fixed core, about 130    (52.25%); the floorplan
                 within 0.5 points, in CI too,   um2 above release 1.1's         check's bad case of the grade,
                 so a grade netlist between      netlist. Speed is bought first  ``floorplan_bad_g900`` at 52.76%,
                 52.5% and the 53% that the      with threshold voltage, then    in CI (rejected)
                 plan allowed fails every        with sizing after the
                 landing, and widening the       floorplan check, and a netlist
                 check would relax the           above the ceiling stays open
                 requirement.                    in ``signoff/pending`` with
                                                 its figure.
DR-27  minor     ``[frozen]`` has no item for    ``[frozen]`` keeps ``ports``,   The floorplan check of the
                 macro places, and its           ``pins``, ``pin_order`` and     grade in ``make signoff-g900``;
                 ``placement`` item compares     ``outline``. The floorplan      its bad case with a moved, a
                 every start cell, which a new   check's ``--macros-def``        mirrored and a renamed macro
                 layout renames and moves.       option proves each macro's      (rejected)
                                                 name, place and orientation
                                                 against release 1.2's final
                                                 DEF.
DR-28  minor     The plan listed a compare       Such a change is a retiming.    No RTL change was needed: the
                 moved to the inputs of its      It is listed under              grade met 1.111 ns with
                 register among the changes      ``[[retimed]]`` in the grade's  release 1.2's RTL (run 22), so
                 that keep next-state            sign-off configuration with     no ``[[retimed]]`` entry exists
                 functions, but the register     its reason and is covered by    and none was tested.
                 then holds the result, so the   the testbench.
                 register-by-register proof
                 fails.
DR-29  minor     The frozen ``func.sdc`` and     Every constraint file that      Run 21 (the flow's constraints
                 ``flow.sdc`` create             synthesis, layout, the timing   create ``core_clk`` at 1111 ps,
                 ``core_clk`` at 1.25 ns and     reports and the views read has  and placement timing reads
                 source the budgets and the      a grade version in              ``g900/constraints/func.sdc``);
                 ``rst_n`` bound in ps, so with  ``g900/constraints``            sign-off's ``sdc`` check on
                 grade files for ``func`` and    (``func.sdc``, ``flow.sdc``,    ``vpu_g900``
                 ``shift`` only, placement, the  ``shift.sdc``,
                 clock tree and repair run at    ``common.tcl``), with the
                 1.25 ns.                        reset bound at one grade
                                                 period. The flow reads
                                                 ``g900/flow/config.mk``, and
                                                 the Makefile passes the
                                                 grade's folder
                                                 (``CONSTRAINTS``) to the
                                                 timing reports, the ECO's hold
                                                 timing, the views and the
                                                 clock tree check.
=====  ========  ==============================  ==============================  ================================

The floorplan log of run 21 reads the die and core of DR-25, and its
floorplan check 52.25% of the fixed core with the 12 macros at release
1.2's places. The flow's constraints and placement timing of the same run
are those of DR-29, and sign-off's early run on its placed design passed
the ``sdc`` check. The grade's bad floorplan case fails the floorplan check
with the utilization, moved, mirrored, renamed and missing macro messages
that CI expects. The whole sign-off run of the grade's first layout (run
22) passed the frozen and ``sdc`` checks, and the floorplan check with the
macro places passed in the same ``make signoff-g900``.

6 Spare cells and engineering change 2
======================================

Release 1.4 adds spare cells to release 1.2's routed layout and then makes
engineering change 2, the THRESH reset of 0x00000404, on that layout in
metal alone (VPU architecture plan, sections 17 and 18). The fifth review
read the requirements, the plan with those sections and the block as built,
and worked the change's patches, the spare mix, the routing of the tie and
change nets and the hand-off through the build. Its findings are listed
below with their fixes and the runs that cover them.

=====  ========  ==============================  ==============================  ================================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ================================
DR-30  serious   Change 2's patches placed in    Change 2's patches stand in     Release run 26: releases 1.2
                 ``eco/`` are picked up by the   ``eco/change2/`` and are        and 1.3 rebuilt with run 23's
                 Makefile's ``eco/*.patch``,     applied after ``eco/*.patch``   final DEFs, and ``vpu_eco1``
                 which builds release 1.2's and  only for the change-2 copy.     and ``vpu_g900`` passed
                 the grade's copies. Release     Releases 1.2 and 1.3 keep       ``equiv``; the change-2 copy's
                 1.2's ``files.synth`` then      reading ``eco/*.patch``.        bench reads 0x00000404 after
                 resets THRESH to 0x404 while                                    reset (``check-function-eco2``
                 its layout keeps 0x303, and                                     in CI)
                 release 1.3 is laid out again.
DR-31  serious   A spare flop with its clock     The mix holds no flop. A        Spare check of run 24 (13 cell
                 and data tied fails the clock   change that needs a register    types per cluster, none a
                 tree check, the scan group of   needs base masks.               flop); sign-off's ``clocks``
                 the floorplan check and the                                     and the own clock tree, scan
                 scan shift check, and a flop                                    shift and floorplan checks on
                 clocked later by a metal                                        ``vpu_spare`` (run 24)
                 change sits outside every
                 chain.
DR-32  serious   Routed as change 1 was, the     The change's nets are routed    ``vpu_eco2`` in run 25: frozen
                 router moves untouched          with every other net held as    ``base_layers`` and ``layers``
                 neighbours and clock trunks     special wiring, on M2 to M4     (V4 to M7; M1 with the
                 (about 270 nets in change 1),   only, and spliced into the      change's own nets excepted)
                 so ``[frozen] layers`` fails    database.                       unchanged, ``nets_rerouted``
                 on V4 to M7, and so does a                                      20 against a bound of 20, and
                 bound on nets rerouted from                                     the mask check (only M2 to M4
                 the change's own nets.                                          and V1 to V3 differ in the GDS)
DR-33  serious   Tie nets routed incrementally   The tie nets are routed the     ``vpu_spare`` in run 24:
                 move neighbours near the macro  same way, so no release wire    ``nets_rerouted`` 57 (the tie
                 inputs, where FF hold has       moves and no hold repair        nets), frozen ``netlist``,
                 6.6 ps of margin, and a hold    follows. A run that loses       ``placement`` and
                 ECO then adds cells outside     timing fails, and the next      ``clock_tree`` unchanged,
                 ``spare_*``.                    plans its goals again.          setup 105.9 ps and hold 6.6 ps
                                                                                 as in release 1.2
DR-34  minor     A 20 um pitch with about 45     Each region gets the fewest     Spare check of run 24: every
                 clusters leaves cells in the    clusters that keep it within    type within 14.39 um of every
                 33.6 um pin channels and the    14 um of a centre, 57 in all,   standard cell (limit 15 um);
                 band about 17.5 um from a       and the goal on cells added     ``cells_added`` 741 against
                 cluster.                        comes from that grid.           741
DR-35  minor     A non-inverting 2:1 select      The plan states any two-input   Not exercised by a change: the
                 needs an inverter, an AOI22     function from at most two       spare check of run 24 counts
                 and a second inverter, so it    cells and a 2:1 select from     two inverters and an AOI22 in
                 takes three cells, not two.     three.                          every cluster, which such a
                                                                                 select needs
DR-36  minor     Only change 2's layout goes on  Release 1.4's views come from   ``make signoff-eco2`` builds
                 the die, and views of           ``vpu_eco2``; ``vpu_spare`` is  the views from ``vpu_eco2``
                 ``vpu_spare`` would describe a  the base only.                  and passes their five checks
                 THRESH reset of 0x303 that no                                   (run 26); no views target
                 release-1.4 part has.                                           reads ``vpu_spare``
=====  ========  ==============================  ==============================  ================================

7 Speed grade 900 with spare cells and engineering change 2
===========================================================

Release 1.5 applies the spare stage and change 2 of release 1.4 to the
grade's routed layout, release 1.3 (VPU architecture plan, section 19). The
sixth review read the requirements and the plan's section on the grade
with the sections on spare cells and change 2. Its minor findings are
listed below with their fixes and the runs that cover them.

=====  ========  ==============================  ==============================  ================================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ================================
DR-37  minor     A change copy with only the     Both grade configurations read  ``vpu_g900_spare`` reads the
                 period replaced keeps a         a ``design.json`` with period   grade copy's ``design.json``
                 1.25 ns target, so              and target at 1.111 ns; the     and release 1.3's synthesis,
                 ``vpu_g900_eco2`` would be      spare base's ``files.synth``    ``vpu_g900_eco2`` the change
                 judged 139 ps looser than its   is release 1.3's synthesis,     copy's (period and target
                 limit, and the spare base's     change 2's the grade's change   1.111 ns) and the grade's
                 ``files.synth`` was not named.  synthesis.                      change synthesis; both whole
                                                                                 runs pass ``sdc``, ``slack``
                                                                                 and ``equiv`` (runs 27, 28,
                                                                                 29)
DR-38  minor     The change's own nets under     The mask check, which fails on  ``make check-mask-changes`` in
                 ``except`` leave the whole      any layer but M2 to M4 and V1   ``vpu_g900_eco2``'s sign-off
                 ``layers`` item for them, so a  to V3, stands for M1 and V4 to  target (runs 28, 29): only
                 change net on V4 or M5 would    M7 on those nets.               M2, M3, M4, V1, V2 and V3
                 pass ``frozen``.                                                differ from the grade's spare
                                                                                 GDS; its bad case (M1 and M5
                                                                                 changed) fails in CI
DR-39  minor     A shared-script edit may        Every output of releases 1.1    ``make compare-outputs`` of
                 change release 1.4's GDS,       to 1.4 (final DEF, netlist,     the release build against a
                 views or the lists behind       SPEF, the lists that a later    build of commit 761b1d7 (run
                 ``vpu_eco2``'s ``except`` and   stage reads, views, each GDS    29): 88 files the same, each
                 goals, and release 1.3 is not   mask by mask) is compared       GDS mask by mask; its bad case
                 upstream of release 1.4.        before and after.               fails in CI
DR-40  minor     Taps are buffered only where    Every reset tap longer than     Change 2's plan on the grade
                 two corrections share a reset   5 um goes through a spare       (run 28); ``make eco2-taps``
                 net, but a single unbuffered    buffer at the cluster nearest   gives the slack through each
                 45 um tap near the grade's      the tapped net; the record      tapped net, of its endpoints
                 worst slack fails the 444 ps    gives the slack of each tapped  and to ``fl_valid`` before
                 ``fl_*`` budget.                net's endpoints before and      and after (record 28)
                                                 after.
=====  ========  ==============================  ==============================  ================================

8 Engineering change 3
======================

Release 1.6 makes a retirement kill the lookups in flight that it passes
(VPU architecture plan, section 20). The fault that it mends was found by
running a directed sequence against release 1.4, and is kept below as
DR-41. The seventh review read the requirements, the plan with its section
20, the interface specification as changed and the change's RTL patch and
layout script, and worked cases through them. Its findings are DR-42 to
DR-48. The fault, the findings, their fixes and the runs that cover them
are listed below.

=====  ========  ==============================  ==============================  ================================
ID     Severity  Failing case                    Fix                             Covered by
=====  ========  ==============================  ==============================  ================================
DR-41  serious   A lookup of ROB r at L, a       A retirement kills the lookups  Directed cases of the ``rules``
                 retirement passing r at L+2     accepted one and two edges      run (wrong and right case,
                 and steps below 256 until r is  before its capture whose index  seven lookups killed at both
                 reused: the entry of r was      it passes, in stages 1 and 2    stages) fail on release 1.4
                 written at L+3, after the       of each bank (change 3).        and pass on the change-3 copy;
                 retirement acted, and stays.                                    the planted fault of
                 The new lookup of r gets a                                      ``vpu_eco3`` and
                 second entry, the AND-OR read                                   ``vpu_g900_eco3`` must fail
                 merges them, and a wrong                                        the bench; the model's tests of
                 early write counts as a hit or                                  the retired index
                 a right one flushes.
DR-42  serious   A retirement captured at T      Duty 6 keeps a retirement from  The bench's duty check fails a
                 passes a lookup accepted at     passing a lookup accepted at    retirement three or four edges
                 T-3: its early write is         T, T-3 or T-4; the entry of     after a lookup (seen on a
                 registered at T, the entry is   one accepted at T-5 or earlier  changed copy of the bench);
                 freed at T+1 and the writeback  is freed at T+1.                change 1's retirement case
                 finds none, so a wrong                                          moved to T-5; the model's
                 predicted value stays in the                                    vector check holds the duty
                 register file unchecked. At                                     
                 T-4 the core sees the early                                     
                 write 55 ps before it must                                      
                 drive the retirement.                                           
DR-43  minor     QUEUE_FULL counted "an          QUEUE_FULL counts a lookup      Directed case of seven killed
                 eligible lookup that got no     that asked for an entry and     lookups and one past the
                 entry", which a killed lookup   got none (sections 5.4, 10.3).  depth: QUEUE_FULL rises by 1
                 also is.                                                        
DR-44  minor     The script moved every reader   Readers behind buffers that     The grade's bank 1 keeps its
                 of ``valid_2``'s QN but an SI   feed only the scan chain stay   link on the plain QN
                 pin behind the kill, so a scan  on the plain QN, and a buffer   (``readers_moved`` 5); scan
                 link carried by a hold buffer   that feeds both stops the       shift through every chain of
                 would shift the killed value.   script.                         both layouts
DR-45  minor     Only directed cases reach the   A directed case with a squash   It fails on that mutant; the
                 retirement kill, and none has   and a retirement kill at one    random core never retires a
                 a squash at the same edge, so   edge.                           lookup in flight, which stays
                 a kill in which the squash                                      open
                 hides the retirement would                                      
                 pass.                                                           
DR-46  minor     The integration notes' short    The rule is added there.        Document only
                 list of duties lacked the                                       
                 retirement's edges.                                             
DR-47  minor     The THRESH table stopped at     Release 1.6's layouts are       Document only; the ``reset``
                 release 1.5.                    listed.                         run reads 0x00000404
DR-48  minor     R named both the reset's edge   The retirement's edge is T.     Document only
                 and the retirement's in                                         
                 sections 6, 12 and 13.                                          
=====  ========  ==============================  ==============================  ================================
