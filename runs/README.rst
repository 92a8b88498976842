.. ===========================================================================
.. README.rst    Table of layout and sign-off runs
.. ===========================================================================

==============
Run records
==============

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures at the slow corner
(1.08 V, 125 C). Slack is in ns at 8.695 ns, with 5% OCV and 0.3 ns
uncertainty, and clocks are ideal before the clock tree. From the clock tree
on, hold is the worst over the corners, which is the fast one, and overflow
counts the gcell edges that global routing left short of tracks. Runs 09 and
on give the sign-off command's figures, the others the flow's. Area is the
placed standard-cell area, fill left out. A dash means that the stage did not
produce the figure or it was not kept.

.. table:: Runs

   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
   Run  Record                  Stage        WNS      TNS     Hold    Overflow  DRC    Area (um2)  Commit of the RTL
   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
   01   01_first_synthesis      synthesis    -        -       -       -         -      564,266     a1f77c3
   02   02_first_placement      placement    -0.319   -0.622  -       0.0996    -      -           before a1f77c3
   03   02_first_placement      placement    +0.483   0.000   -       -         -      709,617     a1f77c3
   04   03_clock_tree           clock tree   +0.463   0.000   +0.100  -         -      -           before a1f77c3
   05   03_clock_tree           clock tree   +0.612   0.000   +0.100  -         -      -           before a1f77c3
   06   04_first_route          routing      +0.515   0.000   +0.098  0 edges   10748  -           before a1f77c3
   07   04_first_route          final        +0.596   0.000   +0.053  0 edges   11     -           a1f77c3
   08   04_first_route          final        +0.623   0.000   +0.053  0 edges   0      -           a1f77c3
   09   05_signoff_timing       sign-off     +0.721   0.000   +0.012  0 edges   0      -           a1f77c3
   10   05_signoff_timing       sign-off     +0.642   0.000   +0.068  0 edges   0      747,413     a1f77c3
   11   06_first_signoff        sign-off     +0.642   0.000   +0.068  0 edges   0      747,413     a1f77c3
   12   07_power_grid           power, drop  -        -       -       -         -      747,413     a1f77c3
   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
