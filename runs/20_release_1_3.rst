.. ===========================================================================
.. 20_release_1_3.rst    Release 1.3, scan shift power recovery
.. ===========================================================================

=================================================
Runs 39 to 42: release 1.3
=================================================

1. Change
=========

Release 1.3 closes release 1.2's one miss, the scan shift power, with the
same function, ports, pins, outline, core, macro places, power grid, trunk
and tap trees (specification, section 6.7). Each lane's ``step`` and
``coef`` operands reach the multiplier through one AND gate a bit that holds
them at 0 while ``scan_en`` is high, and a new flow stage after global
placement splits every clock gate whose registers spread beyond a reach of
250 um into clones, each placed among its own registers. The hand-off views
are now extracted and constrained as sign-off does, and mutant 112 has a
proof. Release 1.3 is rebuilt from the RTL, because the clones need a new
placement and tree and the holds change every lane's RTL.

Runs 39 to 41 are ``make signoff`` on clean checkouts with ``HOME`` set at 8
threads, and run 42 is ``signoff run signoff/ple.toml --release`` on the
results of run 41. Trial layouts were built in a build folder of the working
tree between them, each from the flow of the commit named with it.

2. Breakdown of release 1.2
===========================

``make shift-breakdown`` (``scripts/shift_breakdown.py``) split run 34's
shift analysis two ways. Its totals agree with the timer's to 0.0001 mW, and
it fails on a truncated or malformed power table, a missing file, an unparsed
report line and a total that does not reconcile. The main lines::

    Alternating window: the clock network draws 3.6679 mW
    lane 4 unit gate   219 sinks  2279 x 771 um   160.22 uW  0.732 uW a sink
    u_pd.u_sample_buffer_gate  576 sinks  585 x 321 um  216.97 uW  0.377 uW a sink
    all lanes  first (step, coef) 1.345  second 0.156  accumulate 0.289  rest 1.591 mW

The tree held no delay-gate cell; its padding was 152 serial cells. The
receiver's ``step_read_data`` group drew 0.76 and 0.43 mW through 205 buffers
and inverters; it was not held, since the holds and clones were expected to
suffice. The sizing table in section 6.7 of the specification set the holds
at a net 1.30 and 1.07 mW and the clones at 0.31 and 0.34 mW, against the
1.11 and 0.82 mW needed.

3. Operand holds
================

A first synthesis folded the hold into the multiplier's gates, so that the
operand registers still reached 40 cells of lane 0's first stage directly.
The operand wires are therefore kept (``(* keep *)``), and each operand bit
then drives its register's own enable mux and one AND gate alone. On the
first trial layout the worst first-stage path (lane 3 ``step[2]`` to
``partial_low[24]``) kept +0.618 ns in the flow's slow timing, against
+0.648 ns for the worst multiplier path of run 34 without holds, so the
hold costs about 0.03 ns and both operands are held.

The layout's timing repair after the clock tree then merged 16 of the 192
hold gates into their loads. The holds still held, but the named nets were
gone, so the scan bench and the enable timing check failed on them, as they
must. The placement stage now sets the 192 operand nets ``dont_touch``
(commit 87e848a).

4. Gate clones
==============

``flow/gate_clones.tcl`` splits a gate's registers from the one farthest
from any part's centroid until each lies within 250 um of wire of its part's
centroid, joins parts of fewer than 8 registers to their nearest neighbour,
and places a clone at each further part's centroid. The stage's report
starts::

    gates 54  clones 102  parts 156  reach 250.0 um  least sinks 8
    gate ... u_word_gate.u_cell   part ... u_word_gate.u_cell     sinks 52  166.1 x 419.1 um  fanout 4
    gate ... u_word_gate.u_cell   part ... u_word_gate.u_clone_1  sinks 35  546.2 x 306.7 um  fanout 4
    gate ... u_word_gate.u_cell   part ... u_word_gate.u_clone_2  sinks 26   39.8 x 272.2 um  fanout 4
    gate ... u_word_gate.u_cell   part ... u_word_gate.u_clone_3  sinks 21   19.2 x 305.7 um  fanout 4

(lane 2's word gate in run 41, whose registers spanned 803 x 858 um below
one gate in run 34). The clock tree stage lists the tree below each::

    u_feedforward.g_lane\[2\].u_lane.u_word_gate.u_cell     52 sinks  13 cells  1 serial  depth 4
    u_feedforward.g_lane\[2\].u_lane.u_word_gate.u_clone_2  26 sinks   5 cells  0 serial  depth 2
    gate cells 156, tree cells below them 1235, of which serial 73

The least count stops a part from splitting further once the parts would
fall below 8 registers on average, so a few parts still span more than the
reach (lane 2's clone 1 spans 546 um). No enable net drives more than 6 gate
cells, within the fanout limit of 8.

A first proof of the cloned netlist against the RTL, in the RTL job's mode
with free registers, had not ended after 10 minutes, where the placed
netlist without clones took 25 s. The cloned and final netlists are now
proved against the placed one register by register, with copies of a gate
taken as the gate (a few seconds each), and that proof failed with one
clone's enable moved to another gate's enable net.

Run 40 (commit f358620) failed the sign-off command's electrical check::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_feedforward.g_lane[1].u_lane.u_clock_gate.u_cell/SCE 2.607 ns (at most 2.507)

Every clone had taken its gate's test enable net, which then ran across the
lane's unit to the clones (about 1,700 um); the placement estimate read
1.17 ns there, so no repair acted, and no later stage repairs ``scan_en``,
which case analysis holds constant. A repair margin of 20% in the scan stage
made it worse (2.70 ns). Each part's gate now takes ``scan_en`` from the
scan enable net of its register nearest the centroid, traced back to the
port through buffers and an even number of inverters (commit 1355771), and
the check passes. Run 40 was stopped.

The landing checks failed at commit c354b8e in the floorplan check: the column
shares of the macro row follow the logic, and the new netlist moved the
macros by up to 0.48 um, so the PD column no longer lay above the force
pins. Release 1.2 had already moved bank 7 by 0.24 um. The floorplan now
takes every macro's place and orientation from the released outline file,
and the frozen check keeps ``placement`` as well (commit 0b3f041).

5. Hand-off timing
==================

The views of run 34 timed the block at +0.339 ns setup and +0.085 ns hold
against sign-off's +0.527 and +0.063 ns. Followed through the same pins, the
worst setup path lost 192 ps of data arrival in the views, 66 ps of it on
``step[12]``'s net (268.7 fF in sign-off's SPEF, 283.6 fF in the views'),
and the hold path gained 22 ps, mostly from the Metal5 trunk's resistance
(571 against 365 ohm). The router's extractor read the same layout with the
same rules as 2.9% more capacitance in total, 5.5% more on the median net
and 1.67 times the coupling. The views' SDC had also taken its port
reference pins in one session of both corners without parasitics, up to
86 ps of setup apart in shift. The SPEF is now extracted by sign-off's
extractor from the final DEF (byte for byte sign-off's own), each mode's SDC
is resolved at each corner with that corner's SPEF, and a new check fails
where a view's worst slack lies more than 10 ps from sign-off's or on the
optimistic side. On run 34's layout the views then gave sign-off's eight
worst slacks exactly. A chip that extracts with the router's extractor must
keep the margins of the integration notes, section 11.

6. Mutant 112
=============

No port sequence sets ``product_overrun`` at 6 lanes: an ``align`` write
moves the next tick later and never earlier, so the apply tick comes at least
4,600 cycles after the start, and the longest product found in simulation
took 4,136 cycles. ``tests/proofs/ple_overrun_bound`` proves by induction, in
about 51 s, that a product ends within 4,250 cycles of its start and that
``ticks_running`` equals the mutant's wherever the overrun flag loads. It
failed on a bound of 4,132 cycles (``PRODUCT_CYCLES`` + 100, which the
specification had given as the product's end), on agreement at every step
and on a tick after 1,800 cycles. The specification and the interface now
give the product's end as ``PRODUCT_CYCLES`` + 32 plus up to 72 cycles of a
PD pass.

7. Sign-off (runs 39, 41 and 42)
================================

Run 39 (commit 8ff0769) was the first ``make signoff`` with holds and
clones. The sign-off command gave ``SIGNOFF PASS ple: 30 passed``, and the
run was stopped in the project checks, since the hand-off views, the scan
bench and the enable timing check were changed after that commit. Its final
DEF equals that of the first trial layout, whose shift windows came to
29.19 and 20.59 mW, below the trial bars of 29.98 and 21.41 mW, with the
worst slow setup at +0.618 ns in the flow's timing. A trial with the
operand nets kept (commit 87e848a) read 29.60 and 20.85 mW, and run 41's
layout, which also puts the macros back and moves the clones' test enables,
29.60 and 20.83 mW.

Run 41 (commit 1355771), ``make signoff`` on a clean checkout, took 72
minutes and gave::

    PASS  frozen       5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS ple: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check ran and passed, and ``make signoff`` exited 0 with
``signoff/pending`` empty. The final netlist was proved equal to the placed
one, and the placed one to the RTL of releases 1.3, 1.2 and 1.1 (the logs
are excerpted in ``tools/README.rst``). Lines of the other checks::

    enable_hold_timing: PASS, 1230 live macro input pins and 192 of 192 held operand bits, worst setup 4.949 ns, worst hold 4.227 ns
    scan: PASS, 8 chains, 16 macros, 156 gates, 192 held operand bits
    gate_check: PASS, 54 gates held over 13 runs, 128666399 closed edges checked
    mutant proof ple_overrun_bound: PASS
    shift_power_check: PASS, every window within its target, no macro access and every data, bit-mask and address pin held
    storm_power_breakdown: PASS, 38.793 mW over 47721 instances against the sign-off's 38.793 mW (-0.000 %)

The hand-off views gave sign-off's eight worst slacks with 0.00 ps of
difference, and the trial top joined all 239 pins with 4,219 access points
and no marker. Run 42, ``signoff run signoff/ple.toml --release`` on run
41's results, gave::

    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 31 passed; not applicable: rebuilt, levels, faults

It took 30 minutes beside a run of the landing checks.

8. Results
==========

The figures of release 1.3 (run 41) are listed below beside release 1.2's
(run 34).

.. table:: Release 1.2 against release 1.3

   ==============================  ===============  ===============
   Figure                          1.2 (run 34)     1.3 (run 41)
   ==============================  ===============  ===============
   Gate cells (gates, clones)      54 (54, 0)       156 (54, 102)
   Cells at synthesis              35,770           36,193
   Placed cells, area (um2)        46,048, 738,060  47,705, 751,969
   Setup slack, func slow          +0.527 ns        +0.326 ns
   Hold slack, fast                +0.063 ns        +0.076 ns
   Clock skew (sign-off)           0.34 ns          0.27 ns
   Clock insertion (clock check)   2.30 ns          2.12 ns
   Tree cells                      1,507            1,372
   Storm power                     39.75 mW         38.79 mW
   Storm, clock network            5.80 mW          5.30 mW
   Storm, registers                10.39 mW         10.29 mW
   Storm, combinational            7.03 mW          6.66 mW
   Storm, macros                   16.54 mW         16.54 mW
   Shift power, alternating        31.09 mW         29.60 mW
   Shift power, pseudo-random      22.23 mW         20.83 mW
   Shift, clock network (alt.)     3.67 mW          3.11 mW
   Shift, lanes' first stage       1.345 mW         0.038 mW
   (alt.)
   Shift, combinational (alt.)     7.21 mW          6.34 mW
   Shift drop, current density     0.290%, 30.7%    0.277%, 32.9%
   (alt.)
   Storm drop, current density     0.320%, 33.0%    0.246%, 26.6%
   ==============================  ===============  ===============

The shift power by part is in the specification, section 6.7. The holds did
what the sizing expected (the first stage fell by 1.31 and 1.07 mW). The
clones brought the clock network down by 0.56 and 0.58 mW, their own 102
cells included, but the combinational cells outside the lanes rose by 0.52
and 0.36 mW (the sequencer by 0.23 mW; the drivers of the gate enables alone
from 0.04 to 0.09 mW), partly the clones' longer enable nets and their
buffers and partly the new placement. The sizing had charged the enable wire
0.04 mW, so the clones' expected net saving of 0.31 mW did not show, and the
margin of 0.3 mW carried the release.

The worst setup path runs in lane 2's multiplier, from ``coef[10]`` through
its hold gate to ``partial_low[24]`` (+0.326 ns at the slow corner), where
release 1.2's ran from lane 1's ``step[12]`` to ``partial_high[22]``
(+0.527 ns). The layout of the trial with the same RTL kept +0.618 ns in the
flow's timing. That figure was set beside sign-off's timing of another
layout, and sign-off gave run 39's layout +0.524 ns, so it does not show
where the loss lies. Release 1.4's record (``runs/21_release_1_4.rst``,
section 2) attributes it: lane 2's multiplier cone was placed 605 um tall in
a channel between two banks, with weak cells on long wires that repair left
alone because the flow timed the path positive on its own extraction,
0.19 ns above sign-off's. The kept operand nets and the holds are not its
cause. The worst
hold path runs from the ring bridge's ``acc_wdata[42]`` to a data pin of
bank 2 (+0.076 ns at the fast corner). With the fill as grounded wires the
slow setup falls by 0.074 ns in the flow's timing.

9. Open
=======

* The clones' enable nets cost more than the sizing allowed; the reach and
  the least count were derived from run 34's rates and were not tuned.
* The operand holds are seen with ``scan_en`` high only by the scan bench
  and the project's timing check. No mutant of the sign-off draw lies on
  them; a hold stuck open is caught by the scan bench on the netlist and by
  no RTL bench.
* The schedule's formula for ``PT`` allows a fill and drain of 100 cycles,
  and the longest product seen took 104 beyond ``PRODUCT_CYCLES``. ``PT``
  is unchanged at 4, 6 and 12 lanes, and the proof bounds 6 lanes only.
* The flow's own extraction, which the shift power and clock checks read,
  takes 2 ohm a via cut where the technology LEF gives 20.
* Every earlier open point of the README, section 4, stands.
