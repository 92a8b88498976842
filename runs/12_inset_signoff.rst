.. ===========================================================================
.. 12_inset_signoff.rst    Whole sign-off run of the inset core
.. ===========================================================================

======================================
Run 17: whole sign-off of inset core
======================================

1. Result
=========

``make signoff`` rebuilt commit f840ecb from a clean checkout on 8 cores in
40 minutes: the inset core of run 14, the clock entry wire on the trunk's
rule (527465f) and the taps lengthened to 30 um along their straps. Every
check passed but one.

::

    FAIL  crossings    5 of 6 items passed, 108 s
            fail qualified/u_ring_node.req_write: scan_out[3] takes
            u_ring_node.req_addr with no select, enable or clock gate that
            follows from a listed synchroniser out of ring_clk
    SIGNOFF FAIL ple (not signed off): 27 passed; failed: crossings

The scan stitch cuts the location order into eight chains and, before this
run, moved a chain's end back only past a synchronizer's first stage. With
the new core, chain 3 ended on ``u_ring_node.req_addr[11]``, a ring-clock
register, and ``scan_out[3]``, which function mode times against ``clk``,
took its data straight from the ring domain.

2. Fix
======

A chain now ends on the nearest flop whose clock pin sees ``clk`` alone and
that is no synchronizer's first stage (05e901a). On the same flow, chain 3
then ended on ``u_ring_bridge.request_seen`` and the crossings check passed
(``--only crossings,structure``).

3. Figures
==========

The figures of the run are below. The project's checks all passed: clock,
trunk (entry wire 2.3% of the bar), TopMetal2, die, current density, hold
classes, scan shift, reset, and the hand-off views with their read-backs and
power reports.

.. table:: Figures of run 17

   ========================================  ==============================
   Figure                                    Value
   ========================================  ==============================
   Setup slack, worst mode and corner        +0.678 ns (func, slow)
   Hold slack, worst mode and corner         +0.039 ns (fast)
   Clock latency, skew (sign-off)            2.01 ns, 0.28 ns
   Clock pin slew, typical corner            65 ps (limit 150 ps)
   Placed cells, cell area                   46,078, 733,680 um2
   Wire length                               3,496 mm
   Router violations, antennas, DRC, LVS     0, 0, 0, clean
   Power in the step-storm window            35.32 mW (SRAMs 1.49 mW)
   Static drop, worst rail                   0.27%
   Current density, step storm               26.2% of the derated limit
   Shift, alternating: drop, density         0.380%, 37.9% (49.2 mW)
   ========================================  ==============================

The worst hold path is a scan path into ``u_feedforward.g_lane[5]``
(``ring_read_data[6]`` of lane 1 to ``coef[7]``'s scan input), 0.034 ns
less than in run 13; the hold class report gives it under registers to
registers.
