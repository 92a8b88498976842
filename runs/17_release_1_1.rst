.. ===========================================================================
.. 17_release_1_1.rst    Release 1.1, macro enables held off in scan shift
.. ===========================================================================

=================================================
Runs 24 to 26: release 1.1 (ECO 1)
=================================================

1. Change
=========

In release 1.0.1 the 16 SRAM wrappers pass their enables straight from
registers that shift random data in scan shift, so the macros read and write
at random addresses in every shift cycle. That made scan shift the block's
heaviest load (69.69 mW in the alternating window against 50.29 mW in the
step storm, run 22) and overwrote the macros' contents with every pattern.
Release 1.1 holds every macro enable inactive while ``scan_en`` is high:
``A_MEN``, ``A_WEN`` and ``A_REN`` of the twelve banks and of the state and
gains memories, and both ports of the two step memories. Capture
(``scan_en`` low) and function mode are unchanged.

The change is made as an ECO on the routed database of release 1.0.1, whose
RTL, scripts and rebuild stay as they are. The RTL change and the scan
bench's new checks are patches (``eco/eco1_rtl.patch``,
``eco/eco1_tests.patch``) that make applies to a copy in ``build/eco1``. The
locked testbench is unchanged and passes on the patched RTL.

Release 1.1 is commit dc3e7b8. Later commits change only documents, records,
and the picture of section 2 with its generator.

2. The ECO stage
================

``flow/eco1.tcl`` reads release 1.0.1's final database and finds every
macro enable pin by query. A pin on a net that a tie cell drives (``A_REN``
and ``B_WEN`` of the step memories) is already constant and stays. For each
other enable net it adds one ``sg13g2_nor2b_1`` (``Y = B_N & ~A``) with the
enable on ``B_N`` and ``scan_en`` on ``A``, and moves the net's macro pins to
the gate's output. Each gate goes into the free sites nearest the first pin
it feeds, outside the 4.8 um macro halo, and takes ``scan_en`` from the
nearest net of the existing ``scan_en`` buffer tree that has fewer than
eight loads. Fill cells under a gate are removed and the gaps filled again.
A bank pair's shared write enable gets one gate, and so do the step
memories' shared port A and port B enables.

Six read enables (banks 1, 4, 10 and 11, the gains and the state memory)
are driven by a gate that already takes the same macro's memory enable on an
input that alone holds its output low (the ``B_N`` of a ``nor2b`` or an
input of an ``and3``). That input moves to the held memory enable, and the
read enable needs no gate of its own. The other loads of two of these nets
are data pins of scan flops (``u_pd.gains_read`` and ``u_pd.state_read``),
which take their scan input while ``scan_en`` is high, so that nothing sees
the change outside the macros.

All cells but the new gates are locked while the placement is legalized,
the wires of the touched nets are destroyed, and global and detailed routing
run incrementally. The stage then extracts, reports and writes the database,
and the usual GDS and fill stages follow. ``reports/eco1_changes.rpt`` lists
every gate with its enable net, its ``scan_en`` net, its place and its pins.

::

    gate                     cell       enable       scan_enable   place (um)     pins
    eco1_hold_bank0_a_men    sg13g2_nor2b_1 _01690_  net4370       684.96 517.86  u_feedforward.g_bank[0].u_bank.u_sram/A_MEN
    eco1_hold_bank0_a_wen    sg13g2_nor2b_1 net9159  net4370       693.60 517.86  ...g_bank[0]/A_WEN, ...g_bank[1]/A_WEN
    eco1_hold_step_a_men     sg13g2_nor2b_1 net19267 net19430      249.12 593.46  step_hi and step_lo A_MEN, A_WEN
    Gates added: 32
    Nets rerouted: 86

.. image:: ../doc/images/eco1_bank0_gates.png
   :width: 800
   :alt: The channel between banks 0 and 1 with four hold gates beside the enable pins

The picture (``make picture-eco1`` with ``scripts/eco_picture.py`` of commit
a1500cc, from the ECO build's final DEF; both left the tree with release
1.2) shows
the channel between banks 0 and 1: the hold gates in red, the banks' enable
pins in green on their facing edges, and the standard cells around them.

The stage took seconds. Detailed routing rerouted only the touched nets
(1.8 s on 8 threads) and ended with no marker, and the antenna check found
nothing. The sign-off command's frozen check compared the final DEF with
release 1.0.1's:

::

    PASS  frozen       7 of 7 items passed
            note: logic: frozen.except allows 18 changes
    figures: cells_added=32 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=115

Ports, pins, outline, placement and the clock tree are unchanged, and no
start cell moved. The kept logic differs only at the 16 macros and at the two
read flags above, which ``frozen.except`` lists with the reason. The added
gates themselves are no change in any kept item, so they are not listed
there (an entry that matches no change fails the check). The router moved
the wires of 29 neighbouring nets besides the 86 that the script touched.

3. Checks
=========

Run 24 was the first sign-off run of the ECO build. ``make signoff`` on a
clean checkout of dc3e7b8 (run 25) rebuilt release 1.0.1 from the RTL and
signed it off, then built and signed off the ECO, each with every project
check, in 73 minutes on 8 threads. Release 1.0.1's final DEF came out
byte-identical to run 22's and ended OPEN on TM2.c as before, and the ECO's
final DEF came out byte-identical to run 24's, so the two runs' figures
agree. Every project check of both builds passed but ``eco1-shift-power``
(section 3.5), so the target exited with an error after running them all.

3.1 Sign-off
------------

The ECO configuration (``signoff/ple_eco1.toml``) includes the same locked
limits. Every check passed but drc, whose one failure is the kit's TopMetal2
density rule TM2.c, held open by the same 'tool:' row as release 1.0.1
(README, section 4). Run 25 therefore ended OPEN:

::

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  frozen       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed, 1692 s
    SIGNOFF OPEN ple-eco1 (not signed off): 29 passed; open: drc; not applicable:
    rebuilt, levels, faults, record

Run 24 had failed the same rule before the pending row named the ECO's
configuration, since a row applies only to the configuration of its key.

``signoff run signoff/ple_eco1.toml --release`` then judged the same build
with the release bars (run 26), in 26 minutes. It compared the run's figures
with ``runs/signoff.csv``, as run 25 had recorded them, and failed only on the
pending row, since a release run allows nothing open:

::

    FAIL  drc          3 of 4 items passed, 1545 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
            [%]: 25.00.' at (1852.20, 463.05) in ple [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ple-eco1 (not signed off): 30 passed; failed: drc; not
    applicable: rebuilt, levels, faults

Release 1.1 is made with the TM2.c row open, as release 1.0.1 was. The
extra rules ran in run 25 and found nothing.

3.2 Scan shift and capture
--------------------------

The patched scan bench drives ``scan_en`` and, at every rising edge with
``scan_en`` high, counts each of the 54 enable pins that is not 0 (a 1 or an
X). After the chains' four patterns it runs 16 capture rounds, each a
pseudo-random load and one capture edge with ``scan_en`` low, and every
memory enable (``A_MEN``, and ``B_MEN`` of the step memories) must be
asserted in at least one of them. On the ECO netlist:

::

    macro enables: 14892 shift cycles, 16 capture cycles in 16 rounds
    u_feedforward.g_bank[0].u_bank.u_sram   A     0     0     0     11     11     0     0
    u_receiver.u_step_hi.u_sram             B     0     0     0     16      0    16     0
    macro_enables: PASS, 16 macros held in 14892 shift cycles and enabled in capture
    scan: PASS, 8 chains, 16 macros

``make eco1-scan-baseline`` runs the same bench on release 1.0.1's netlist,
and passes only if the enable check fails there while the chains pass:

::

    fault: u_receiver.u_step_hi.u_sram B_REN active in 11624 of 14892 shift cycles, first in shift cycle 0
    macro_enables: FAIL, 50 shift faults, 0 capture faults
    eco1-scan-baseline: pass, macro enables are active in shift on the release 1.0.1 netlist

3.3 Equivalence
---------------

``make eco1-equivalence`` proves the ECO's routed netlist equal, with
``scan_en`` held low, to the changed RTL and to release 1.0.1's RTL. Both
ended ``EQUIVALENT (exit 0)`` with the 16 macros compared at their pins. The
sign-off command's equiv and rtl checks compared the netlist with the
changed RTL's synthesis and with the changed RTL, also with ``scan_en`` at 0.
The enables' behaviour with ``scan_en`` high rests on the scan simulation
alone, since every register's next state differs in shift.

3.4 Timing
----------

Sign-off slack of both releases is listed below, worst over each mode and
corner.

.. table:: Sign-off slack before and after the ECO

   ==================  ============  ============  ============  ============
   Mode and corner     Setup, 1.0.1  Setup, 1.1    Hold, 1.0.1   Hold, 1.1
   ==================  ============  ============  ============  ============
   func, slow          +0.700 ns     +0.700 ns     +0.254 ns     +0.242 ns
   func, typical       +2.000 ns     +2.001 ns     +0.150 ns     +0.143 ns
   func, fast          +2.605 ns     +2.605 ns     +0.061 ns     +0.061 ns
   shift, slow         +14.664 ns    +14.664 ns    +0.254 ns     +0.274 ns
   shift, typical      +18.214 ns    +18.214 ns    +0.150 ns     +0.150 ns
   shift, fast         +20.224 ns    +20.224 ns    +0.061 ns     +0.061 ns
   ==================  ============  ============  ============  ============

With the GDS fill as grounded wires (``make fill-timing``) the slow corner
loses 0.095 ns of setup in function mode and up to 0.008 ns of hold (shift),
against 0.094 and 0.004 ns in release 1.0.1. Hold at the fast corner does not
move.

Sign-off holds ``scan_en`` by case analysis in both modes (0 in function
mode, 1 in shift), so the new gates are constant there and the paths from
``scan_en`` to the macro pins are not timed by it. ``make eco1-enable-timing``
times them in shift mode at 40 ns with ``scan_en`` released and given the
shift inputs' budget (16 ns), on the sign-off run's parasitics, one corner a
session. All 50 live enable pins have a path, and the worst are:

::

    corner slow_1p08V_125C, shift clock 40.0 ns, scan_en released
    enable_hold_timing: PASS, 50 live enable pins, worst setup 13.272 ns, worst hold 2.294 ns
    corner fast_1p32V_m40C, shift clock 40.0 ns, scan_en released
    enable_hold_timing: PASS, 50 live enable pins, worst setup 19.812 ns, worst hold 0.760 ns

On release 1.0.1 the same check fails, with no path from ``scan_en`` to any
of the 50 pins. With the enables held at 0 in shift, the macros' input
timing checks, which their views condition on the enables, have no path in
shift mode: the hold class "registers to SRAMs" read +0.087 ns in release
1.0.1 and has no path now, and the sign-off run times 30,894 endpoints
against release 1.0.1's 32,126. The 1,232 that dropped out match the macros'
live address, data, mask and enable pins. Function mode still times them at
the core period, and capture runs at 25 MHz.

3.5 Power, drop and current density
-----------------------------------

Both shift windows were analysed again with the SRAM estimate of release
1.0.1 (``make eco1-shift-power`` sets them beside run 22's):

.. table:: Supply figures before and after the ECO, typical corner

   ==================  ==================  ================  ==================  ================
   Figure              Shift alt., 1.0.1   Shift alt., 1.1   Shift rnd., 1.0.1   Shift rnd., 1.1
   ==================  ==================  ================  ==================  ================
   Power               69.69 mW            32.18 mW          53.87 mW            23.39 mW
   SRAM macros         39.41 mW            1.90 mW           32.15 mW            1.69 mW
   Counted accesses    20.48 mW            0.00 mW           18.56 mW            0.00 mW
   Drop, VDD           0.488%              0.292%            0.368%              0.208%
   Drop, VSS           0.462%              0.276%            0.348%              0.196%
   Worst density       50.4% (Metal4)      31.5% (Metal1)    37.9% (Metal4)      22.5% (Metal1)
   Worst tap current   15.23 mA (VDD 5)    8.33 mA (VDD 5)   -                   -
   ==================  ==================  ================  ==================  ================

The step storm is unchanged: 50.30 mW, 0.363% drop and 33.7% (Metal1).
Scan shift now draws less than the storm. Each window fell by the change in
the macros' power, to within 0.02 mW, and the power outside the macros
stayed at 30.28 mW in the alternating window.

The target of a fall at least as large as the macros' whole share in shift
(39.41 mW and 32.15 mW) is missed by 1.90 mW and 1.69 mW, the macros' own
clock pin power while idle, because their clocks still run in shift and the
clock tree is frozen. ``make eco1-shift-power`` fails on it, and the miss is
listed in the README:

::

    shift, alternating         69.69 mW     32.18 mW    -37.51 mW
      SRAM macros              39.41 mW      1.90 mW    -37.51 mW
    shift_power_compare: FAIL, alternating: 32.18 mW, above 30.28 mW (69.69 mW less the macros'
    39.41 mW); random: 23.39 mW, above 21.72 mW (53.87 mW less the macros' 32.15 mW)

Run 27 (release 1.1.1) found two faults in this section. Release 1.0.1's
figures counted every macro access twice, and the remainder is drawn by the
macros' data, bit-mask and address pins, not by their clock pins. Its record
gives the corrected figures and the breakdown by pin and condition.

4. Hand-off views
=================

``make handoff`` rebuilt every view from the ECO's final database and read
it back: the abstract against the DEF, the netlist, SPEF and SDC in a fresh
timer at both corners, the timing models against the block's own port
timing, and the trial top on the abstract (5,034 access points, at least 11
a pin, no marker, every net joined). All passed. Against release 1.0.1's
views, the SDCs are byte-identical, the pins, outline and taps of the
abstract are unchanged and a few obstruction rectangles differ where
rerouted wires lie, the netlists hold the 32 gates, and the timing models'
tables moved by at most 2.9 ps (slow) and 0.9 ps (fast) with no arc added or
removed.

5. Not done or open
===================

* The shift power target is missed by the macros' idle clock power
  (section 3.5).
* TM2.c stays open, as in release 1.0.1.
* Mutant 7 of the ECO's draw (``enable_held & ~write`` stuck at 1, bank 0's
  read enable held high) survives. With the memory enabled for a write, it
  turns the write into a write-through to the read data, which the design
  takes only after a read of its own. It is argued, not proved, to be
  invisible at the outputs; no test was added. Survivors 12, 95 and 100 of
  release 1.0.1 remain, and mutant 97 is now proved equivalent. The mutants
  check passes.
* The capture check asks for each memory enable, not each read enable: in the
  16 rounds, six banks never assert ``A_REN`` in capture, so an ECO that held
  a read enable low in capture would pass the simulation. The equivalence
  proofs cover capture.
* The simulation samples the enables at the rising edge only, with no delay.
