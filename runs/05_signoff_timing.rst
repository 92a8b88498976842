.. ===========================================================================
.. 05_signoff_timing.rst    Timing and electrical checks on the first layout
.. ===========================================================================

==========================================
Runs 09 and 10: timing of the first layout
==========================================

1. Run 09
=========

The clean route of run 08 was filled, streamed and timed by the sign-off
command's timing checks alone (``--only slack,electrical,clocks``). Slack
and clocks passed in both modes at all three corners, but hold at the fast
corner came out 35 ps tighter than the flow's own extraction had shown
(+0.047 ns), and eight scan enable pins missed the slew limit:

::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst
    u_feedforward.g_lane[3].u_lane.coef[8]$_DFFE_PP0P_/SCE 2.669 ns (at most 2.507)
    figures: period_ns=8.695 setup_slack_ns=0.72085 hold_slack_ns=0.011744

The tight hold path runs from ``scan_in[2]`` through its port buffer into the
first flop of chain 2, whose gated clock arrives 0.17 ns after the mean that
the port delay counts from. The slow scan enable net is one ``buf_1`` left by
placement to drive seven lane 3 flops spread over 1.4 mm (0.39 pF). The flow
had not seen it, because case analysis holds the scan enable constant in
both modes, which leaves its tree with no slew to repair.

2. Fixes
========

* The routing stage repairs hold once more on extracted wires, with the same
  0.1 ns margin, and routes the changes again (30 hold buffers).
* The scan stage lifts the case analysis on ``scan_en`` before its design
  repair, so that the scan enable tree is buffered to the slew limits.

3. Run 10
=========

.. table:: Sign-off timing figures before and after

   ==================================  ===========  ===========
   Figure                              Run 09       Run 10
   ==================================  ===========  ===========
   Setup slack, func slow (ns)         +0.721       +0.642
   Hold slack, func fast (ns)          +0.012       +0.068
   Hold slack, shift fast (ns)         +0.014       +0.068
   Slew faults (pins)                  8            0
   Clock latency (ns)                  2.61         2.71
   Clock skew (ns)                     0.32         0.24
   Clock pin slew, typical (ps)        56           130
   Slack, electrical, clocks           fail         pass
   ==================================  ===========  ===========

4. Not checked
==============

These runs left out every check but slack, electrical and clocks. The whole
sign-off run on the same layout is recorded in run 11.
