.. ===========================================================================
.. 06_first_signoff.rst    First whole sign-off run of the routed block
.. ===========================================================================

=====================================
Run 11: first whole sign-off run
=====================================

1. Result
=========

``make signoff`` rebuilt every stage of the RTL of commit a1f77c3, from
synthesis to the merged GDS, and ran the whole sign-off command and the
project's clock, trunk and TopMetal2 checks on it. The layout is that of run
10. The run took 36 minutes on 8 cores.

::

    figures: bench_frame_cycles=4600 ... cell_area_um2=7.4741e+05
    wire_length_um=3.4902e+06 power_mw=35.693 period_ns=8.695
    setup_slack_ns=0.6415 hold_slack_ns=0.068491 timed_endpoints=32126
    SIGNOFF FAIL ple (not signed off): 25 passed; failed: bench, coverage,
    mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults

Every layout, timing and deck check passed. The checks that failed are those
of the testbench, and each fails in the same tests on the RTL as on the
netlists:

::

    fail run/test=core_reset: %Error: ple_tb.sv:147: Assertion failed in
    ple_tb.fail: cycle 5637: bench: a write reaches the PD pipeline's
    configuration during its pass

``record`` fails because ``runs/signoff.csv`` has no row yet, and a run with
``--record`` writes one.

2. Figures
==========

The figures of the layout are given below, from the sign-off command unless
the table names the project's checks.

.. table:: Figures of run 11

   ========================================  ======================
   Figure                                    Value
   ========================================  ======================
   Setup slack, worst mode and corner        +0.642 ns (func, slow)
   Hold slack, worst mode and corner         +0.068 ns (fast)
   Clock latency, slow corner                2.71 ns
   Clock skew                                0.24 ns
   Clock pin slew, typical corner            130 ps (limit 150 ps)
   Insertion and spread (clock check)        2.76 ns, 0.44 ns
   Trunk current, worst (trunk check)        25.5 uA, 18% of the bar
   Standard-cell area, fill left out         747,413 um2
   Utilization, cells over core less macros  60.9%
   Wire length                               3,490 mm
   Router markers, antennas                  0, 0
   Power in the step-storm window            35.7 mW
   Shapes drawn on TopMetal2                 0
   ========================================  ======================

3. Check results
================

The checks of the run are listed below by group.

.. table:: Check results of run 11

   =================================================================  ========
   Checks                                                             Result
   =================================================================  ========
   lock, design, size, goals                                          pass
   placement, macros, grid, antenna, routing, power, ir               pass
   drc, lvs                                                           pass
   slack, clocks, electrical, corners, parasitics, sdc, constrained,  pass
   exceptions
   equiv, rtl, structure, crossings                                   pass
   bench, gatesim, coverage, mutants                                  fail
   record                                                             fail
   clock, trunk and TopMetal2 checks of the project                   pass
   =================================================================  ========

4. Not checked
==============

The DRC ran without the kit's density rules (``density`` is off), and the
SRAMs are black boxes to DRC and LVS. The report folder of the run was
emptied by a later run, so the static drop figure of the passed ``ir`` check
was not kept. The clock pin slew of 130 ps at the typical corner passes the
150 ps limit by 20 ps only, at a receiver register.
