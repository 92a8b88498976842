.. ===========================================================================
.. 10_shift_power.rst    Drop and current density in scan shift
.. ===========================================================================

==============================================
Run 15: drop and current density in scan shift
==============================================

1. Workload and method
======================

The scan bench shifts four patterns through all eight chains of the final
netlist at 25 MHz with ``scan_en`` asserted. Two windows were taken from it,
each the 32 shift cycles (1,280 ns) at the end of a pattern in which every
chain holds only that pattern's bits. The alternating window makes every
scan flop toggle in every cycle and is the highest shift activity that the
bench can give. The pseudo-random window stands for tester patterns. The
windows were 91,110 to 92,390 ns and 121,910 to 123,190 ns.

The bench dumped the netlist's nets over both windows. Each window's
activity was annotated on the final layout with its extracted parasitics at
the typical corner, and its power was reported. VDD and VSS were then solved
statically from the ten TopMetal1 taps of the sign-off configuration. Power
and drop were computed in OpenROAD, the sign-off command's own engine, so that
they compare with the step storm's figures (tools/ gives the reason). The
supply currents were judged per layer by the current density check against
the same bars as the step storm. ``make check-shift-power`` runs all of this,
and ``make power-reports`` writes the hand-off reports.

The method was first run on the step storm's instance powers from the
sign-off run 12. It gave the sign-off run's own segment currents to
within 1 nA and its pin voltages to within 1 uV on both rails. With the storm's
activity, OpenROAD's power on the flow's parasitics was 35.9 mW against the
sign-off run's 35.7 mW.

2. Figures
==========

The figures below are those of the layout of run 13, and the step storm's
come from that run. The drop bar is 1.6% of 1.2 V and the
current density bar is 70% of the derated limit.

.. table:: Power, drop and current density by workload

   =====================  ===========  ===========  ==================  ===========================
   Workload               Power (mW)   SRAMs (mW)   Drop VDD / VSS      Worst density of derated
   =====================  ===========  ===========  ==================  ===========================
   Step storm (func)      36.07        1.49         0.270% / 0.262%     25.9% (Metal4, SRAM pin)
   Shift, alternating     43.66        13.04        0.358% / 0.344%     40.4% (Metal4, SRAM pin)
   Shift, pseudo-random   35.99        14.13        0.265% / 0.255%     30.5% (Metal4, SRAM pin)
   =====================  ===========  ===========  ==================  ===========================

The worst density of each layer in the alternating window is given below.

::

    Metal1     wire   0.1842 mA/um        36.8%  VDD   0.44 um
    Via1-3     via    0.0039 mA/cut        1.9%  VDD   7 cuts
    Metal4     wire   0.4036 mA/um        40.4%  VDD   2.81 um  (3077.48, 462.00)
    Via4       via    0.0315 mA/cut       15.8%  VDD   36 cuts
    Metal5     wire   0.2278 mA/um        22.8%  VDD   4.00 um
    TopVia1    via    0.1890 mA/cut       27.0%  VDD   6 cuts
    TopMetal1  wire   1.7693 mA/um        23.6%  VSS   3.00 um

Both modes meet both bars. The densest place in shift is the Metal4 supply
bar of bank 11 under the east VDD tap, and the worst drop sits at the state
macro at the east end of the row.

3. SRAM power
=============

The macros' power is the internal energy of their pins in the kit's Liberty
views and is an estimate. Those views condition the clock energy of a read
(68.9 pJ for a bank) on ``MEN``, ``WEN`` and ``REN`` together, and the analysis
takes the three as independent. In the banks ``REN`` follows ``MEN``, so at a
read duty of 9.8% the storm counts about a tenth of the read energy. Counting
one read energy for each cycle with ``REN`` asserted, and one write energy for
each cycle with ``WEN`` asserted, gives the figures below, solved with the same
method. This estimate was made once by hand and no make target repeats it.

.. table:: Figures with the SRAM read and write energy counted per access

   =====================  ===========  ===========  ==================  ===========================
   Workload               Power (mW)   SRAMs (mW)   Drop VDD / VSS      Worst density of derated
   =====================  ===========  ===========  ==================  ===========================
   Step storm (func)      46.48        11.90        0.329% / 0.322%     32.7% (Metal4)
   Shift, alternating     52.62        22.00        0.410% / 0.394%     47.2% (Metal4)
   Shift, pseudo-random   44.21        22.35        0.304% / 0.294%     36.4% (Metal4)
   =====================  ===========  ===========  ==================  ===========================

The grid holds with this correction, and the 190 mW bound that sized it covers
every bank reading in every cycle. Note that scan shift draws more power than
the step storm, because the SRAM enables follow the shifted data and nothing
holds them in test mode.

4. Clock trunk
==============

The trunk report gives each segment's width and current from the routed
layout. The three trunk nets are drawn at 0.4 um on Metal4 and Metal5, twice
the least width, apart from tapers of up to 1.3 um at the pins. They carry at
most 22.0 uA, 15.7% of the bar on a single cut. The net from the ``clk`` port
to the first trunk buffer is routed at the least width (17.8 um of Metal3 and
2.1 um of Metal2), so the trunk check now fails on the specification's width
rule from the west entry. The entry wire took the trunk's rule afterwards
(527465f), and the trunk check passes on the layouts from run 17 on.

5. Not checked
==============

* Glitch power is left out, because the netlist runs without cell delays.
* Only static drop was solved. Dynamic drop at the shift clock edges was not
  analysed.
* Capture cycles in test mode were not simulated, only the shift.
* Metal1 connections into cell supply pins are not judged, and 2,887 short
  Metal1 pieces without a shape in the layout are judged at the least width.
