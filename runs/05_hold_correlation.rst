.. ============================================================================
.. 05_hold_correlation.rst
.. Hold at FF against sign-off, scan chains by clock leaf
.. ============================================================================

############################################################
Run 05: hold correlation with sign-off, chains by clock leaf
############################################################

Run 04 missed hold at FF by 0.135 ps at one endpoint, where the flow's own
final timing read +3.4 ps. This record finds where the difference comes
from, derives the flow's hold target from it, counts the hold buffers of
run 04 by the endpoints they serve, and tests a scan chain order that
follows the clock tree. The figures come from scratch sessions on copies
of the run 04 databases (commit ae8cc52), from the whole sign-off run of
that layout, and from trial layouts built from run 04's placement
(section 6).

1 Worst endpoints
=================

The table lists the 20 worst FF hold endpoints of sign-off, with the flow's
own final timing (the final stage report: one corner, the mode's
constraints, the router's own SPEF) and the global-route estimate on which
the flow repairs hold. Slack is in ps. The ``func`` and ``shift`` modes give
the same figures to 0.01 ps at every one of these endpoints, because the
scan inputs are timed in both modes and none of these paths starts at a
port.

===  ============================================  ======  ========  =====  ============  ==========
No.  Endpoint                                      Flow    Sign-off  Gap    Global route  Flow rank
===  ============================================  ======  ========  =====  ============  ==========
1    ``bank[1] context/wdata_in[16]``              3.51    -0.135    3.64   6.57          2
2    ``bank[1] context/wdata_in[18]``              3.38    0.700     2.68   5.08          1
3    ``bank[1] last value/wdata_in[16]``           4.44    0.808     3.63   7.60          4
4    ``bank[1] last value/wdata_in[18]``           4.28    1.604     2.67   6.18          3
5    ``bank[2] last value/waddr_in[6]``            5.23    3.136     2.09   23.57         9
6    ``u_queue.entry_payload[1807]/SI``            4.49    3.857     0.63   6.92          5
7    ``u_train.slot_entry[3][3][133]/SI``          6.01    4.382     1.63   6.70          16
8    ``bank[1] last value/wdata_in[41]``           6.22    4.414     1.81   9.88          26
9    ``u_queue.entry_payload[4513]/SI``            4.76    4.727     0.03   6.79          6
10   ``u_queue.entry_payload[3289]/SI``            5.71    4.829     0.89   6.86          11
11   ``u_train.slot_entry[0][0][30]/SI``           5.21    4.833     0.38   6.85          8
12   ``bank[2] context/wdata_in[56]``              7.24    4.877     2.36   9.46          200
13   ``bank[2] context/waddr_in[6]``               7.00    4.894     2.10   26.28         127
14   ``u_queue.entry_payload[4776]/SI``            5.04    4.964     0.08   8.04          7
15   ``u_train.slot_entry[1][3][77]/SI``           5.29    4.998     0.29   6.75          10
16   ``u_train.slot_entry[3][2][77]/SI``           8.28    5.025     3.25   12.39         591
17   ``u_queue.entry_payload[1179]/SI``            5.91    5.114     0.80   8.05          14
18   ``u_train.slot_entry[2][1][109]/SI``          6.29    5.388     0.90   7.40          29
19   ``u_queue.entry_payload[3506]/SI``            5.75    5.439     0.31   7.22          12
20   ``u_queue.entry_payload[1842]/SI``            6.22    5.473     0.75   7.30          27
===  ============================================  ======  ========  =====  ============  ==========

The flow's 20 worst hold 14 of these. Over the 2,238 endpoints under 10 ps
at sign-off, the flow reads a median of 0.51 ps and at most 3.64 ps more.
The macro data and address pins differ most (median 2.3 ps, at most 5.8 ps
under 20 ps), the scan links least (median 0.5 ps).

2 Cause
=======

Sign-off's timing session was rebuilt factor by factor from the flow's own
session, and each factor was changed alone. The figures are for the worst
endpoint in ``func`` at FF.

=========================================================  =========  ======
Change from the flow's own session                          Slack      Step
=========================================================  =========  ======
none (flow's final report)                                  +3.506
OpenROAD's timer in place of the router's, same SPEF        +3.507     0.00
kit Liberty in place of the derived platform's copies       +3.507     0.00
sign-off's SEQ Liberty (clock gate ``when`` removed)        +3.507     0.00
on-chip variation set explicitly (CRPR 9.07 ps in both)     +3.507     0.00
SPEF read before the constraints as well as after           +3.507     0.00
propagated clocks on real clocks only                       +3.507     0.00
recovery, removal and gated-clock checks on                 +3.507     0.00
sign-off's SPEF                                             -0.135     -3.64
all of the above                                            -0.135     sign-off
=========================================================  =========  ======

The whole gap is the parasitics. Sign-off extracts again with OpenRCX, the
kit's ``rcx_patterns.rules`` (the same file as the derived platform's) and
cut resistances of 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5) and 8.2 ohm (V6),
and reads that one file at every corner. The flow's final report reads the
router's own extraction. Both extractions were repeated on the run 04
layout, and their paths split as follows (ps).

==========================================  ==========  =========  ==========  ====  ======
SPEF                                        Launch CLK  Data path  Capture     CRPR  Slack
==========================================  ==========  =========  ==========  ====  ======
router's extraction (the flow's)            167.44      79.77      192.77      9.07  +3.51
OpenRCX, no cut resistance                  158.39      76.02      183.50      8.67  -0.42
OpenRCX, sign-off's cut resistances         167.29      76.67      193.16      9.07  -0.135
==========================================  ==========  =========  ==========  ====  ======

The last file is byte for byte sign-off's. The router's extraction gives
13% more capacitance over all 57,907 nets (130.4 pF against 115.0 pF), a
median of 29% more on nets under 1 fF and 11% more on nets of 10 to 30 fF,
and books 7% of it as coupling against OpenRCX's 45%. Its resistance is
within 2% of OpenRCX with the cut resistances, and cut resistances set on
the technology change nothing in its output. The extra capacitance slows
the short data paths more than the clock, so the flow reads hold about
3.6 ps better at the worst endpoint. The cut resistances add about 9 ps to
both clock paths and cancel for hold (+0.28 ps). The timers agree to
0.01 ps on one SPEF. One corner against two makes no difference here,
because the flow's final report already loads one corner a session, and
the two-corner finish report gives the same +3.38 ps. The macros' 10% derate, the
uncertainty and the SDC procedures are the same in both sessions.

3 Hold target
=============

Hold is repaired on global-route estimates with a 5 ps margin, so the
margin has to cover the fall from the global-route estimate to sign-off,
not only the final extraction. The table gives that fall for the endpoints
that the repair leaves near its margin in ``func`` (``shift`` gives the same).

==================  =========  ======  ===============  =======  ==============
Global-route slack  Endpoints  Median  99th percentile  Largest  Worst sign-off
==================  =========  ======  ===============  =======  ==============
5 to 6 ps           1          4.38    4.38             4.38     0.70
6 to 8 ps           777        -0.50   2.03             6.80     -0.14
8 to 10 ps          1,524      -0.34   2.76             5.47     4.41
10 to 15 ps         3,725      0.20    4.11             8.82     5.03
15 to 20 ps         3,648      0.17    5.00             8.15     8.62
==================  =========  ======  ===============  =======  ==============

The macro pins fall by a median of 4.4 ps and at most 6.8 ps, and the scan
links by 0.0 ps and at most 8.8 ps. HOLD_SLACK_MARGIN = 10 ps covers the
largest fall seen (8.8 ps) with 1.2 ps left and the macro pins with 3.2 ps
left. The final report should extract as sign-off does: OpenRCX with the
kit's rules and sign-off's cut resistances, one file for every corner. It
then equals sign-off to 0.01 ps (the router's timer on sign-off's SPEF
reads -0.143 ps), so a miss shows in the flow before sign-off. The margin
alone was not enough in the trials of section 6, because the slew repair
that follows the hold repair on global routes can undo it.

4 Hold buffers of run 04
========================

The final database holds 5,255 hold buffers. Each was traced forward
through buffers to the endpoints it serves. Area is the cells' own, power
is sign-off's per-instance figure for the ``func`` workload.

==============================  =======  ============  ==========
Endpoint class                  Buffers  Area (um2)    Power (uW)
==============================  =======  ============  ==========
scan link (flop or port to SI)  3,208    209.9         163.7
macro data and address pin      544      41.5          309.9
other functional path           1,503    115.6         181.7
all                             5,255    366.9         655.4
==============================  =======  ============  ==========

Of the scan-link buffers, 94 sit behind the 28 ``scan_in`` ports. Of the
other functional ones, 1,099 sit on paths from input ports (``lk_*``,
``vl_*`` and AXI inputs) into their registers. The hold buffers take 0.9% of
the block's 69.4 mW.

The hold buffers were then removed from a copy of the final database
(``remove_buffers`` with all 5,255 names, of which the 7 that drive ports
stayed) and hold was timed at FF with placement parasitics, which gives the
slack each class needed.

==================  =========  ======  =============  ==========  ==============
Class (``shift``)   Endpoints  Misses  Worst (ps)     TNS (ns)    Under 5 ps
==================  =========  ======  =============  ==========  ==============
scan link           10,712     630     -54.4          -3.66       1,479
macro pin           1,216      293     -17.6          -2.00       395
other               11,820     591     -28.1          -11.97      646
==================  =========  ======  =============  ==========  ==============

The scan links miss by little (median -3.6 ps) but are many. The other
class misses by a median of 22 ps, nearly all on input-port paths.

5 Scan chains by clock leaf
===========================

``flow/scan_reorder.tcl`` orders each chain again once the tree is built.
It keeps the chain's flops and ports, groups the flops by the net at their
CLK pins, takes the groups in the order the strip first reaches them and
each flop of a group nearest to the one before. It keeps the chain end off
the reset synchronizer's first stage and rewrites ``scan_chains.txt``.

It was tested on run 04's ``3_place.odb`` through the flow's own tree step
(``cts.tcl`` with the flow's settings) in a scratch work folder, in three
ways: timed at FF in ``shift`` with placement parasitics and no repair,
followed by the flow's repair (``cts_done.tcl``) with and without it, and
the scan shift simulation on a netlist written after it.

=======================================  ==========  ===============
Figure                                   Stitched    Reordered
=======================================  ==========  ===============
links with both flops on one leaf        2,391       8,354 of 10,684
scan links missing hold, no repair       630         196
scan links under 5 ps, no repair         1,479       409
scan links under 10 ps, no repair        4,889       1,217
chain wire, flop to flop (mm)            18.2        37.9
hold endpoints found by the tree repair  2,501       1,421
hold buffers inserted there              3,395       1,836
of them on scan links                    2,311       698
setup WNS after that repair (ps)         +66.4       +43.7
=======================================  ==========  ===============

The links that still miss all join two leaves (168), or start at a
``scan_in`` port (28). On the tree step the order saves 1,559 hold buffers,
and the scan-link share falls by 70%. Through the whole flow the scan links
kept 1,293 hold buffers of run 04's 3,208 (section 6).
The price is 19.7 mm more scan wire, and the setup WNS after the tree step
fell from +66.4 to +43.7 ps. The longer scan wires load the flops' QN nets
and are the likely cause, but the paths have not been traced. After the
later repairs the routed trial reads +65.3 ps (section 6).

Splitting a leaf's flops into separate groups where they lie more than 5, 10
or 20 um apart along the strip was tried as well. It added only 5.3, 9.7 and
16.2 mm of wire but left 796, 680 and 605 links under 5 ps, so the full
grouping was kept.

The scan shift simulation passed on the reordered netlist with the new list
(28 chains, 354,432 checks) and failed with the old list (174,496 checks
wrong).

6 Trials through the flow
=========================

The flow as of commit 8de32d0 was run from run 04's ``3_place.odb`` to the
final report in scratch work folders, once for each setting below, with nothing
else changed. Each final DEF was extracted with OpenRCX and sign-off's cut
resistances, and hold at FF and setup at SS were timed on that file, which
gave -0.143 ps for run 04's own settings against sign-off's -0.135 ps.
"Slew first" moves ``repair_design`` in ``global_route_done.tcl`` ahead of
the hold repair. Slack is in ps, and ``shift`` gave the same hold as
``func`` in every trial. Overflow is the global route's, in tracks, and DRC
counts the router's violations.

==================================  =========  ========  ============  =============  ========  ===
Setting                             Hold, FF   Setup SS  Hold buffers  On scan links  Overflow  DRC
==================================  =========  ========  ============  =============  ========  ===
run 04 (margin 5)                   -0.143     +62.7     5,255         3,208          102       0
margin 10                           -0.190     +65.6     8,725         6,500          115       0
slew first, margin 5                +1.60      +61.2     5,262         3,212          102       0
slew first, margin 10               +3.62      +65.6     8,725         6,496          115       0
reorder, margin 5                   +5.58      +65.3     3,528         1,293          152       0
reorder, margin 10                  +4.72      +59.9     4,255         1,905          105       0
reorder, slew first, margin 5       +5.58      +65.3     3,528         1,293          152       0
reorder, slew first, margin 10      +7.67      +62.8     4,258         1,906          105       0
==================================  =========  ========  ============  =============  ========  ===

With the margin at 10 ps and the old order, four macro data pins ended at
4 to 5 ps on the final global routes and at -0.19 to +1.19 ps after
extraction. The hold buffer in front of the worst of them
(``gen_bank[1]...u_sram_context.u_macro/wdata_in[29]``) was a HB2xp67 delay
cell behind the tree and a BUFx2 SLVT buffer after global route. The slew
repair had resized it after the hold repair, and nothing checked hold
again. With the slew repair first, the same pin ends at +34.3 ps. Run 04's
worst buffer (``hold12884``) went the same way, from HB2xp67 to BUFx2 SLVT.

The reorder halves the hold buffers at either margin and keeps setup. The
three changes together (reorder, slew first, 10 ps) gave +7.7 ps of hold at
FF with 4,258 hold buffers, 997 fewer than run 04. One layout was built for
each setting, so differences of 1 to 2 ps between trials are within the
scatter that the repair's choices bring (reorder at 10 ps read less than
at 5 ps).

7 Not run
=========

No sign-off run was made on the trial layouts. Their hold and setup are
from the extraction and timing sessions that reproduced sign-off's figure
on run 04. The power figures rest on the macros' typical-only view and are
estimates.
