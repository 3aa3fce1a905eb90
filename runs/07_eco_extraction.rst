.. ============================================================================
.. 07_eco_extraction.rst
.. Sign-off's extraction in the flow, hold ECO, 10 ps hold margin
.. ============================================================================

########################################################
Run 07: sign-off's extraction, hold ECO, 10 ps margin
########################################################

Record 05 traced the flow's hold figures to its extraction and measured how
far hold falls from the global-route estimate to sign-off. This run puts
both findings into the flow and adds the ECO stage that the plan calls for.

1 Change
========

* The ECO's timing and the final stage timing read a SPEF that openroad
  extracts with OpenRCX from the layout's DEF, with the cut resistances of
  the platform's wire values. On run 06 the file equalled sign-off's byte
  for byte but for its date.
* ``make eco`` runs after the fill cells and before the GDS. It times hold
  in each mode at FF, TT and SS, one corner a session, puts a delay cell in
  front of each endpoint under 2 ps, routes the new nets incrementally and
  times again, in up to three rounds. Round one always runs.
* ``HOLD_SLACK_MARGIN`` rose from 5 to 10 ps, the largest fall from global
  route to sign-off in record 05.

The change is in commits ce86e39 and 381e77e.

2 Result
========

The figures before and after are listed below. Timing is the flow's own,
on the new extraction for run 07.

=============================  ===========================  ===========================
Figure                         Run 06                       Run 07
=============================  ===========================  ===========================
Setup, func, SS                +23.6 ps (router's SPEF)     +75.9 ps
Hold, FF, before the ECO       +0.9 ps (router's SPEF)      -1.43 ps, 6 endpoints
Hold, FF, after the ECO        no ECO                       +3.04 ps
Cells added by the ECO         none                         6 (HB1xp67), macro data pins
Hold buffers                   4,648                        7,784
Global route overflow          143                          1,113
=============================  ===========================  ===========================

::

  ECO timing: mode func corner fast hold WNS -1.43 ps, 6 endpoints under 2 ps
  ECO: gen_bank[1].u_bank.u_sram_context.u_macro/wdata_in[30] lacks 3.43 ps, HB1xp67_ASAP7_75t_L added
  [INFO FLW-0983] ECO: 6 delay cells added on 6 endpoints.
  ECO timing: mode func corner fast hold WNS 3.04 ps, 0 endpoints under 2 ps

3 Diagnosis
===========

The ECO and the new extraction work as intended. The 10 ps margin, however,
raised the hold buffers by two thirds, almost all on scan links (record 05,
section 4), and the extra cells pushed global route to 1,113 tracks of
overflow. The margin is kept, because it is the measured fall, and the
scan links are taken off the repair at their cause in run 08. No sign-off
run was made on this layout.
