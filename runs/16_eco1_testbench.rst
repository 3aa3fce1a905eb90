.. ============================================================================
.. 16_eco1_testbench.rst
.. Testbench of engineering change 1 and its bad copies
.. ============================================================================

##########################################################
Run 16: testbench of engineering change 1
##########################################################

Release 1.2 adds the counters VALIDATIONS (0x2C) and UNMATCHED (0x30). The
testbench of release 1.1 stays frozen, and its change is the patch
``eco/0003-tb-counters.patch`` (VPU testbench and its runs, section 5),
first committed at bc894eb and completed at bfb4766. The patched copy of
commit bfb4766 was made with ``make
eco1-source`` in a folder of its own, which applies the RTL, model and
testbench patches in order. Sign-off's function checks were run on it with
``signoff run signoff/vpu_eco1.toml -D eco1_src=COPY -j 4``, once with
``--only lock,design,bench`` and once each with ``--only coverage`` and
``--only mutants``, each with its own output folder.

1 Before the change
===================

The frozen testbench, built with the simulator outside sign-off on the
patched RTL, failed 5 of its 12 runs (``axi``, the three ``random`` runs and
``model_vectors``). It expects SLVERR at 0x2C and 0x30, as release 1.1
answered, and the block now answers OKAY with the counter's value. The
``axi`` run printed the lines below.

::

  MISMATCH cycle 850 (after edge 851) s_axi_rresp: expected 0000000000000002, seen 0000000000000000
  CHECK FAILED cycle 853 (after edge 853): read of 2c did not return SLVERR
  MISMATCH cycle 858 (after edge 859) s_axi_bresp: expected 0000000000000002, seen 0000000000000000

2 Runs on the patched copy
==========================

Every check passed, and the workload's figures of release 1.1 are
unchanged. The report lines are below.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        15 of 15 items passed, 39 s
  figures: bench_lookups_per_cycle=4 bench_validations_per_cycle=3
        bench_validations_per_window_cycle=2.951 bench_offered_edges=5886
        bench_unoffered_edges=108 bench_queue_full_drops=2455
        bench_validation_loss_per_squash=6.636 bench_lookup_to_early_write_cycles=3
        bench_writeback_to_flush_cycles=2 bench_cycles=6253
        bench_workload_validations_counted=17114 bench_workload_unmatched_counted=294
  PASS  coverage     3 of 3 items passed, 39 s
  PASS  mutants      2 of 2 items passed, 120 s

The workload sampled each counter 30 times and checked 29 rises of each.
The twelve runs took 0.9 s of simulation together, when their command
lines were repeated, against the bound of 40 s. The table compares the
workload's figures of both releases.

=====================================  ============  ============
Figure                                 Release 1.1   Release 1.2
=====================================  ============  ============
``validations_per_cycle``              3.000         3.000
``validations_per_window_cycle``       2.951         2.951
``offered_edges``                      5,886         5,886
``unoffered_edges``                    108           108
``queue_full_drops``                   2,455         2,455
``validation_loss_per_squash``         6.636         6.636
``cycles``                             6,253         6,253
``workload_validations_counted``       not printed   17,114
``workload_unmatched_counted``         not printed   294
=====================================  ============  ============

Coverage read 100% of the 547 lines and 142 branches of the patched RTL.
The mutants were caught 30 of 30 and 20 of 20, although none of the 50
drawn lies in the new counter logic. The four bad copies of section 3 stand
in for that logic.

A second draw (``--seed 2``) was run as well. At bc894eb it left two
control mutants of release 1.1's logic alive, 18 of 20 caught. One held the
context enable of bank 2 at 1, and the runs did not disable both
components while bank 2 held a confident entry. Commit bfb4766 trains four
PCs, one a bank, and then looks them up with both components disabled,
which the ``axi`` run now catches (19 of 20). The other changes the update
of the write buffers' occupancy count in the training unit. No run was seen
to show it, and it was not studied further. It remains a survivor of that
draw, which sign-off does not take, and the bars of 26 of 30 and 14 of 20
are met in both draws.

::

  seed 2, bc894eb:  30 of 30 caught (2 equivalent), 18 of 20 caught (1 equivalent)
  seed 2, bfb4766:  30 of 30 caught (2 equivalent), 19 of 20 caught (1 equivalent)
        note: survivor 96 (control): vpu_train.sv:206: 'count[bank] <= count[bank] - 3'(drain[bank])
        + 3'(pushed[bank])' stuck at 1, in the logic of u_train.count

3 Bad copies of the RTL
=======================

Four further copies were made with ``make eco1-source`` in folders of their
own, with the testbench of bfb4766, and one line of each copy's RTL was
edited by hand. They are not
committed. ``signoff run signoff/vpu_eco1.toml -D eco1_src=COPY -j 2 --only
bench`` failed on each, as listed below.

==========================  ====================================  ===============
Copy                        Edit                                  Runs failed
==========================  ====================================  ===============
port 2 not counted          VALIDATIONS adds the matches of       12 of 12
                            ports 0 and 1 only
retirement cause missed     UNMATCHED skips writebacks older      1 of 12 (``axi``)
                            than the retirement index
0x30 read answers SLVERR    the read decode of 0x30 removed       12 of 12
one unmatched a cycle       UNMATCHED adds at most 1 per cycle    11 of 12
==========================  ====================================  ===============

The new checks failed as well as the comparison of the read data. The
copy without port 2 failed the workload's rise check, the port patterns and
the sum of both counters.

::

  CHECK FAILED cycle 554 (after edge 555): VALIDATIONS rose by 400 from edge 355 to edge 555,
        but the reference counts 600 writebacks captured at edges 353 to 552
  CHECK FAILED cycle 4075 (after edge 4075): VALIDATIONS and UNMATCHED rose by 958 together,
        but 1192 writebacks were captured
  CHECK FAILED cycle 4371 (after edge 4371): VALIDATIONS reads 6 after writebacks on ports 100,
        of which 100 hold entries, expected 7
  CHECK FAILED cycle 174 (after edge 174): VALIDATIONS reads 3 after the writebacks of R+126
        to R+128, expected 4

The copy that misses the retirement cause passed every run but ``axi``,
because no other run writes back an instruction after its retirement.

::

  CHECK FAILED cycle 4850 (after edge 4851): UNMATCHED rose by 0 from edge 4825 to edge 4851,
        but the reference counts 1 writebacks captured at edges 4823 to 4848
  CHECK FAILED cycle 4853 (after edge 4853): UNMATCHED reads 31 after a writeback after the
        retirement of its entry, expected 32

The copy whose read of 0x30 answers SLVERR failed the address map and every
sample of UNMATCHED.

::

  CHECK FAILED cycle 1205 (after edge 1205): read of 30 returned 00000000 with response 10,
        expected 00002468 with OKAY
  CHECK FAILED cycle 182 (after edge 182): UNMATCHED reads 0 after the writebacks of R+126 to
        R+128, expected 8

The copy that counts one unmatched writeback a cycle failed the workload's
rise check, because the workload leaves up to three writebacks a cycle
unmatched after each squash. Its ``rules`` run passed, since no edge of that
run captures more than one unmatched writeback.

::

  CHECK FAILED cycle 760 (after edge 761): UNMATCHED rose by 1 from edge 561 to edge 761,
        but the reference counts 3 writebacks captured at edges 559 to 758
  RUN workload seed 1: 6257 cycles, 60 mismatches, 26 failed checks, 0 duty violations
  BENCH FAIL

4 Not checked
=============

The ``model_vectors`` run reads the repository's vector file, which the
reference model of release 1.1 wrote, and leaves its 22 responses of SLVERR
at 0x2C and 0x30 to the bench's reference. The copy's own vector file,
written by its patched model, compared 39,106 outputs with no mismatch when
the run was given ``+vectors=`` with that file, outside sign-off. Sign-off
does not pass that plusarg yet. The simulation of the netlists (sign-off's
``gatesim``) was not run. The case of a writeback after the squash of its
instruction breaks duty 3 of the VPU interface specification (section 13),
which leaves the outputs undefined, while section 12 gives UNMATCHED as
the outcome. The ``axi`` run declares that one writeback and checks the
outcome of section 12.
