.. ===========================================================================
.. README.rst    Table of layout and sign-off runs
.. ===========================================================================

==============
Run records
==============

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures at the slow corner
(1.08 V, 125 C). Slack is in ns at 8.695 ns, with 5% OCV and 0.3 ns
uncertainty, and clocks are ideal before the clock tree. Area is the placed
standard-cell area. A dash means that the stage did not produce the figure.

.. table:: Runs

   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
   Run  Record                  Stage        WNS      TNS     Hold    Overflow  DRC    Area (um2)  Commit of the RTL
   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
   01   01_first_synthesis      synthesis    -        -       -       -         -      564,266     a1f77c3
   02   02_first_placement      placement    -0.319   -0.622  -       0.0996    -      -           before a1f77c3
   03   02_first_placement      placement    +0.483   0.000   -       -         -      709,617     a1f77c3
   ===  ======================  ===========  =======  ======  ======  ========  =====  ==========  ========================
