.. ===========================================================================
.. 16_release_1_0_1.rst    Release 1.0.1 of the position-loop engine
.. ===========================================================================

=======================================
Runs 22 and 23: release 1.0.1
=======================================

1. Release
==========

Release 1.0.1 is commit 021be6a. It keeps the RTL, the constraints and the
routed layout of release 1.0 (7119ced) and changes four things around them:
the supply figures count the SRAMs' read and write energy per access, the LEF
abstract keeps every pin clear of obstruction, the GDS carries metal and
device fill, and the kit's density rules run in sign-off. The final DEF of
run 22 is byte-identical to that of run 20, so the fill is the only change to
the layout. Later commits change only documents and records.

2. Runs
=======

``make signoff`` on a clean checkout of 021be6a (run 22) rebuilt the block
from the RTL to the filled GDS and the hand-off views on 8 cores in
38 minutes. The sign-off command ended OPEN, with one failure, the
one on the pending list, and every project check passed:

::

    PASS  lvs          12 of 12 items passed, 773 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 1220 s
    OPEN  drc          3 of 4 items passed, 1750 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
            [%]: 25.00.' at (1852.20, 463.05) in ple [open: tool: ...]
    SIGNOFF OPEN ple (not signed off): 28 passed; open: drc; not applicable:
    frozen, rebuilt, levels, faults, record

``signoff run signoff/ple.toml --release`` then judged the same build with
the release bars (run 23), in 23 minutes. It compared the run's figures with
``runs/signoff.csv`` and failed only on the pending row, since a release run
allows nothing open:

::

    PASS  gatesim      24 of 24 items passed, 953 s
    FAIL  drc          3 of 4 items passed, 1373 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
            [%]: 25.00.' at (1852.20, 463.05) in ple [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ple (not signed off): 29 passed; failed: drc; not
    applicable: frozen, rebuilt, levels, faults

Release 1.0.1 is made with the TM2.c row open, as the README says. The
extra rules ran in run 22 and found nothing.

3. SRAM power at the estimate
=============================

The kit's SRAM views condition the clock energy of an access on ``MEN``,
``WEN`` and ``REN`` together, and the power analysis takes the three as
independent, so release 1.0 counted 1.49 mW for the 16 macros in the step
storm. The specification (section 9.3) now derives each macro's read and
write energy from the typical views and its access rate from the schedule,
with a product taken as running without a gap, and the sign-off
configuration adds the result to every instance (``macro_mw``): 0.991 mW a
bank, 1.222 mW a step buffer and 0.356 mW for the state and gains memories,
15.05 mW in all. ``make check-sram-power`` prices the access counts of the
bank read check over the storm window and holds ``macro_mw`` above them:

::

    RM_IHPSG13_1P_512x64_c2_bm_bist           12         0.8171       0.9910
    RM_IHPSG13_1P_64x64_c2_bm_bist             2         0.3316       0.3560
    RM_IHPSG13_2P_512x32_c2_bm_bist            2         0.9863       1.2220
    sram_power: PASS, storm total 12.180 mW above the kit's views

The check was seen to fail on a configuration with 0.800 mW for the banks.
The scan shift analysis counts every macro's reads and writes at its clock
edges in each window of the dump and adds their energy to the instance
(20.48 mW in the alternating window, 13.68 mW in the pseudo-random one). The
solver adds a power set on an instance to the timer's own, so a first
version that set the whole instance power counted the views' share twice;
the drop report's new tap currents, which must add up to the power, showed
it (73.85 mA against 58.07 mA).

The supply figures of release 1.0 (run 20) and of this release (run 22) are
listed below, all at the typical corner.

.. table:: Supply figures before and after the SRAM estimate

   ==========================  =================  =================  =================  =================
   Figure                      Storm, 1.0         Storm, 1.0.1       Shift alt., 1.0    Shift alt., 1.0.1
   ==========================  =================  =================  =================  =================
   Power                       35.24 mW           50.29 mW           49.21 mW           69.69 mW
   SRAMs                       1.49 mW            16.54 mW           18.93 mW           39.41 mW
   Drop, VDD                   0.274% (3.28 mV)   0.363% (4.36 mV)   0.380% (4.56 mV)   0.488% (5.86 mV)
   Drop, VSS                   0.266% (3.19 mV)   0.354% (4.25 mV)   0.359% (4.30 mV)   0.462% (5.54 mV)
   Worst density of derated    25.7% (Metal1)     33.7% (Metal1)     37.8% (Metal1)     50.4% (Metal4)
   Worst tap current           8.35 mA (VSS 1)    11.68 mA (VSS 1)   11.44 mA (VDD 5)   15.23 mA (VDD 5)
   Drop at bank 0, VDD         2.24 mV            2.93 mV            1.99 mV            2.86 mV
   Drop at bank 11, VDD        1.19 mV            1.69 mV            2.51 mV            3.26 mV
   ==========================  =================  =================  =================  =================

The worst density by layer is listed below for both modes after the change.

.. table:: Worst current density by layer, share of the derated limit, run 22

   ===========  ==========  ==================  ====================
   Layer        Step storm  Shift, alternating  Shift, pseudo-random
   ===========  ==========  ==================  ====================
   Metal1       33.7%       44.8%               33.3%
   Via1 to 3    2.8%        2.3%                1.7%
   Metal4       30.9%       50.4%               37.9%
   Via4         13.2%       19.7%               14.8%
   Metal5       26.6%       33.7%               25.2%
   TopVia1      23.0%       33.7%               25.4%
   TopMetal1    28.0%       36.4%               27.6%
   ===========  ==========  ==================  ====================

Both modes stay within both bars. In the storm the worst drop stays at the
west end of the core and the step buffers; in shift it lies at the state
macro at the east end. ``runs/signoff.csv`` was recorded again by run 22,
because the power figures moved.

4. Pins of the LEF abstract
===========================

The abstract writer merges each pin's own stub into the obstruction of its
layer. A script now cuts each pin's shape, grown by its layer's least spacing
(0.21 um on Metal2 to Metal4, 1.64 um on TopMetal1), out of the obstructions
of that layer; the block's metal there belongs to the pin's net. The abstract
read-back fails on a pin with less clearance. On the release 1.0 abstract it
failed all 249 pin shapes, the nine east pins among them:

::

    east     Metal3     SIGNAL        9    0.210    0.000      9
    west     Metal3     SIGNAL       98    0.210    0.000     98
    inside   TopMetal1  POWER         5    1.640    0.000      5
    fail: 249 failures

and on the abstract of run 22 it passed:

::

    Side     Layer      Use      Shapes  Spacing    Least  Short
    east     Metal3     SIGNAL        9    0.210    0.210      0
    west     Metal3     SIGNAL       98    0.210    0.210      0
    inside   TopMetal1  POWER         5    1.640    1.640      0
    pass: 0 failures

``make handoff-trial-top`` places the abstract in a die with a 30.24 um
margin, routes each of the 239 signal pins to a port on the same side with
the router on Metal1 to TopMetal1, and fails on a pin without access, a
router marker or an unjoined net (seen failing on an abstract whose
obstructions reach past the east edge: no access point on 9 pins). On the
abstract of run 22 it found 5,034 access points, at least 11 on every pin,
and ended with no marker and every net joined. The same trial on the release
1.0 abstract also routed clean (3,586 access points, at least 6 a pin),
because the router takes an obstruction over a pin's own shape as part of
the pin. The trial therefore shows the new abstract in use, and the
clearance itself is held by the read-back.

5. Fill and density
===================

``make gds`` now streams the layout to ``6_unfilled.gds`` and a fill stage
adds Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill to its top cell,
by the fill rules of the SG13G2 layout rules (sections 5.6, 5.9, 5.18 and
5.23). The metal fill follows the gaps between wires, 1 to 5 um wide (5 to
10 um on TopMetal1), and keeps 0.6 to 3.05 um from drawn metal to limit its
coupling. Activ and GatPoly fill go only outside the cells and SRAMs, which
leave 3.6% of the die. Nothing goes on TopMetal2, and nothing on Metal1 to
Metal4 inside the SRAMs; Metal5 and TopMetal1 fill does cross them, because
the macros draw nothing there and the two layers miss their minimum without
it (34.7% and 23.6% with the SRAMs kept free). The global densities before
and after are listed below.

.. table:: Global density before and after fill

   =========  ======  ======  ============
   Layer      Before  After   Limits
   =========  ======  ======  ============
   Activ      35.19%  35.27%  35 to 55%
   GatPoly    19.77%  19.89%  at least 15%
   Metal1     34.95%  37.67%  35 to 60%
   Metal2     28.49%  36.29%  35 to 60%
   Metal3     32.91%  36.53%  35 to 60%
   Metal4     34.49%  38.64%  35 to 60%
   Metal5     29.45%  38.20%  35 to 60%
   TopMetal1  21.92%  32.92%  25 to 70%
   TopMetal2  0%      0%      25 to 70%
   =========  ======  ======  ============

Without fill the density deck found M1.j to M5.j, TM1.c, three M2Fil.h windows
and TM2.c. With the fill every density rule passes but TM2.c, the 25% global
minimum of TopMetal2, which a block that leaves TopMetal2 to the chip grid
cannot meet. It stands in ``signoff/pending`` with a reason that starts with
'tool:', and ``check-topmetal2``, which now counts every datatype of
TopMetal2, stands in for it (seen failing on one TopMetal2 fill shape). The
chip's grid and fill must give TopMetal2 its density over the block. The
whole DRC of run 22:

::

    OPEN  drc          3 of 4 items passed, 1750 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
            [%]: 25.00.' at (1852.20, 463.05) in ple

The extracted timing of sign-off is taken from the DEF and does not see the
fill. ``make fill-timing`` adds the fill of the GDS to a fresh copy of the
layout as wires of a grounded net, the pessimistic bound of floating fill,
and times both modes with and without it on the hand-off extraction, one
corner a session. Net capacitance rose by 22.2 pF (3.4%) at the slow corner.

.. table:: Worst slack without and with the fill, run 22 (ns)

   ======  =====  ======  =======  =======  ======
   Corner  Mode   Check   No fill  Fill     Change
   ======  =====  ======  =======  =======  ======
   slow    func   setup   0.554    0.460    -0.094
   slow    func   hold    0.262    0.258    -0.004
   slow    shift  setup   14.501   14.409   -0.091
   slow    shift  hold    0.262    0.258    -0.004
   fast    func   setup   2.605    2.600    -0.005
   fast    func   hold    0.060    0.060    0.000
   fast    shift  setup   20.161   20.129   -0.032
   fast    shift  hold    0.060    0.060    0.000
   ======  =====  ======  =======  =======  ======

The fill costs at most 0.094 ns of setup (slow, function mode, a lane's
accumulate path) and 0.004 ns of hold. Sign-off's setup slack of +0.700 ns
and hold slack of +0.061 ns cover it, and so do the hand-off views' own
+0.554 ns and +0.060 ns.

6. Views
========

``make handoff``, run by ``make signoff``, wrote the views into
``build/ple/handoff``. The netlists, timing models, SPEF and SDC are
byte-identical to those of run 20; the files that changed are listed below.

.. table:: Hand-off files of run 22 that changed

   ==============================  ===========  ===========
   File                            Run 20 (B)   Run 22 (B)
   ==============================  ===========  ===========
   ``ple.gds``                     64,393,914   72,036,674
   ``ple.lef``                     369,374      389,877
   ``drop_func.rpt``               1,165        2,723
   ``drop_shift_alternating.rpt``  1,096        2,522
   ``drop_shift_random.rpt``       1,094        2,514
   ``em_func.rpt``                 2,104        2,163
   ``em_shift_alternating.rpt``    2,111        2,169
   ``em_shift_random.rpt``         2,108        2,166
   ==============================  ===========  ===========

Every read-back passed, the trial top among them.

7. Other changes
================

* ``make signoff`` stops at once, with a message, when ``HOME`` is unset,
  because Magic crashes at start-up without it. It was seen to stop with
  ``env -u HOME``, and to go on with ``HOME`` empty.
* The README and the integration notes state the system context as 19 chips,
  each holding one block, and give the block's side of a ring hop between
  chips.
* The release is named by its commit. No tag was published for release 1.0.

8. Open
=======

The pending list holds the TM2.c row. The weaknesses that stay open are
listed in the README (section 4).
