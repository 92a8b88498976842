.. ===========================================================================
.. 18_release_1_1_1.rst    Release 1.1.1, density rules and shift power
.. ===========================================================================

=================================================
Runs 27 to 29: release 1.1.1
=================================================

1. Change
=========

Release 1.1.1 keeps the RTL, the netlists and the layouts of releases 1.0.1
and 1.1 and changes how they are judged. Two open points of release 1.1 were
decided:

* The kit's density rules are the chip's. Their global bounds are judged
  over the assembled die, with the chip's grid and fill over the block, and
  TM2.c asks for 25% TopMetal2, a layer that the specification gives to the
  chip grid. Both configurations now run DRC without the density deck, the
  sign-off command's default for a block, and the two TM2.c rows left
  ``signoff/pending``. This is neither a waiver nor a fault of the command.
* The remainder of the shift power target (1.90 and 1.69 mW in release
  1.1) was attributed to the macros' clock pins while idle. The kit's views
  give an idle clock edge 0 pJ, so the cause had to be found.

Release 1.1.1 is commit a1500cc. Run 27 is ``make signoff`` on a clean
checkout of it, with ``HOME`` set, and runs 28 and 29 are
``signoff run --release`` of both configurations on its results.

2. Density rules and fill
=========================

``signoff/ple.toml`` and ``signoff/ple_eco1.toml`` lost ``[decks]
density = true``, with a comment where it stood. DRC now runs the kit's main
and extra rules, and a release run the main rules, as before. The fill stage
is unchanged, and the GDS still carries the kit's fill on Activ, GatPoly and
Metal1 to TopMetal1. The fill stage's own report of run 27 is listed below.
It gives the global density of the metal layers before and after fill, and
the added area alone for Activ and GatPoly, whose densities after fill come
from the density deck of run 22 (35.27% and 19.89%).

.. table:: Fill stage of run 27, release 1.0.1's GDS

   ==========  ======  ===========  ======  ======
   Layer       Shapes  Added (um2)  Drawn   Filled
   ==========  ======  ===========  ======  ======
   Activ       699     2,796        -       -
   GatPoly     2,092   4,184        -       -
   Metal1      15,361  93,518       34.94%  37.67%
   Metal2      32,052  267,702      28.49%  36.29%
   Metal3      15,056  124,149      32.91%  36.53%
   Metal4      12,787  142,229      34.49%  38.64%
   Metal5      23,539  299,966      29.45%  38.20%
   TopMetal1   5,718   377,383      21.92%  32.92%
   ==========  ======  ===========  ======  ======

When the density deck last ran on this fill (run 22), every density rule
passed but TM2.c. ``check-topmetal2`` now stands as the check of the
block's layers: it fails on any TopMetal2 shape of any datatype, drawn or
fill, and measures TM2.bR. In run 27 it found none in either GDS::

    gds build/ple/6_final.gds, top cell ple
    TopMetal2 (134, every datatype): 0 shapes, 0.0 um2; 0 wider than 5.0 um
    topmetal2_check: pass, nothing on TopMetal2

The specification's sign-off section, the integration notes (sections 4 and
12) and the README say that the kit's density rules are not run at block
sign-off, why, and that the chip must run them over the block with its grid
and fill, TM2.c included.

3. Shift power remainder
========================

3.1 Breakdown
-------------

``scripts/macro_pin_power.py`` rebuilds each macro's power in a shift window
from the kit's typical views and the activity that the analysis put on
every input pin: the pin's toggle rate and duty (from the dump for every
enable, address, data and bit-mask pin, from the clock for the clock pins),
each ``internal_power`` group's ``when`` condition weighed by the duties as
the analysis weighs it (independent pins), and the mean of the rise and fall
energy. It fails unless the pins give the analysis's figure of every macro
within 0.1%. On both releases they gave it to four digits.

In release 1.1 the whole remainder lies on the data, bit-mask and address
pins with ``MEN`` low. The clock pins' conditions all weigh 0 but
``!MEN & !WEN & !REN``, whose energy is 0. The alternating window of run 27
gives, over all 16 macros:

.. table:: Macro power of release 1.1 by pin and condition, alternating window

   =========  ===========  ====  ==============  =========  =======
   Pins       Condition    Pins  Toggles a ns    P(when)    mW
   =========  ===========  ====  ==============  =========  =======
   A_DIN      !A_MEN       960   0.0112          1.000      1.697
   A_BM       !A_MEN       960   0.0013          1.000      0.188
   A_ADDR     !A_MEN       138   0.0138          1.000      0.011
   B_ADDR     !B_MEN       18    0.0139          1.000      0.002
   A_CLK      every state  16    0.050 (clock)   -          0.000
   B_CLK      every state  2     0.050 (clock)   -          0.000
   Enables    either       50    0               duty 0     0.000
   =========  ===========  ====  ==============  =========  =======

The views charge a data or bit-mask pin 0.232 pJ on a rising and 0.098 pJ on
a falling edge with ``MEN`` low, and an address pin 0.009 and 0.002 pJ. These
pins still follow the scan registers in shift, because the ECO holds the
enables only. Each bank's 64 data pins draw 0.124 mW, and the state
memory's 0.219 mW lies mostly on its bit-mask pins (0.188 mW). The cause is real within the views: the remainder is the input
pin energy of toggling data, mask and address pins of idle macros, not
clock pin power. The views also give each macro a cell leakage of 0.05 to
0.40 uW (0.006 mW over the 16), which the analysis counts apart from the
pins.

3.2 Cause in the analysis
-------------------------

The same breakdown of release 1.0.1 showed a fault in the analysis. Its
macros drew 18.93 mW in the analysis's own figure, 16.98 mW of it on the
clock pins, weighed by the enables' duties as if they were independent. The
shift analysis then added the read and write energy of every access counted
in the dump (20.48 mW), so every access was counted twice. In the alternating
window of run 25 the macros' 39.41 mW held 16.98 mW of estimated and
20.48 mW of counted clock pin energy.

The analysis now reads the state of ``MEN``, ``WEN`` and ``REN`` at every
rising clock edge of each macro port in the dump (``scripts/sram_power.py``
writes the counts by state), prices each edge at the view's clock pin energy
for that state, and sets that in place of the analysis's clock pin figure.
The other pins keep the analysis's figure. Since the solver adds a set
instance power to the analysis's own, the difference is set (negative where
the estimate was higher, seen to lower the tap currents by its amount). The
drop report gives the counted clock pin power and the number of reads and
writes, and ``eco1-shift-power`` checks that release 1.1 makes none.

Both releases were analysed again in run 27, so that before and after stand
on the same footing. Release 1.1's figures did not move, because its clock
pins drew nothing in either analysis.

.. table:: Scan shift before and after the correction, typical corner

   ====================  ==========  ==========  ==========  ==========
   Figure                1.0.1,      1.0.1,      1.1,        1.1,
                         run 25      run 27      run 25      run 27
   ====================  ==========  ==========  ==========  ==========
   Alternating, power    69.69 mW    52.74 mW    32.18 mW    32.18 mW
   Alternating, SRAMs    39.41 mW    22.46 mW    1.90 mW     1.90 mW
   Alternating, drop     0.488%      0.395%      0.292%      0.292%
   Alternating, density  50.4%       40.0%       31.5%       31.5%
   Random, power         53.87 mW    42.02 mW    23.39 mW    23.39 mW
   Random, SRAMs         32.15 mW    20.31 mW    1.69 mW     1.69 mW
   Random, drop          0.368%      0.300%      0.208%      0.208%
   Random, density       37.9%       30.7%       22.5%       22.5%
   ====================  ==========  ==========  ==========  ==========

3.3 Target
----------

The target stays as written: each shift window of release 1.1 must lie below
release 1.0.1's by at least the macros' whole share in release 1.0.1. It is
missed by the remainder of section 3.1::

    shift, alternating         52.74 mW     32.18 mW    -20.56 mW
      SRAM macros              22.46 mW      1.90 mW    -20.56 mW
      their clock pins         20.50 mW      0.00 mW    -20.50 mW
      reads and writes              400            0         -400
    shift, random              42.02 mW     23.39 mW    -18.63 mW
      SRAM macros              20.31 mW      1.69 mW    -18.62 mW
    shift_power_compare: FAIL, alternating: 32.18 mW, above 30.28 mW (52.74 mW less the macros'
    22.46 mW); random: 23.39 mW, above 21.71 mW (42.02 mW less the macros' 20.31 mW)

``make eco1-shift-power`` fails on it, and the miss stands in
``signoff/pending`` as the project row ``eco1-shift-power`` with its figure
and cause. Meeting it would need the macros' data, bit-mask and address inputs
(2,076 pins, or the registers and buses that drive them) held steady in
shift as well. Gating the macro clocks would not help, because the views
charge these pins whether the clock runs or not. Either is a change to the
design and outside this release.

4. Step-storm power
===================

``scripts/storm_power_breakdown.py`` (``make storm-breakdown``) reads the
instance powers of the sign-off run's storm analysis with the
configuration's macro power (``macro_mw``, 15.05 mW over the 16 macros),
groups them as the run's own clock, register, combinational and macro
figures, and charges each cell to a unit by its name, or, for the 35,000
cells that synthesis flattened, by the units that its fan-out cone reaches.
Release 1.1's storm in run 27 (50.30 mW, typical corner, SRAMs estimated)
breaks down as follows.

.. table:: Step-storm power of release 1.1 by group, run 27

   ===================  ======  ========  =========  =======  ======  ======  =====
   Group                Cells   Internal  Switching  Leakage  Macro   Total   Share
                                                              access
   ===================  ======  ========  =========  =======  ======  ======  =====
   Clock network        1,081   2.034     5.535      0.000    -       7.569   15.0%
   Registers            5,898   17.323    1.648      0.004    -       18.974  37.7%
   Combinational logic  38,585  1.806     5.408      0.005    -       7.218   14.4%
   Macros               16      1.446     0.039      0.006    15.048  16.538  32.9%
   Total                45,580  22.608    12.629     0.015    15.048  50.300  100%
   ===================  ======  ========  =========  =======  ======  ======  =====

.. table:: Step-storm power of release 1.1 by unit, run 27 (mW)

   ====================  ======  =====  =========  =============  ======  ======  =====
   Unit                  Cells   Clock  Registers  Combinational  Macros  Total   Share
   ====================  ======  =====  =========  =============  ======  ======  =====
   Lane 0                3,231   0.006  2.306      1.046          -       3.359   6.7%
   Lane 1                3,307   0.007  2.298      1.068          -       3.372   6.7%
   Lane 2                3,223   0.006  2.255      0.922          -       3.183   6.3%
   Lane 3                3,278   0.005  2.224      1.087          -       3.316   6.6%
   Lane 4                3,232   0.005  2.215      1.118          -       3.339   6.6%
   Lane 5                3,162   0.005  2.198      1.196          -       3.400   6.8%
   Feedforward banks     5,006   0.000  0.816      0.178          12.929  13.923  27.7%
   PD pipeline           14,381  0.002  1.975      0.108          0.793   2.879   5.7%
   Command receiver      1,633   0.005  0.538      0.169          2.816   3.528   7.0%
   Loop sequencer        1,459   0.000  1.305      0.026          -       1.331   2.6%
   Ring node and bridge  2,149   0.001  0.833      0.000          -       0.835   1.7%
   Clock tree            1,071   7.527  -          -              -       7.527   15.0%
   Not attributed        448     0.000  0.010      0.299          -       0.309   0.6%
   ====================  ======  =====  =========  =============  ======  ======  =====

.. table:: The ten largest consumers of the step storm, run 27

   ==  ======================================  ===============================  ======
   #   Instance                                Cell                             mW
   ==  ======================================  ===============================  ======
   1   u_receiver.u_step_hi.u_sram             RM_IHPSG13_2P_512x32_c2_bm_bist  1.408
   2   u_receiver.u_step_lo.u_sram             RM_IHPSG13_2P_512x32_c2_bm_bist  1.408
   3   u_feedforward.g_bank[2].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   4   u_feedforward.g_bank[11].u_bank.u_sram  RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   5   u_feedforward.g_bank[4].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   6   u_feedforward.g_bank[1].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   7   u_feedforward.g_bank[9].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   8   u_feedforward.g_bank[7].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.078
   9   u_feedforward.g_bank[0].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.077
   10  u_feedforward.g_bank[8].u_bank.u_sram   RM_IHPSG13_1P_512x64_c2_bm_bist  1.077
   ==  ======================================  ===============================  ======

The group figures agree with the sign-off run's own within 0.01%. Three
points stand out for the next power work:

* The registers draw 18.97 mW, 38% of the storm, nearly all of it internal
  power at the flops' clock pins. The six lanes take 13.50 mW of it and
  19.97 mW in all (40%), because their clock gates open for the whole
  product, which runs 4,132 of every 4,600 cycles. The loop sequencer, whose
  registers have no clock gate, draws 1.31 mW with almost no logic activity.
* The macros' 16.54 mW is mostly the configuration's scheduled access power
  (15.05 mW), which lies above the 12.18 mW that the storm's counted
  accesses give (``make check-sram-power``). The banks' 27.7% is therefore
  an upper bound.
* The clock tree draws 7.53 mW (15%), nearly all of it switching power of
  the clock nets.

The ten largest single consumers are all macros, because each carries its
scheduled access power. The largest other instance is a buffer of the east
clock tap (``clkbuf_5_2_0_clock_tap_east``, ``sg13g2_buf_16``) at 0.049 mW.
Of the flattened cells, 34,812 were charged by their fan-out cone (6.92 mW,
nearly all of them seeing one unit only), and 0.31 mW went to no unit, most
of it the buffer tree that carries the step words from the receiver to all
six lanes. The clock tree is charged as a whole, not to the units that it
clocks.

5. Sign-off
===========

Run 27, ``make signoff`` on a clean checkout of commit a1500cc with
``HOME`` set, took 81 minutes on 8 threads. It rebuilt release 1.0.1 and
the ECO, whose final DEFs are byte-identical to run 25's, and signed both
off:

::

    PASS  drc          3 of 3 items passed, 1664 s
            note: density was not checked
    SIGNOFF PASS ple: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ple-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on both builds but ``eco1-shift-power``
(section 3.3), so ``make signoff`` exited 2 after running them all. The
figures that the sign-off command recorded are those of run 25, so
``runs/signoff.csv`` was not written again. Setup slack is +0.700 ns and
hold slack +0.061 ns on both builds, and the sign-off command counts no DRC
marker.

Runs 28 and 29 are ``signoff run --release`` of ``signoff/ple.toml`` and
``signoff/ple_eco1.toml`` on the results of run 27. Both passed, with the
record's 18 figures matched, and the extra DRC rules left out as a release
of over 10,000 cells does. The project row of ``signoff/pending`` does not
enter the command's verdict.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 349 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple-eco1: 31 passed; not applicable: rebuilt, levels, faults

6. Not done or open
===================

* The shift power target of release 1.1 is missed by 1.90 and 1.69 mW
  (section 3.3), listed in ``signoff/pending``.
* The kit's density rules are not run on the block. The chip must run them
  over the block with its grid and fill in place.
* The SRAM power is an estimate of the kit's typical views. The views'
  input pin energy with ``MEN`` low, which makes up the whole remainder, was
  not checked against any other source.
* The storm's SRAM power is the sign-off run's, which keeps the views' own
  clock pin estimate and adds the scheduled access power on top. It errs
  high by design (specification, section 9.3) and was not changed here.
* The unit breakdown charges flattened cells by their fan-out. 0.31 mW could
  not be charged to one unit, most of it the buffer tree that carries the
  step words from the receiver to all six lanes, and the clock tree is
  charged as a whole rather than to the units that it clocks.
