.. ===========================================================================
.. 08_closure_baseline.rst    Whole sign-off run of the frozen RTL
.. ===========================================================================

===========================================
Run 13: baseline of closure on frozen RTL
===========================================

1. Result
=========

``make signoff`` rebuilt every stage of commit 61d1e84 (the frozen RTL of
bcff00d with the fixed outline in the limits) from a clean checkout, with
``--record``, on 8 cores in 35 minutes. The sign-off command ended as
follows.

::

    SIGNOFF FAIL ple (not signed off): 27 passed; failed: gatesim, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Both failures come from the pending list, not from the design. Every
netlist run passed, and the run wrote its figures to ``runs/signoff.csv``,
so the two rows had nothing left under them:

::

    FAIL  gatesim      24 of 25 items passed, 1545 s
            fail pending/*: nothing fails under the pending row ple:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ple:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared

The rows were removed (d3e021c). The ``lock`` check had nothing to compare
in the clean clone, which lay outside the usual working tree. The project's
own checks all passed: clock insertion and skew, trunk, TopMetal2, current
density, scan shift through all eight chains and the four-state reset check.

2. Figures
==========

The figures below are those of the sign-off command unless the table names
a project check.

.. table:: Figures of run 13

   ========================================  ==============================
   Figure                                    Value
   ========================================  ==============================
   Setup slack, worst mode and corner        +0.328 ns (func, slow)
   Hold slack, worst mode and corner         +0.073 ns (fast)
   Clock latency, slow corner                2.05 ns
   Clock skew                                0.21 ns
   Clock pin slew, typical corner            57 ps (limit 150 ps)
   Insertion and spread (clock check)        2.13 ns, 0.38 ns (clk, slow)
   Trunk current, worst (trunk check)        22.0 uA, 15.7% of the bar
   Synthesized cells                         35,781
   Placed cells, cell area                   45,523, 730,116 um2
   Wire length                               3,425 mm
   Router violations, antennas, DRC          0, 0, 0
   Power in the step-storm window            36.07 mW (SRAMs 1.49 mW)
   Static drop VDD, VSS                      0.27%, 0.26% (bar 1.6%)
   Current density (current-density check)   25.9% of the derated limit
   Bench, RTL simulation time                8.49 s (12 runs)
   Line and branch coverage                  99.5%, 97.8%
   Mutants, all and control                  86.7%, 80.0%
   ========================================  ==============================

The worst setup path runs inside lane 0's accumulator
(``coef[3]`` to ``partial_high[23]``). It is 0.31 ns worse than in run 11,
which was placed from the RTL before the clock gates opened during reset.

3. Hold by class
================

``make check-hold`` gives the worst hold slack of each class of path at the
fast corner, on the run's extracted parasitics. Hold between ``clk`` and
``ring_clk`` is not timed, because the clocks are asynchronous and every
crossing ends on a synchronizer or on held data (function mode constraints,
section on the two clocks); the synchronizers' own stages are a class of
their own.

.. table:: Worst hold slack by class, run 13, fast corner

   ===========================  ========  ========  ===============================================
   Class                        func      shift     Worst path (func)
   ===========================  ========  ========  ===============================================
   Port inputs to registers     +0.084    +0.102    ``sense_data[59]`` to ``u_pd.sample_data[59]``
   Scan inputs                  +0.128    +0.147    ``scan_in[1]`` to a lane 3 flop's scan input
   Registers to ports           +0.166    +0.148    ``u_pd.force_data[61]`` to ``force_data[61]``
   Synchronizer stages          +0.178    +0.175    ``u_core_half_reset`` stage 1 to stage 2
   Registers to SRAMs           +0.073    +0.073    ``u_pd.commit_word[42]`` to the state SRAM
   SRAMs to registers           +1.740    +1.740    gains SRAM to ``u_pd.gains_word[34]``
   Registers to registers       +0.256    +0.090    reset synchronizer to ``u_ring_bridge.settle[1]``
   ===========================  ========  ========  ===============================================

Every class is positive. The least margin is 73 ps, on the data inputs of
the state SRAM, where the flow repairs to a margin of 0.1 ns at its own
extraction, and port inputs keep 84 ps. The hold uncertainty of 50 ps lies
inside these figures. With that uncertainty raised to 0.2 ns, the check
failed at registers to SRAMs (-0.077 ns), as it should.

4. What was not run
===================

The layout still holds the rails and straps that reach past the die edge
(run 04); the sign-off command's ``inside`` checks cover cells and signal
nets only. The shift-mode drop and current density had not been analysed at
this run.
