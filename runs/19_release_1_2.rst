.. ===========================================================================
.. 19_release_1_2.rst    Release 1.2, clock gating by register group
.. ===========================================================================

=================================================
Runs 30 to 38: release 1.2
=================================================

1. Change
=========

Release 1.2 gates the core clock by register group and holds every macro
input in scan shift. It is rebuilt from the RTL with the same function,
ports, pins, outline, core, macro places, power grid, trunk and tap trees as
release 1.1. Forty-five gates were added to the nine of release 1.1, each
through ``ple_clock_gate`` at one level, with an enable that is the OR of
every change of its group and open in reset (specification, section 6).
The SRAM wrappers hold the enables in shift as release 1.1's ECO did, the
bridge holds its write data at 0 at its source, and the port selects of the
banks, step buffers and PD memories give 0 on ``scan_en`` first. Release
1.1's ECO build left the tree, and the flow gained an ECO stage on the routed
database (``flow/eco.tcl``) for the last repairs, with a change report.

Runs 30 and 31 are trial layouts in a build folder of the working tree.
Runs 32 to 34 are ``make signoff`` on clean checkouts with ``HOME`` set at
8 threads, and run 35 is ``signoff run signoff/ple.toml --release`` on the
results of run 34. Runs 36 and 37 ran the mutant proofs and the hand-off's
power reports and trial top after run 34, and run 38 repeated ``make
signoff`` on a later commit (section 6).

2. Before the RTL
=================

The gate table (``make gate-table``) takes each group's registers in release
1.1's storm run (run 27), their change duty from the dump and their internal
power, and prices the saving of a gate of its own net of the gate. Over 45
groups and 4,216 flops it projected 41.00 mW at the change duty and 41.50 mW
at the enable duty that the gate check measured, against the target of
45.27 mW. The largest savings are the sequencer's access registers
(0.92 mW), each lane's word registers (0.34 mW) and the PD pipeline's sample
buffer (0.40 mW). The whole table is in the specification, section 6.4.

The shift budget (``make shift-budget``) set the 45 gates of the synthesized
netlist of commit b1478c3 and the 604 buffers expected below them against
the switching that the holds save in run 27's shift analysis::

    Macro pins, A_ADDR 0.011, A_BM 0.188, A_DIN 1.697, B_ADDR 0.002    1.8972 mW
    Held nets' own switching (1675 drivers)                 0.1807 mW
    Saving                                                  2.0779 mW
    Cost                                                    0.8371 mW
    Net saving                                              1.2408 mW
    shift_budget: PASS, 45 added gates and 604 buffers against the held nets

That is a saving, as the plan asks, but from release 1.1's 32.18 mW it
leaves 30.94 mW, already above the target of 30.28 mW before layout.

3. Trial layouts (runs 30 and 31)
=================================

Run 30 laid out the new RTL with the flow unchanged but for the ECO stage.
Timing closed with margin, the storm fell from 50.30 to 40.05 mW, every
macro pin was still in shift, and the shift windows came to 31.53 and
22.66 mW against 30.28 and 21.71 mW. The clock network of the shift analysis,
split by ``scripts/clock_tree_power.py``, gave the cause:

.. table:: Shift power by part, alternating window (mW)

   ================  ============  ===========  ===========  ===========
   Part              Run 27 (1.1)  Run 30       Run 31       Run 33
   ================  ============  ===========  ===========  ===========
   Flops             19.97         20.20        20.22        20.21
   Clock gates       0.01          0.10         0.10         0.10
   Leaf tree cells   1.38 (810)    2.37 (889)   1.66 (991)   1.75 (1017)
   Upper tree cells  1.17 (255)    1.43 (304)   1.83 (472)   1.78 (490)
   Macros            1.90          0.01         0.01         0.01
   Other cells       7.72          7.38         7.30         7.21
   Total             32.18         31.53        31.16        31.09
   ================  ============  ===========  ===========  ===========

With gates on the clock, the tree builder took buffers alone, where release
1.1's tree was mostly inverters, and its leaf cells drew 1.16 mW of internal
power against 0.35 mW. Run 31 gave the builder inverters and buffers: the
shift windows fell by 0.37 and 0.34 mW, the storm to 39.94 mW, and skew rose
from 0.42 to 0.52 ns, within the 0.6 ns limit. That is the flow since commit
bad129f. The rest of the rise is in the tree's size: in run 33, 1,507 cells
against 1,065 and 230,000 um of clock wire against 156,000. A lane's 461
registers now hang below four gates, and each group is spread over the
lane's whole column (the word registers of lane 2 span about 800 x 860 um in
run 33), so each subtree spans the column again, and the tree adds delay
cells to balance the small subtrees against the large. In run 33 the
subtrees below the lane gates cost 0.50 to 0.78 uW a sink in shift, against
0.41 to 0.50 below release 1.1's lane gates. Letting the tree builder copy
clock gates made no copy.

4. Frozen pins (run 32)
=======================

The first ``make signoff`` (commit cd46b8d) failed the frozen check, which
holds ports, pins, pin order and outline to release 1.1's outline file::

    fail pins: 232 changes: clk (was Metal3 0.0 68.36 0.72 68.56, is Metal3 0.0 176.72 0.72 176.92), ...
    fail pin_order: 218 changes: clk (was left edge after ring_in_data[3], is left edge after scan_out[6]), ...

The pin placer follows the netlist, and the new netlist moved the pins
within their edges. The floorplan now reads the released outline file after
the pin placer and puts every signal pin back on its released shape and
place (commit 2fc2076), and stops on a port without a released pin. The run
was stopped during DRC.

5. Fill fault (run 33)
======================

Run 33 (commit 2fc2076) passed every check of the sign-off command but DRC::

    fail rule/M2Fil.a1: 1 of 'Min. Metal2:filler width = 1.00' at (1609.44, 917.60) in ple

The fill stage drops every fill shape that breaks its width or space, but a
fault between two corners is an edge pair of two points, and its polygon has
no area, so it matched no shape. This one was a notch with corners 0.9999 um
apart. The fault is now widened by one database unit before it is matched
(commit 674be04), and the same layout then loses that one Metal2 shape.
Every project check passed but the shift power (section 7).

6. Sign-off (runs 34 and 35)
============================

Run 34 (commit 3e522f7) rebuilt the same final DEF as run 33, byte for
byte, and the fill without the faulty shape. The sign-off command gave::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ple: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed but ``check-shift-power``, whose miss stands in
``signoff/pending`` as ``ple-shift-power``, so ``make signoff`` exited with
an error after running them all. Run 35, ``signoff run signoff/ple.toml
--release`` on run 34's results, gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 31 passed; not applicable: rebuilt, levels, faults

Run 34's ``make handoff`` stopped at the failed shift power check, which its
power reports depended on, before the storm drop, current density and clock
trunk reports of the hand-off folder and before the trial top. The check now
judges the analysis's reports in a rule of its own (commit b0d5f58), and run
37 ran ``make power-reports handoff-trial-top`` on run 34's build with that
commit::

    drop: PASS, worst 0.320% (bar 1.60%)
    em: PASS, worst 33.0% of the derated limit (bar 70%)
    trunk_check: pass
    access_points      5028, least 11 (force_data[0])
    router_markers     0
    all_pins_joined    yes

Run 36, ``make check-mutant-proofs`` on commit 2573d84, proved in 97 s that
mutants 6, 12 and 101 cannot change the ports. Mutant 96 is caught by the
extra bench that run 34 already ran, and 112 stays open.

Run 38 was ``make signoff`` on a clean checkout of commit 094e236, with the
split shift power check and the mutant proofs. It rebuilt run 34's final
DEF byte for byte, gave ``SIGNOFF PASS ple: 30 passed`` again, and ran every
project check and the whole hand-off to the end::

    mutant proof ple_bridge_alive: PASS
    gate_check: PASS, 54 gates held over 13 runs, 128666399 closed edges checked
    scan: PASS, 8 chains, 16 macros, 54 gates
    shift_power_check: FAIL, 2 faults
    storm_power_breakdown: PASS, 39.748 mW over 46064 instances against the sign-off's 39.748 mW (-0.000 %)

The trial top joined every pin, and the only failing check is the shift
power's.

7. Results
==========

The figures of release 1.2 (run 34) are listed below beside release 1.1's
(run 27).

.. table:: Release 1.1 against release 1.2

   ==============================  ===============  ===============
   Figure                          1.1 (run 27)     1.2 (run 34)
   ==============================  ===============  ===============
   Clock gates                     9                54
   Cells at synthesis              35,748           35,770
   Placed cells, area (um2)        45,564, 728,792  46,048, 738,060
   Setup slack, func slow          +0.700 ns        +0.527 ns
   Hold slack, fast                +0.061 ns        +0.063 ns
   Clock skew (sign-off)           0.28 ns          0.34 ns
   Storm power                     50.30 mW         39.75 mW
   Storm, clock network            7.57 mW          5.80 mW
   Storm, registers                18.97 mW         10.39 mW
   Storm, combinational            7.22 mW          7.03 mW
   Storm, macros                   16.54 mW         16.54 mW
   Shift power, alternating        32.18 mW         31.09 mW
   Shift power, pseudo-random      23.39 mW         22.23 mW
   Shift, clock network (alt.)     2.59 mW          3.67 mW
   Shift, macros (alt.)            1.90 mW          0.01 mW
   Storm drop, current density     0.363%, 33.7%    0.320%, 33.0%
   ==============================  ===============  ===============

By unit, the storm fell most in the sequencer (1.33 to 0.25 mW), the PD
pipeline (2.88 to 1.26 mW), the ring node and bridge (0.84 to 0.11 mW), each
lane (3.2 to 3.4 mW before, 2.4 to 2.8 mW after) and the clock tree (7.53 to
5.66 mW), as ``reports/storm_power_breakdown.rpt`` lists. The worst setup
path is a lane multiplier (``u_feedforward.g_lane[1].u_lane.step[12]`` to
``partial_high[22]``, +0.527 ns at the slow corner), and the worst path to a
gate enable is the sequencer's ``coef_bank[3]`` to lane 1's unit gate
(+0.552 ns). The worst hold is the state memory's data pin from the PD
FIFO (+0.063 ns, fast). The ECO stage of run 34 added 20 hold buffers,
resized 5 cells, moved 3 and rerouted 55 nets::

    eco: 20 cells added, 0 removed, 5 resized, 3 moved, 55 nets rerouted

The paths from ``scan_en`` to the 1,230 live macro input pins, timed in
shift with ``scan_en`` released, keep +10.875 ns of setup (slow) and
+0.542 ns of hold (fast). The scan bench flushed all eight chains with no
macro enable active and no macro data, mask or address pin moving in 14,892
shift cycles, and every one of the 54 gates pulsed at every shift edge. The
gate check held every gate's group over 128.7 million closed edges, and the
final netlist was proved equal to release 1.1's RTL with ``scan_en`` low.

8. Open
=======

* Scan shift power misses its targets by 0.81 and 0.52 mW (section 3),
  with the cause measured. Placing each group's registers together, or
  holding the lanes' multiplier operands in shift, would lower it, and
  neither is in the specification.
* Mutant 112 has no test and no proof.
* The clock gate check does not cover the bank data gates of a four-lane
  build, and it runs in the team's simulator only.
* The gate table and the shift budget read release 1.1's build and sign-off
  run of run 27, which a checkout of commit a1500cc rebuilds.
