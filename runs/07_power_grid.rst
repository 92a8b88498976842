.. ===========================================================================
.. 07_power_grid.rst    Drop and current density in the step storm
.. ===========================================================================

======================================
Run 12: drop and current density
======================================

1. Result
=========

The sign-off command's power and drop checks were run alone
(``--only power,ir``) on the layout of run 10, with the step-storm run of the
testbench as the workload and the power window on its storm figures. The
project's current density check then read the supply currents of that run.

.. table:: Figures of run 12

   =====================================  ====================================
   Figure                                 Value
   =====================================  ====================================
   Power in the storm window (typical)    35.7 mW (macros 1.5 mW)
   Window                                 2,039,570 to 2,396,930 ns
   Static drop, worst rail                0.27% (3.2 mV), bar 1.6%
   Current density, worst                 36.8% of the derated limit (Metal1)
   =====================================  ====================================

The worst density of each layer, as a share of half the LEF's DC limit, is
given below (bar 70%).

::

    Metal1     wire   0.1838 mA/um    36.8%  VDD   0.44 um
    Via1-3     via    0.0064 mA/cut    3.2%  VSS   7 cuts
    Metal4     wire   0.2308 mA/um    23.1%  VDD   2.81 um (SRAM supply pin)
    Via4       via    0.0186 mA/cut    9.3%  VSS   36 cuts
    Metal5     wire   0.1748 mA/um    17.5%  VSS   4.00 um
    TopVia1    via    0.1118 mA/cut   16.0%  VSS   6 cuts
    TopMetal1  wire   1.3730 mA/um    18.3%  VSS   3.00 um

2. Notes
========

The measured power is far below the 190 mW bound that sized the grid, because
the kit's SRAM views give 1.5 mW for all 16 macros, the banks reading through the
storm. The grid's margins therefore rest on the SRAM views as given. The
highest densities sit at the VSS tap near x = 625 um, where the tap's
TopMetal1 strap feeds the Metal5 straps. Metal1 connections into cell supply
pins are not judged, and 2,758 short Metal1 pieces without a shape in the
layout are judged at the least width.
