.. ============================================================================
.. 23_release_1_3.rst
.. Run 23: release 1.3, make signoff and the release runs
.. ============================================================================

####################
Run 23: release 1.3
####################

Release 1.3 is commit 29412cb. Run 23 is ``make signoff THREADS=8`` in a
fresh clone of that commit with an empty build folder, followed in the same
folder by ``signoff run signoff/NAME.toml --release`` for ``vpu``,
``vpu_eco1`` and ``vpu_g900``, one after the other.

=============================  ===============================  =============
Step                           Verdict                          Time
=============================  ===============================  =============
``make signoff``               SIGNOFF PASS ``vpu``,            87 minutes
                               ``vpu_eco1`` and ``vpu_g900``,
                               every own check, proof and
                               views check passing
Release run, ``vpu``           SIGNOFF PASS, 29 passed          17 minutes
Release run, ``vpu_eco1``      SIGNOFF PASS, 30 passed          20 minutes
Release run, ``vpu_g900``      SIGNOFF PASS, 30 passed          20 minutes
=============================  ===============================  =============

1 Releases 1.1 and 1.2 in the same make
=======================================

The make first rebuilt release 1.1 and applied engineering change 1 to it.
Both final DEFs are byte-identical to those of run 18, and their sign-off
runs compared every recorded figure.

::

  f44d899b70e020e8512493a31b0cbd82  build/flow/results/asap7/vpu/base/6_final.def
  425beb2dff1ed57aeebae2e6528a6469  build/flow/results/asap7/vpu/eco1/6_final.def
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off of ``vpu`` and ``vpu_eco1`` now also runs the extra bench of
record 20 in the coverage and mutant checks, and both passed.

2 Speed grade 900
=================

The grade was then synthesized, placed and routed in its own folder from
release 1.2's final DEF, with the same figures as run 22. Its final DEF is
byte-identical to run 22's layout in the working build.

::

  Floorplan: die 0.000 0.000 217.620 108.810, core 4.320 2.160 213.300 106.650 um
  Floorplan: used 11383.9 um2, utilization 52.13% of the fixed core
  floorplan: 8 passed, 0 failed
  bc81efcc342da8003a0b3ca4d10dfa53  build/g900/flow/results/asap7/vpu/g900/6_final.def
  PASS  frozen       4 of 4 items passed
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_g900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  Verdict: EQUIVALENT (exit 0)

Every own check of the three layouts passed (layers, tracks, SLVT, clock
tree, macro power, floorplan, the four-state reset check of the netlists and
of the patched and grade RTL, the scan shift through every chain), both
equivalence proofs passed, and the five views checks passed on each layout.
The log holds no FAILED line.

3 Release runs
==============

The three release runs passed every check with nothing open, and gave the
figures of the sign-off runs of the make.

::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_g900: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run does not count the extra bench, so its coverage and mutant
bars rest on the main bench alone, which reaches them in each
configuration (record 20).

4 After the release
===================

CI on the release commit, in a clean clone with an empty home folder and 4
threads beside run 23, gave 15 passed, 0 failed in 13.1 minutes; on commit
9837ef2, alone with 8 threads, it took 9.1 minutes. Commit 37bcd20, after
the release, adds the ECO's start as a prerequisite of the ECO stage of
engineering change 1 (a reused build could skip that stage), and commit
789637c lists the grade copy's inputs once and moves a comment; neither
changes a recipe. In the working build a make of the three layouts on
789637c found them up to date and rebuilt nothing. ``make signoff`` was not
repeated on them. CI on 789637c, in a clean clone with an empty home folder
and 8 threads, gave 15 passed, 0 failed in 8.5 minutes.
