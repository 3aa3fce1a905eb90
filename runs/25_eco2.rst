.. ============================================================================
.. 25_eco2.rst
.. Run 25: engineering change 2 in metal on the spare-cell layout
.. ============================================================================

##################################################################
Run 25: engineering change 2 in metal, ``vpu_eco2``, SIGNOFF PASS
##################################################################

Run 25 made engineering change 2, the THRESH reset of 0x00000404, on the
routed spare-cell layout of run 24 (``make eco2-gds``) and judged it with
the whole ``vpu_eco2`` sign-off and the project's own checks, in the working
build. It took two layouts. The first, at commit 97af47f, met every limit
but slowed the reset tree, and the second, at commit ec2ad58, buffers the
reset taps (plan, section 18.2).

.. image:: eco2_final.png
   :width: 480
   :alt: Layout of change 2 with the spare cells that it used marked

The picture is drawn by ``flow/spare_picture.py`` from the final DEF (``make
eco2-picture``): the eight spares that the change used are blue, the other
spares red.

1 Registers and corrections
===========================

The plan script simulated the patched synthesis and the layout's netlist
on 4,096 random vectors and found six registers whose next state differs,
each on 2,067 vectors, the THRESH flops of both fields::

  eco2_plan: 10779 registers simulated on 4096 vectors (13.6 s)
  eco2_plan: 6 registers differ in their next state
  u_csr.stride_threshold_q[0]: D = and2(D, X), X = net8777
    proved on all 65536 values of 16 cut points; 137 nets fit the vectors,
    3 disproved and 0 too large before it

Random vectors alone let through nets inside each flop's own logic, such as
its hold term, that match every vector but differ when THRESH is written,
which random values almost never do. Each candidate is therefore proved on
every value of the registers, ports and macro outputs that it reads before
it is taken, and one to four were disproved for each flop.

2 First layout: direct taps
===========================

The first layout took each correction's reset input straight from the reset
tree. The held route ended with 0 violations on 18 nets, and the whole
sign-off run passed every check but ``frozen``, where the change's VIA12
vias read as M1 changes (section 4). Timing held, but the new wire moved
the reset tree::

  output_setup/func/SS 0.084329 ns (at least 0), u_clock_reset.reset_q$_DFF_P_/QN to fl_valid

The spare-cell layout's worst output path has 149.5 ps (``lk_ready``).
``net8777``, the inverted reset at an INVx1 that also drives the inverters
of the rest of the tree, had grown from 1.4 um of wire and 4 pins to 63.8
um and 8 pins, so every reset load below it, the gate of ``fl_valid``
among them, arrived later.

3 Second layout: buffered taps
==============================

The plan script now reads a reset net through one spare BUFx4 from the
cluster nearest to that net's pins wherever two or more corrections read
it (``spare_2_buf`` for ``net8777``, ``spare_1_buf`` for ``net8778``). The
change's nets are listed below against the first layout's.

==========================  ==============  ==============
Figure                      Direct taps     Buffered taps
==========================  ==============  ==============
Nets routed                 18              20
Spares used                 6               8
``net8777`` wire, pins      63.8 um, 8      4.2 um, 5
``net8778`` wire, pins      35.3 um, 15     30.3 um, 14
Held route violations       4, 1, 1, 0, 0   4, 1, 0, 0
Wire routed (M2, M3, M4)    not recorded    11, 117, 227 um
Flow timer, SS ``func``     +65.8 ps        +86.5 ps
==========================  ==============  ==============

The flow timer's worst path is again the spare-cell layout's own (a
metadata read into ``stride_candidate_2``, +86.5 ps), and the path from the
reset register to ``fl_valid`` has 154.7 ps against 164.0 ps on the spare
layout, by a timing session of the same extraction.

The spares that the second layout uses are listed below, with their places
(lower-left corner) and the nets that they join.

=================  ================  =====================================  ===========================
Spare              Place (um)        Inputs                                 Output
=================  ================  =====================================  ===========================
``spare_1_and2``   (31.752, 12.150)  ``_017302_``, buffered ``net8777``     ``stride_threshold_q[0]``
``spare_0_and2``   (14.418, 12.690)  ``_017303_``, buffered ``net8777``     ``stride_threshold_q[1]``
``spare_1_or2``    (31.752, 12.420)  ``_017304_``, buffered ``net8778``     ``stride_threshold_q[2]``
``spare_13_and2``  (50.706, 32.130)  ``_017587_``, buffered ``net8777``     ``context_threshold_q[0]``
``spare_2_and2``   (50.868, 11.610)  ``_017588_``, buffered ``net8777``     ``context_threshold_q[1]``
``spare_2_or2``    (52.704, 12.420)  ``_017589_``, buffered ``net8778``     ``context_threshold_q[2]``
``spare_2_buf``    (52.110, 11.880)  ``net8777``                            ``eco2_net8777_buffered``
``spare_1_buf``    (32.670, 12.420)  ``net8778``                            ``eco2_net8778_buffered``
=================  ================  =====================================  ===========================

Each output net runs to the flop's D pin (``eco2_<register>``). The six
THRESH flops stand at about (38 to 40, 14 to 16) um, beside the AXI
registers on the south edge.


4 Sign-off
==========

The first whole run of each layout failed ``frozen`` on one item::

  fail layer/M1: 18 changes: _017302_ (VIA12 new at 39.339 14.391), ...

Sign-off counts a via by every layer that it touches, so each VIA12 of the
change's nets on a cell's M1 pin reads as an M1 change. VIA12's M1
enclosure is 18 x 22 nm and lies inside the pin, and the mask check
(``make check-mask-changes``), which takes the XOR of the merged layers of
both GDS files, finds M1 unchanged::

  M1            19/0       1143364    1143370       0       0.0000  no
  M2            20/0        986020     986043      62       0.2288  yes
  V4            45/0        191138     191138       0       0.0000  no
  PASS masks: only M2 V1 V2 M3 V3 M4 changed, all allowed

The frozen table's ``except`` names the change's own nets, from the plan's
list, with that reason, and the frozen check then passed with M1 and V4 to
M7 held. The whole sign-off run of the second layout with ``--record``
wrote the rows of ``runs/signoff.csv``.
