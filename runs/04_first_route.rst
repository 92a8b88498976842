.. ===========================================================================
.. 04_first_route.rst    First routes and the supply stacks
.. ===========================================================================

====================================
Runs 06 to 08: first detailed routes
====================================

1. Run 06: cut shorts in the grid
=================================

The first detailed route, on the placement of run 02, closed every signal net
within three passes, but the router's checker then counted the supply grid
too and left 10,748 markers:

::

    violation type: Cut Short
            srcs: net:VSS
            bbox = (7.0400, 37.5900) - (7.4600, 37.5900) on Layer TopVia1
    [WARNING DRT-9910] 10748 violations are left after 4 rounds; this layout
    does not close.

All but eight were TopVia1 cut shorts on VDD and VSS. The Metal5 straps are
centred on rails of their own net, so where a strap crosses a TopMetal1
strap two grids put TopVia1 cuts on the same spot: the rail grid's via stack
(one row of three cuts) and the Metal5 connection (four rows of three). Their
cuts touch. The floorplan now removes the rail stack's TopVia1 array wherever
a larger array of the same net covers it (964 on VDD and 888 on VSS at the
RTL of a1f77c3). The rest of each stack still joins rail and strap, and the
strap's own array joins strap and TopMetal1.

2. Run 07: pins under the straps
================================

With the grid mended, 11 markers were left, all shorts between a sensor or
force pin and a supply stack on Metal2 or Metal4:

::

    violation type: Short
            srcs: net:force_data[31] net:VSS
            bbox = (3354.6200, 0.0000) - (3354.8200, 0.1450) on Layer Metal2

The rails along the north and south edges are fed by a stack under every
TopMetal1 strap, and the pins of the PD column fall under some straps. The
floorplan now removes the stacks that come within 0.5 um of a signal pin (10
stacks, 60 vias and pads). Each such rail is still fed by the next strap's
stack of its net, 32 um away.

3. Run 08: clean route
======================

The route of the RTL of commit a1f77c3 then closed with no marker. Global
routing ended with 2,571 gcell edges over their adjusted capacity, all of them
with free tracks left, and no edge short of tracks:

::

    [INFO GRT-9010] 2571 gcell edges exceed the adjusted capacity by 3896
    tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1569.6, 388.8) (1598.4, 417.6) um: 109% of
    what detailed routing can fill; 0.2% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

Global-route antenna repair found 199 nets over the ratio at a margin of 30%
and left none after detailed routing.

.. table:: Router markers before and after

   ==========================  ========  ========  ========
   Figure                      Run 06    Run 07    Run 08
   ==========================  ========  ========  ========
   TopVia1 cut shorts          10,740    0         0
   Pin markers against supply  8         11        0
   Signal markers              0         0         0
   Antenna violations          0         0         0
   ==========================  ========  ========  ========

4. Not checked
==============

The supply rails along the north and south edges lie half outside the die,
because the core fills the die, and the TopMetal1 straps reach 0.63 um past
it to enclose the edge stacks. The router warns of this (GRT-0041) and no
check counts it as a fault. The layout's own DRC is left to the sign-off run.
