.. ============================================================================
.. 26_release_1_4.rst
.. Run 26: release 1.4, make signoff and the release runs
.. ============================================================================

####################
Run 26: release 1.4
####################

Release 1.4 is commit 08b74e2. Run 26 is ``make signoff THREADS=8`` in a
fresh clone of that commit with an empty build folder, followed in the same
folder by ``signoff run signoff/NAME.toml --release`` for ``vpu_spare`` and
``vpu_eco2``, one after the other.

=============================  ===============================  =============
Step                           Verdict                          Time
=============================  ===============================  =============
``make signoff``               SIGNOFF PASS ``vpu``,            138 minutes
                               ``vpu_eco1``, ``vpu_g900``,
                               ``vpu_spare`` and ``vpu_eco2``,
                               every own check, proof and
                               views check passing
Release run, ``vpu_spare``     SIGNOFF PASS, 30 passed          21 minutes
Release run, ``vpu_eco2``      SIGNOFF PASS, 30 passed          21 minutes
=============================  ===============================  =============

1 Releases 1.1 to 1.3 in the same make
======================================

The make first rebuilt release 1.1, applied engineering change 1 to it and
built speed grade 900. The three final DEFs are byte-identical to those of
run 23, and their sign-off runs compared every recorded figure.

::

  f44d899b70e020e8512493a31b0cbd82  build/flow/results/asap7/vpu/base/6_final.def
  425beb2dff1ed57aeebae2e6528a6469  build/flow/results/asap7/vpu/eco1/6_final.def
  bc81efcc342da8003a0b3ca4d10dfa53  build/g900/flow/results/asap7/vpu/g900/6_final.def
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_g900: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Spare cells and change 2
==========================

The spare stage and change 2 were then built on release 1.2's layout. Both
final DEFs are byte-identical to the working build's layouts of runs 24 and
25, whose whole sign-off runs wrote the recorded figures (the change's at 4
threads, this one at 8).

::

  7359b7e40f5d2a4dae9157e8184fb8c9  build/flow/results/asap7/vpu/spare/6_final.def
  5092ad59ad686b86013529bc865c1bb8  build/flow/results/asap7/vpu/eco2/6_final.def
  PASS  frozen       8 of 8 items passed, 171 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS spares: 57 clusters of the full mix, every unused input tied low,
       every unused output open, every standard cell within 15.0 um of each type
  PASS  frozen       14 of 14 items passed, 182 s
  SIGNOFF PASS vpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS masks: only M2 V1 V2 M3 V3 M4 changed, all allowed
  Verdict: EQUIVALENT (exit 0)
  PASS liberty: 2041 port arcs at the fast corner within 5 ps of the block

``make signoff-spare`` ran the own checks (layers, tracks, Vt, clock tree,
macro power, floorplan, spares), the four-state reset check and the scan
shift on the final netlist, and the equivalence proof against release
1.2's patched RTL, and every one passed. ``make signoff-eco2`` ran the same
checks with the spares that the change used named, the mask check, the
four-state reset check on the change-2 RTL and netlist, the scan shift, the
equivalence proof against the change-2 RTL and the five views checks of
release 1.4's views, and every one passed.

3 Release runs
==============

The release runs of ``vpu_spare`` and ``vpu_eco2`` in the same folder
judged the release bars, with nothing open, and compared every recorded
figure.

::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 After the release
===================

The commits after 08b74e2 change run records and documents, and the way
the Makefile redoes change 2's plan (c8144c4, 93c9418), which follows its
script's content and puts the edit step behind its start. ``make signoff``
was not repeated on them. In the working build a make of change 2 after
them redid the plan and the route once and gave the same final DEF
(5092ad59...), and a second make found it up to date.

CI passed in clean clones with an empty home folder, at 4 threads on
5e60ace (17 passed, 0 failed, 15.4 minutes beside a whole sign-off), and at
3 threads on 08b74e2 (19.6 minutes) and on 93c9418 (20.8 minutes), each
beside this run at 8 threads, 17 passed and 0 failed.
