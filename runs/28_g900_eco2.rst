.. ============================================================================
.. 28_g900_eco2.rst
.. Run 28: engineering change 2 in metal on the grade's spare-cell layout
.. ============================================================================

##############################################################
Run 28: change 2 on the grade, ``vpu_g900_eco2``, SIGNOFF PASS
##############################################################

Run 28 made engineering change 2, the THRESH reset of 0x00000404, on the
grade's routed spare-cell layout of run 27 (``make g900-eco2-gds``, plan
section 19.4) and judged it with a whole ``vpu_g900_eco2`` sign-off run
with ``--record`` and the project's own checks and views (``make
g900-eco2-checks``), in the working build. The layout was made with the
scripts of commit b0be91e, the whole run at commit 87d192f (configuration
of abd5a71) and the own checks at e6d47ce. One layout was made.

.. image:: g900_eco2_final.png
   :width: 480
   :alt: Layout of change 2 on the grade with the spare cells that it used marked

The picture is drawn by ``flow/spare_picture.py`` from the final DEF (``make
g900-eco2-picture``): macros in yellow, standard cells in grey, the eight
spares that the change used in blue and the other spares in red.

1 Copy, synthesis and corrections
=================================

The grade's change copy took change 1's patches and then ``eco/change2/``
and got the grade's period, target, flow settings and constraints in its
``design.json``; it was synthesized with ``g900/constraints/func.sdc``. The
plan script found every layout register in that synthesis and six whose
next state differs, each on 2,067 of 4,096 vectors::

  eco2_plan: 607 Liberty cells, layout 56367 instances, patched synthesis 42873, DEF 131352 components and 57664 nets (17.2 s)
  eco2_plan: 10779 registers simulated on 4096 vectors (18.6 s)
  eco2_plan: 6 registers differ in their next state
  eco2_plan: free spares and2 57, or2 57, nand2 114, nor2 114, xor2 57, inv 114, buf 57
  eco2_plan: 6 corrections and 2 buffers, 21 nets touched (19.3 s)
    net5029: spare_2_buf at (51.624 11.340), 4.5 um from the net's nearest pin
      drives eco2_net5029_buffered to 4 corrections
    net8548: spare_22_buf at (14.094 53.190), 4.6 um from the net's nearest pin
      drives eco2_net8548_buffered to 2 corrections

Each correction was proved on all 65,536 values of its 16 cut points after
one to six candidates had been disproved. The OR corrections read
``net8548``, whose nearest pin is 68.8 and 71.4 um from the two flops: the
nearer nets that fit the vectors were disproved or lie above M4. Under the
rule of DR-40 it is read through ``spare_22_buf`` at the cluster nearest
the net, and the buffered net runs about 60 and 80 um to the OR2 spares of
clusters 1 and 2. The edit step reported::

  [INFO FLW-1305] ECO2: 6 registers corrected with 8 spare cells, 2 of them buffers.
  [INFO FLW-1231] ECO2: 131352 cells, none added, removed, moved or resized.

2 Route and timing
==================

The 21 nets routed with every other net held::

  [INFO FLW-1211] held route: 57651 nets held with 1651637 shapes, 21 nets to route.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 375 um.

The flow's timer on the final layout (``g900-eco2-gds``) read::

  mode func  corner fast setup WNS    256.0 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps
  mode func  corner slow setup WNS     43.6 ps  TNS        0.0 ps  hold WNS     30.1 ps  TNS        0.0 ps
  mode shift corner fast setup WNS   4674.5 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps
  mode shift corner slow setup WNS   4441.2 ps  TNS        0.0 ps  hold WNS     30.1 ps  TNS        0.0 ps

``make g900-eco2-taps`` timed the spare base (before) and the change
(after) with the same extraction and constraints, in both modes at both
corners. The table gives, for each tapped net, the worst slack of the paths
through it, of the endpoints that it reaches (334 for ``net5029``; 10
before and 12 after for ``net8548``) and of its paths to ``fl_valid``, in
ps, before and after.

=======  ======  =====  ================  ================  ================  ================  ================
Net      Mode    Corn.  Setup through     Hold through      Setup endpoints   Hold endpoints    Setup to fl_valid
=======  ======  =====  ================  ================  ================  ================  ================
net5029  func    SS     116.9 / 105.2     220.1 / 230.0     85.8 / 85.6       61.8 / 61.9       116.9 / 105.2
net5029  func    FF     344.6 / 338.4     109.1 / 114.2     344.6 / 338.4     24.1 / 24.1       344.6 / 338.4
net5029  shift   SS     4452.7 / 4441.2   177.5 / 188.4     4452.7 / 4441.2   61.8 / 61.9       4452.7 / 4441.2
net5029  shift   FF     4680.9 / 4674.5   81.9 / 86.9       4680.9 / 4674.5   24.1 / 24.1       4680.9 / 4674.5
net8548  func    SS     99.5 / 86.4       231.5 / 241.0     99.5 / 86.4       86.1 / 86.1       none
net8548  func    FF     262.0 / 256.0     116.5 / 121.6     262.0 / 256.0     28.9 / 28.9       none
net8548  shift   SS     4604.2 / 4591.2   198.9 / 207.8     4604.2 / 4591.2   86.1 / 86.1       none
net8548  shift   FF     4767.4 / 4761.4   95.7 / 100.6      4767.4 / 4761.4   28.9 / 28.9       none
=======  ======  =====  ================  ================  ================  ================  ================

The reset-to-``fl_valid`` path through ``net5029`` loses 11.7 ps at SS
(+116.9 to +105.2 ps) against the grade's 444 ps ``fl_*`` budget: the
spare buffer's input and 4.5 um of wire load the net. Its endpoints' worst
setup slack falls by 0.2 ps. ``net8548`` reaches two more endpoints after
the change, the OR flops, whose paths behind the buffered wire read +86.4
ps at SS. No hold slack falls. The block's worst setup slack (+43.6 ps)
and hold slack (+7.2 ps) are not on these nets.

3 Sign-off
==========

The whole run with ``--record`` ended SIGNOFF PASS (29 passed, 23
minutes at 8 threads)::

  PASS  frozen       14 of 14 items passed, 225 s
        note: layer/M1: frozen.except allows 21 changes
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vpu_g900_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against the grade's spare base (run 27) are listed below.

====================================  ====================  ====================
Figure                                Spare base (run 27)   Change 2 (run 28)
====================================  ====================  ====================
Setup, SS, ``func``                   +43.676 ps            +43.676 ps
Output setup, SS, ``func``            +123.85 ps            +110.59 ps
  (``reset_q`` to ``lk_ready``)
Setup, SS, ``shift`` (to fl_valid)    +4,494.9 ps           +4,483.3 ps
Hold, FF, ``func`` and ``shift``      +7.197 ps             +7.197 ps
Power (workload)                      77.422 mW             77.524 mW
Static drop, VDD / VSS                2.76% / 2.84%         2.77% / 2.85%
Wire length                           663,751 um            664,085 um
Cells added, removed, moved, resized  741, 0, 0, 0          0, 0, 0, 0
Nets rerouted                         57                    21 (goal <= 21)
DRC, routing                          0, pass               0, pass
====================================  ====================  ====================

Sign-off's worst output path in ``func`` at SS runs from the reset
register through the reset tree to ``lk_ready`` and loses 13.3 ps, as the
router's timer showed for the paths through ``net5029`` to ``fl_valid``
(section 2); its budget is 55.2% of the period (613 ps), and 110.6 ps
remain. In ``shift`` the path from ``rst_n`` to ``fl_valid`` loses 11.6
ps of 4,494.9. The frozen check counted no change on M1 or V4 to M7
outside the change's 21 nets, and ``except`` named no net that did not
change.

4 Own checks and views
======================

``make g900-eco2-checks`` after the whole run redid change 2's plan and
layout first, because the plan script had changed since the layout (commit
e6d47ce, which changes no output here): the final DEF came out the same as
the one that the whole run read (sha256 37fb1fe7...). It then passed every
step (10.7 minutes at 3 threads)::

  PASS layers: no shape on M8, M9, V7 or V8
  PASS tracks: straps take at most 20% of the tracks on M6 and M7
  PASS vt: SLVT is 6.1% of 56355 cells, at most 25%
  PASS clock tree: insertion and skew within limits for core_clk and axi_clk
  PASS macro power: every macro counts at 2 mW or more (lowest 3.349 mW)
  floorplan: 8 passed, 0 failed
  PASS spares: 57 clusters of the full mix, every unused input tied low, every
       unused output open, every standard cell within 15.0 um of each type
  PASS masks: only M2 V1 V2 M3 V3 M4 changed, all allowed
  XCHECK PASS (RTL of the change copy, seeds 1 to 3; 116 to 129 early writes)
  XCHECK PASS (final netlist, seeds 1 to 3)
  SCAN PASS: 28 chains, 384 to 385 flops, 417 shifts, 356632 checks
  Verdict: EQUIVALENT (exit 0)   (final netlist against the change-2 RTL)
  PASS layers: no shape on M8, M9, V7 or V8          (views)
  PASS abstract: outline and 1026 pins with their edges, layers and shapes as in the layout
  PASS sdc: 2 files stand alone and name no path
  PASS timing: every slack within 22.2 ps (2% of 1.111 ns) of sign-off's
  PASS liberty: 2041 port arcs at the slow, typical and fast corners within 5 ps of the block

The mask check compared the merged GDS with the grade's spare base: only
M2 to M4 and V1 to V3 changed, so M1 and V4 to M7 on the change's own nets,
which the frozen table leaves out, are unchanged as well (DR-38). The spare
check judges the placed grid (every type within 14.55 um) and prints the
reach of the free spares after the change: 35.48 um for AND2, 29.91 um for
OR2 and 21.81 um for BUFx4, all in the south-west, and 14.48 um or less for
every other type.

5 Unchecked
===========

The change's nets are listed under the frozen table's ``except``, so
sign-off's ``layers`` item does not judge them; the mask check does, for
every layer. The free AND2, OR2 and BUFx4 reach after the change is printed
by the spare check and not judged (integration notes, section 16.2).
