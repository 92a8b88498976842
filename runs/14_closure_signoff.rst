.. ===========================================================================
.. 14_closure_signoff.rst    Whole sign-off run that closed the block
.. ===========================================================================

=====================================
Run 19: closure, SIGNOFF PASS
=====================================

1. Result
=========

``make signoff`` rebuilt commit e5ee3c0 from a clean checkout, from synthesis
to the merged GDS and the hand-off views, on 8 cores in 34 minutes. The
sign-off command and every project check passed, and ``make`` ended with exit
status 0.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1595 s
    SIGNOFF PASS ple: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a
flat block without ECO, and ``record`` wrote the run's 16 figures to
``runs/signoff.csv``, with no earlier row of this layout to compare.

2. Burn-down
============

The failures from the baseline (run 13) to this run are listed by class with
the change that closed each. Each change has its own record.

.. table:: Failures by class and their fixes

   ===================  ===================================================  ==============================  ======
   Class                Failure                                              Fix                             Run
   ===================  ===================================================  ==============================  ======
   Record, gate level   stale pending rows with nothing failing under them   rows removed (d3e021c)          13
   Layout               2,227 DEF shapes and 18 GDS layers past the die      core inset (f840ecb)            14
   Project checks       clock entry wire at least width (trunk check)        trunk rule on the entry         15, 17
                                                                             (527465f)
   Integration          taps of 3 x 3 um hold one TopVia2 cut, 3 needed      taps 30 um long (f840ecb)       17
   Crossings            scan chain 3 ended on a ring-clock register          chain ends on clk (05e901a)     17
   Testbench            survivors 1, 2, 30, 96; ``core_ready`` bound;        new tests (d2c1080)             18
                        ``shift_limits`` unread; force latency at 100
   Bank activity        no check of the banks' read rate                     ``check-bank-reads`` (e5ee3c0)  18
   ===================  ===================================================  ==============================  ======

3. Figures
==========

The figures of the run are listed below, from the sign-off command unless the
table names a project check.

.. table:: Figures of run 19

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Setup slack, worst mode and corner        +0.700 ns (func, slow)
   Hold slack, worst mode and corner         +0.061 ns (fast)
   Clock latency, skew, port skew            1.98 ns, 0.28 ns, 0.19 ns
   Clock pin slew, typical corner            63 ps (limit 150 ps)
   Insertion and spread (clock check)        2.11 ns, 0.43 ns (clk, slow)
   Synthesized cells, logic cells            35,781, 33,154
   Placed cells, cell area                   45,532, 728,502 um2
   Utilization at the floorplan              54.25% (flow)
   Wire length                               3,509 mm
   Router violations, antennas, DRC, LVS     0, 0, 0, clean
   Bench, RTL simulation time                8.1 s (12 runs)
   Line and branch coverage                  99.5%, 97.8%
   Mutants, all and control                  96.7%, 90.0%
   Frame interval                            4,600 cycles
   Power in the step-storm window            35.24 mW (SRAMs 1.49 mW, estimate)
   Static drop VDD, VSS, step storm          0.274%, 0.266% (bar 1.6%)
   Current density, step storm               25.7% of the derated limit
   Scan shift, alternating window            49.2 mW, drop 0.380%, density 37.8%
   Scan shift, pseudo-random window          35.3 mW, drop 0.272%, density 27.3%
   Trunk current, worst segment              17.3% of the bar, every segment at 2 x least
   Bank reads in the step storm              1 in 8 cycles for each of 12 banks
   ========================================  ==========================================

4. Hold by class
================

The worst hold slack of each class of path at the fast corner is given below
(``make check-hold``). Every class is positive.

.. table:: Worst hold slack by class, run 19, fast corner (ns)

   ===========================  ========  ========
   Class                        func      shift
   ===========================  ========  ========
   Port inputs to registers     +0.113    +0.141
   Scan inputs                  +0.116    +0.144
   Registers to ports           +0.168    +0.139
   Synchronizer stages          +0.176    +0.176
   Registers to SRAMs           +0.087    +0.087
   SRAMs to registers           +1.764    +1.764
   Registers to registers       +0.204    +0.061
   ===========================  ========  ========

The least margin, 61 ps, is on a scan path between lanes 2 and 5 (a flop's
output to the next flop's scan input), which the scan flop's Liberty checks in
function mode as well. It lies above the 50 ps hold uncertainty of the
constraints, which the figure already includes. The crossings between ``clk``
and ``ring_clk`` carry no hold check, because every one ends on a synchronizer
or on held data.

5. Hand-off
===========

``make handoff`` wrote the GDS, the LEF abstract, the slow and fast timing
models and SPEF, the final and LVS netlists and the SDC of each mode, and
every read-back passed: the abstract against the DEF, the LVS netlist (90,926
cells of 59 masters, as in the DEF), the netlist and SPEF in a fresh timer
(0.00 ps difference) and both models against the routed block within 10 ps.
The drop and current density reports of both modes and the trunk report were
written beside them.
