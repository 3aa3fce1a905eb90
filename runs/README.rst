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
====  ========  =========================  =========  ======  ========  ========  ======  ==============  =============================

Hold at placement is judged with ideal clocks. The slack of runs 02 and 03
is sign-off's (setup at SS, hold at FF, both modes). Overflow is the global
route's, counted against the capacity less the 25% adjustment (run 02,
section 2). DRC counts the judged markers.
