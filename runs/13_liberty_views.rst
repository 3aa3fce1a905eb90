.. ============================================================================
.. 13_liberty_views.rst
.. Liberty views: the two model writers and the dropped adder arcs
.. ============================================================================

##################################################################
Run 13: Liberty views, the two model writers and the adder arcs
##################################################################

The Liberty views of release 1.0 (commit 64b1f90) are written by the router,
one session a corner, and miss the views check on the setup arcs of
``lk_valid[0]`` to ``lk_valid[2]``, because its model writer drops the full
adder's arc from CON to SN. The timer's own model writer (OpenSTA 3.1.0)
follows that arc, but its model of the whole block had missed the check on
most port arcs. This record compares the two sessions on one arc, finds the
cause and repeats the check at every corner (sections 1 to 4). Those
sessions read copies of the release build's netlist, parasitics,
constraints and derived platform, and the check's commands (``make
check-view-liberty``) were run by hand with the project's own scripts.
Section 5 then corrects the router's models for the arcs that its writer
drops, which commit 2eb5731 brings into the views.

1 Views check of the release
============================

The check times every port arc of the block (netlist and SPEF) and of the
model in the same port constraints, with zero port delays against
``core_clk``, and allows 5 ps. The table gives the router's models of the
release. Differences are the model's slack less the block's, in ps.

======  =========  ==========  ===============  ========================
Corner  Port arcs  Over 5 ps   Worst            Every other arc within
======  =========  ==========  ===============  ========================
SS      2,041      3           +41.79           0.69
TT      2,041      3           +30.10           0.42
FF      2,041      3           +22.72           0.34
======  =========  ==========  ===============  ========================

The three arcs are the setup arcs of ``lk_valid[0]`` to ``lk_valid[2]``
(+41.79, +37.90 and +38.02 ps at SS), whose worst paths run from B through
CON to SN of a full adder.

2 One arc, factor by factor
===========================

The setup arc of ``lk_valid[0]`` at SS was followed through both sessions.
The block session is the check's own: the netlist, ``vpu_slow.spef`` and the
``func`` constraints without budgets and port drivers. The model session is
the timer's: the same netlist and SPEF, and the constraints that
``flow/views.tcl`` writes for the model (the ``func`` constraints without
port drivers and without ``axi_clk``), followed by ``write_timing_model``.
The block reads 1069.71 ps in the check and 1069.84 ps in the timer's own
session, and the timer's model reads 1096.60 ps.

Each factor was changed alone in the model session. The table gives the
model's arc after the change and the block's arc timed in the same session
after it, in ps.

===================  =====================  ====================  =====================  ========  ========  ==========
Factor               Block session          Model session         Change                 Model     Block     Difference
===================  =====================  ====================  =====================  ========  ========  ==========
none                                                              none                   1096.60   1069.84   +26.76
parasitics           SPEF read, 157 adder   the same              SPEF left out          1166.23   1148.60   +17.63
                     CON pins without wire
clock                propagated, 215.24     propagated, 226.57    ideal clocks           865.63    850.21    +15.42
                     at the endpoint        in the model
derates              0.95 and 1.05, macros  the same commands     derates removed        1096.60   1096.60   0.00
                     0.9 and 1.1
derates                                                           late derate of 2.0     1096.60   776.71    +319.89
driving cell, slew   none, 0 ps at ports    none, 0 ps at ports   ``BUFx2_ASAP7_75t_R``  1101.30   1073.51   +27.79
case analysis        ``scan_en`` and        the same              removed                1096.60   1069.84   +26.76
                     ``test_mode`` at 0
clocks and budgets   ``axi_clk``, zero      no ``axi_clk``,       block session's        1096.60   1069.84   +26.76
                     port delays            port budgets          constraints
loads                4 fF on each output    the same              none (no output on
                                                                  this arc)
units                ps and fF              ps, fF, kohm in the   none
                                            Liberty
===================  =====================  ====================  =====================  ========  ========  ==========

Parasitics, the propagated clock, the driving cell, case analysis and the
constraints are read alike in both sessions, and the model follows each of
them when it is changed. Only the derates make the difference: the model
stays at 1096.60 ps with the derates removed and with a late derate of 2.0,
and the block without derates reads the same 1096.60 ps. The timer's own
reports of the arc show where the 26.76 ps lie.

::

  with derates (block)        323.98   data arrival time
                             1465.24 ^ u_lookup.lookup_count[1]$_DFF_P_/CLK
  without derates (model)     308.56   data arrival time
                             1476.57 ^ u_lookup.lookup_count[1]$_DFF_P_/CLK

The late derate adds 15.42 ps to the data path and the early derate takes
11.33 ps off the capture clock. With ideal clocks only the data path's part
is left (+15.42 ps in the table).

3 Cause
=======

The timer's model writer leaves every ``set_timing_derate`` out of the
model. On the one-adder case of ``make views-adder-case`` a late derate of
2.0 takes the block's setup slack of ``b`` from 864.97 to 745.84 ps, while
the setup arc written under it is the same as without it (117.49 ps rise,
133.04 ps fall). The global derate, ``-cell_delay``, ``-data``, on-chip
variation and an explicit ``-scene`` all gave the same model. The views
keep the block's derates in their setup and hold arcs, and leave the
clock-to-output arcs nominal for the top's cell derate (integration notes,
section 10), so a model without derates misses every setup and hold arc by
5% of its data path and clock latency.

The check was therefore repeated with the derates taken out of both of its
sessions. Every setup and hold arc then agreed within 0.75 ps, the
``lk_valid`` arcs through the adders included, and the clock-to-output arcs
were left (table of section 4). Those have a second cause. The writer gives
each output one table for each edge, taken from the late path, and the
check's minimum then takes that path too. ``fl_valid`` shows it at SS
without derates: 690.63 ps in the model against 465.28 ps on the block's
shortest path, from ``u_validate.fl_valid`` through one NOR gate and the
port buffer, where the longest runs from the internal reset register
(``u_clock_reset.reset_q``) through seven gates. A third, smaller one touches the maximum arcs of a few long
port nets. ``ew_ptag[25]`` has 39.24 ps of wire from its buffer to the
north edge at SS, and the model's load table holds about 7 ps less.

No setting of the model session brings the derates or a second, early
table into this writer's model, so the session was not the cause and
cannot be the fix.

4 Views check with the timer's models
=====================================

Models were written by the timer at each corner, each in a session of its
own, and checked as in section 1. The second pair of columns is the same
check with the derates taken out of both of its sessions, which shows what
is left besides the derates and is not a fix.

======  ====================  ===============  ==========================  ===============
Corner  Over 5 ps, as is      Worst            Over 5 ps, no derates       Worst
======  ====================  ===============  ==========================  ===============
SS      1,674 of 2,041        +214.08          379                         +225.35
TT      1,670 of 2,041        +153.23          375                         +161.30
FF      1,658 of 2,041        +121.91          365                         +128.32
======  ====================  ===============  ==========================  ===============

The table splits the SS figures by kind of arc.

======================  =====  ===================  ============================  ==========================
Arc                     Arcs   Over 5 ps, as is     Worst, as is                  Over 5 ps, no derates
======================  =====  ===================  ============================  ==========================
setup                   648    648                  +27.76 (``lk_valid[1]``)      0 (worst +0.50)
hold                    647    647                  +23.39 (``vl_rob[7]``)        0 (worst +0.75)
clock-to-output, max    373    6                    +7.32 (``ew_ptag[25]``)       6 (worst +6.97)
clock-to-output, min    373    373                  +214.08 (``fl_valid``)        373 (worst +225.35)
======================  =====  ===================  ============================  ==========================

The check's last line for each corner with the timer's models:

::

  FAIL liberty: 1674 port arcs at the slow corner differ from the block by over 5 ps or are missing
  FAIL liberty: 1670 port arcs at the typical corner differ from the block by over 5 ps or are missing
  FAIL liberty: 1658 port arcs at the fast corner differ from the block by over 5 ps or are missing

5 Second attempt: the router's model, moved by the dropped arcs
================================================================

The router's writer applies the derates and both tables, and fails only
where a port's worst path takes an arc from one output of a cell to another.
The block's cells hold two such arcs, CON to SN of ``FAx1_ASAP7_75t_L`` and
``FAx1_ASAP7_75t_SL``, found by query in the writing session. With those two
arcs disabled, the block matched the router's model on every port arc within
0.67 ps at each corner (release 1.0, ``signoff/pending``), so the dropped
arcs are the whole cause, and what they add can be measured in the session
that writes the model.

Commit 2eb5731 does that in ``flow/views.tcl``. After
``write_timing_model``, the session takes each input's slack (maximum and
minimum, rise and fall) with the arcs, disables them, and takes it again.
The difference is what the arcs add to that input's setup or hold, and
``flow/views_pad_liberty.py`` moves the input's setup or hold tables by it.
An output whose slack changes stops the view, since its clock-to-output
tables are not moved. The difference is measured at the ports' own slew,
and added to every entry of the table. That holds here because the adders
lie several gates from the ports, where the port's slew no longer reaches.

The moves at each corner, in ps (hold tables move by 0.000 at every port):

==============  ===========  ===========  ===========
Port, setup     SS           TT           FF
==============  ===========  ===========  ===========
lk_valid[0]     +41.79 rise  +30.10 rise  +22.72 rise
                +27.03 fall  +18.67 fall  +9.94 fall
lk_valid[1]     +37.90 rise  +27.01 rise  +20.17 rise
                +24.57 fall  +16.18 fall  +7.73 fall
lk_valid[2]     +38.02 rise  +27.15 rise  +20.22 rise
                +23.59 fall  +15.46 fall  +7.16 fall
lk_valid[3]     +0.12 rise   +0.05 rise   +0.03 rise
==============  ===========  ===========  ===========

The models as written are byte-identical to the release's views. With the
moved tables, the check passes at every corner. It was run by hand on the
release build first, and then as ``make views`` in a clone of commit
2eb5731 whose build was a copy of the release build (the layout was
rebuilt there, and its DEF is byte-identical to the release's):

::

  PASS liberty: 2041 port arcs at the slow corner within 5 ps of the block
  PASS liberty: 2041 port arcs at the typical corner within 5 ps of the block
  PASS liberty: 2041 port arcs at the fast corner within 5 ps of the block

The worst difference left is -0.69 ps at SS, -0.42 ps at TT and -0.34 ps at
FF (``s_axi_arready``, clock-to-output), and the ``lk_valid`` setup arcs
agree within 0.01 ps.

5.1 With the port driver
------------------------

The check times both sessions without a driving cell, as the models are
written. It was repeated by hand at SS and FF with the specification's port
driver (``BUFx2_ASAP7_75t_R``) on every data input of both sessions, the
clock left undriven. The moved ``lk_valid`` arcs still agree within 0.16 ps,
so the moves hold at a real input slew. Eight inputs then differ by more
than 5 ps at SS and seven at FF, all of them ``vl_squash_rob`` bits and
``vl_squash_valid``. Their hold arcs are optimistic by up to 10.65 ps at SS
and 7.77 ps at FF (``vl_squash_rob[4]``), and their setup arcs pessimistic
by up to 9.26 ps. These inputs carry large port nets (16.77 fF on
``vl_squash_rob[4]`` and 13.13 fF on ``vl_squash_valid`` in the SS model,
against 1.07 fF on ``lk_valid[0]``). A Liberty pin gives the driver that
net as one capacitance, while in the block the driver sees the net's
resistance, which shields part of it, so the model's driver is slower. No
arc was moved for this, and the integration notes give the top the margin.

6 Outcome
=========

The router keeps writing the Liberty views, and the Makefile says why. The
timer's models missed 1,658 to 1,674 of 2,041 arcs, because its writer
leaves the derates out and writes one clock-to-output table from the late
path. The router's models missed 3, because its writer drops the adders'
CON-to-SN arcs, and the views now move those inputs' tables by what the
arcs add, measured in the writing session. ``make views-adder-case`` still
shows the router's fault on one adder with the writer's own model (942.72
ps in the model, 864.97 ps in the block), while the timer's writer gives
864.97 ps in both.

7 Not run
=========

Only the ``func`` mode is checked, as the check does. The derate-free check
of section 4 is a diagnosis and was not offered as a view. No Liberty file
was edited or merged to carry the derates or the early paths into the
timer's models. The maximum clock-to-output misses of the timer's models
were traced on ``ew_ptag[25]`` only. The moved tables were checked at the
check's own port conditions (no driving cell, 4 fF loads), and with the
port driver at SS and FF only (section 5.1).
