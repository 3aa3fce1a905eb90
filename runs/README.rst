.. ============================================================================
.. README.rst
.. Table of layout runs and their records
.. ============================================================================

####
Runs
####

Each layout run that decided something has a short record in this folder.
The table gives the stage that each run reached and its main figures. Slack
figures are at the SS corner in the ``func`` mode, from the flow's own timing
report unless the record names the sign-off run. Area is the core.

====  ========  =========================  =========  ======  ========  ========  ======  ==============  =============================
Run   Commit    Stage reached              WNS (ps)   TNS     Hold      Overflow  DRC     Core (um)       Record
====  ========  =========================  =========  ======  ========  ========  ======  ==============  =============================
01    dbd8b23   detailed placement         +80.9      0       +15.8     n/a       n/a     222.9 x 112.3   ``01_first_placement.rst``
02    bbf0ca1   GDS, whole sign-off        +50.6      0       +1.8      45        0       211.7 x 105.8   ``02_first_route.rst``
03    140fcf2   whole sign-off, OPEN       +50.6      0       +1.8      45        0       211.7 x 105.8   ``03_whole_signoff.rst``
04    ae8cc52   whole sign-off, FAIL       +62.8      0       -0.135    102       0       211.7 x 105.8   ``04_grid_fix.rst``
05    ae8cc52   study on run 04            n/a        n/a     n/a       n/a       n/a     211.7 x 105.8   ``05_hold_correlation.rst``
06    26efef1   GDS, partial sign-off      +31.4      0       -1.18     143       0       209.0 x 104.5   ``06_outline.rst``
07    381e77e   GDS with ECO               +75.9      0       +3.04     1,113     0       209.0 x 104.5   ``07_eco_extraction.rst``
08    bfdc5dd   whole sign-off, FAIL       +105.1     0       +2.44     155       0       209.0 x 104.5   ``08_chain_order.rst``
09    3d1f18e   make signoff, OPEN         +105.1     0       +2.44     155       0       209.0 x 104.5   ``09_clean_signoff.rst``
10    4ff21b7   whole sign-off, OPEN       +105.9     0       +6.58     155       0       209.0 x 104.5   ``10_hold_after_slew.rst``
11    64b1f90   make signoff, release      +105.9     0       +6.58     155       0       209.0 x 104.5   ``11_release.rst``
12    01b780e   bench study, no layout     n/a        n/a     n/a       n/a       n/a     n/a             ``12_validation_capacity.rst``
13    2eb5731   views study on run 11      n/a        n/a     n/a       n/a       n/a     209.0 x 104.5   ``13_liberty_views.rst``
14    c1b6af3   make signoff, PASS         +105.9     0       +6.58     155       0       209.0 x 104.5   ``14_release_1_1.rst``
15    305c37d   make signoff, release      +105.9     0       +6.58     155       0       209.0 x 104.5   ``14_release_1_1.rst``
16    bfb4766   bench study, no layout     n/a        n/a     n/a       n/a       n/a     n/a             ``16_eco1_testbench.rst``
17    cf28149   ECO, partial sign-off      +105.9     0       +6.58     48 incr.  0       209.0 x 104.5   ``17_eco1_layout.rst``
18    323f2ea   make signoff, release      +105.9     0       +6.58     48 incr.  0       209.0 x 104.5   ``18_release_1_2.rst``
19    c7f67cb   make signoff, PASS         +105.9     0       +6.58     48 incr.  0       209.0 x 104.5   ``18_release_1_2.rst``
20    36bbfae   bench study, no layout     n/a        n/a     n/a       n/a       n/a     n/a             ``20_extra_bench.rst``
21    b72e4bd   grade 900, placement       +37.0      0       -11.8     n/a       n/a     209.0 x 104.5   ``21_g900_first_placement.rst``
22    b72e4bd   grade 900, sign-off PASS   +43.7      0       +7.20     171       0       209.0 x 104.5   ``22_g900_first_layout.rst``
23    29412cb   make signoff, release      +105.9     0       +6.58     48 incr.  0       209.0 x 104.5   ``23_release_1_3.rst``
24    c97d425   spares, sign-off PASS      +105.9     0       +6.58     0 held    0       209.0 x 104.5   ``24_spare_cells.rst``
25    ec2ad58   change 2, sign-off PASS    +105.9     0       +6.58     0 held    0       209.0 x 104.5   ``25_eco2.rst``
26    08b74e2   make signoff, release      +105.9     0       +6.58     0 held    0       209.0 x 104.5   ``26_release_1_4.rst``
27    c33d723   grade spares, sign-off     +43.7      0       +7.20     0 held    0       209.0 x 104.5   ``27_g900_spare.rst``
28    87d192f   grade change 2, sign-off   +43.7      0       +7.20     0 held    0       209.0 x 104.5   ``28_g900_eco2.rst``
29    87d823b   make signoff, release      +43.7      0       +7.20     0 held    0       209.0 x 104.5   ``29_release_1_5.rst``
30    aefdf2e   change 3, sign-off PASS    +78.9      0       +6.58     0 incr.   0       209.0 x 104.5   ``30_eco3.rst``
31    aefdf2e   grade change 3, sign-off   +43.7      0       +7.20     1 incr.   0       209.0 x 104.5   ``31_g900_eco3.rst``
32    2e3917c   make signoff, release      +78.9      0       +6.58     0 incr.   0       209.0 x 104.5   ``32_release_1_6.rst``
====  ========  =========================  =========  ======  ========  ========  ======  ==============  =============================

Hold at placement is judged with ideal clocks. The slack of runs 02, 03,
04, 06, 08 to 11, 14 and 15 is sign-off's (setup at SS, hold at FF, both
modes); that of
run 07 is the flow's own on sign-off's extraction, after the ECO. Record 05
is a study of run 04's databases and built no layout. Run 08 failed only on
two stale pending rows and on the record of run 04's figures, with one goal
open (its record, section 3). Run 11 is release 1.0: ``make signoff``
ended SIGNOFF OPEN and the release run SIGNOFF FAIL, on the one open goal.
Record 12 changed the testbench's count of validations and ran the bench,
coverage and mutants only. Record 13 studied the Liberty views on copies of
run 11's build. Run 15 is release 1.1: ``make signoff`` and the release run
both ended SIGNOFF PASS, as they did on run 14. Record 16 changed the
testbench for engineering change 1 and ran the bench, coverage and mutants
on the patched copy. Run 17 is engineering change 1 on the layout of run
15, judged by the ``vpu_eco1`` configuration in parts; its overflow is that
of the incremental global route of the touched nets. Run 18 is release
1.2: ``make signoff`` built release 1.1 and the change and ended SIGNOFF
PASS for both configurations, and so did both release runs; its slack is
that of the changed layout. Run 19 repeated ``make signoff`` in the working
build after three commits that change code but no layout (record 18,
section 4). Record 20 added an extra bench for a survivor of the second
mutant draw and ran the design, bench, coverage and mutant checks only.
Runs 21 and 22 are speed grade 900, timed at its period of 1.111 ns: run
21 is its first placement, and run 22 its first layout and whole sign-off,
judged at commit 319cb1a. Run 23 is release 1.3: ``make signoff`` built
releases 1.1 and 1.2 byte for byte and the grade, and ended SIGNOFF PASS
for all three configurations, and so did the three release runs; its slack
is that of release 1.2's layout, and the grade's is run 22's, whose layout
it rebuilt byte for byte. Run 24 is the spare-cell base and run 25
engineering change 2 on it, whose slack is sign-off's. Run 26 is release
1.4: ``make signoff`` built releases 1.1 to 1.3 byte for byte, the spare
base and change 2, and ended SIGNOFF PASS for all five configurations; its
slack is that of change 2's layout. Run 27 is the grade's spare-cell base
and run 28 change 2 on it, each judged at the grade's period of 1.111 ns
with a whole sign-off run in the working build. Run 29 is release 1.5:
``make signoff`` built releases 1.1 to 1.4 byte for byte and the grade's
spare base and change 2, and ended SIGNOFF PASS for all seven
configurations, with the release runs of both new ones beside it; its
slack is that of the grade's change-2 layout. Their nets are routed
with every other net held, so they have no global route of their own
(held). Overflow is the global route's, counted against the capacity less
the 25% adjustment (run 02, section 2). DRC counts the judged markers.
Runs 30 to 32 give sign-off's slack of the change-3 layout of each grade
(run 32 that of the 800 MHz one), and their overflow is the incremental
global route's after repair.
