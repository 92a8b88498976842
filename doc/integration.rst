.. ===========================================================================
.. integration.rst    Integration datasheet of the position-loop engine
.. ===========================================================================

=====================================
Cardigan-PLE integration notes
=====================================

1. Design
=========

Cardigan-PLE (cell ``ple``) is a hardened flat block in IHP SG13G2. The
mirror's 672 voice-coil actuators are served by 19 chips, each of which holds
one instance of the block for 36 of them. Each instance takes the command
stream from the network interface, the gap samples from its sensor interface
on the north edge, and returns the coil forces on the south edge. The 19
instances are configured through an 8-bit register ring that runs from chip to
chip, from the east edge of one instance through the pads of both chips and
the board to the west edge of the next (section 8).

Release 1.7.1 is the current release. It is release 1.7's RTL, function,
interface and placement, with the clock tree, the repairs after it and the
routing made again: the tree builder aims at 167.2 ps at the registers'
clock pins, and after routing the flow holds every clock tree pin to 196 ps
on its own extraction and gives setup slack beyond its margin back for
area. The ports, pins and their order, the outline, the core, the macro
places, the supply taps, the trunk, the operand holds and the gate clones
are unchanged, and the final netlist is proved equal to the RTL with
``scan_en`` low. Every hand-off view is rebuilt (section 11), and a chip
that integrated release 1.7 replaces every view with release 1.7.1's from
one rebuild and keeps its interface. The slowest clock tree edge reads
190.1 ps at slow (release 1.7: 248.4 ps, over the 230 ps limit), the setup
slack at the slow corner +0.519 ns (+0.789 ns), the hold slack at the fast
corner +0.072 ns (+0.069 ns), and the port budgets of section 6 are
unchanged. The step storm draws 39.07 mW and scan shift 29.17 and 20.64 mW
(release 1.7: 40.00, 29.64 and 21.09 mW).

Release 1.7 mended five faults of release 1.6.1 in the RTL and was laid out
again from it, keeping the outline, pins and macro places: the older of two
full frames starts first, aligned nodes apply each frame at the same tick
but in the two cases that the interface specification names, a read
addressed to 255 acts on no node, each half of the ring bridge takes only
its own domain's reset, and the bridge's crossing takes one clk cycle more
(interface specification, sections 5 and 7). One clock tree pin of its
layout was over the clock slew limit, which release 1.7.1 mends.

Release 1.6.1 was release 1.6's RTL, function,
interface and layout: every hand-off view but the function mode SDC files
equals release 1.6's. For the chip it changes the function mode
constraints. The exceptions between ``clk`` and ``ring_clk`` now name the
endpoints that their reasons describe, the data inputs of the capturing
domain's registers, and the scan links between the domains have exceptions
of their own, with the same bound (section 5.4). No path's bound changes,
so a chip that integrated release 1.6 replaces only its function mode SDC
files.

Release 1.6 is release 1.4's RTL (release
1.3's), function and interface, laid out again by the current flow. For the
chip it changes the constraints: both modes' SDC set a clock slew limit of
230 ps on every clock that they define (section 5.3). The ports, pins and
their order, the outline, the core, the macro places, the supply taps, the
trunk, the operand holds and the gate clones are unchanged, and the final
netlist is proved equal to release 1.3's RTL with ``scan_en`` low. The
placement, clock tree and routing are new, so every hand-off view is
rebuilt (section 11), and a chip that integrated release 1.4 replaces every
view with release 1.6's from one rebuild and keeps its interface. The
block's setup slack at the slow corner is +0.987 ns (release 1.4:
+0.983 ns), its hold slack at the fast corner +0.061 ns (+0.078 ns), and
the port budgets of section 6 are unchanged. The step storm draws 39.49 mW
and scan shift 30.08 and 21.25 mW (release 1.4: 39.69, 29.70 and
20.98 mW). Release 1.5, which was to hold each lane's logic inside its own
tile by placement regions, was not made, because every layout with the
regions overflowed at global routing, and nothing in it reached a chip.

Release 1.4 is release 1.3's RTL, function and interface, laid out again
with the flow's wire values fitted to sign-off's extraction and a setup
margin kept in every timing repair. The ports, pins and their order, the
outline, the core, the macro places, the supply taps, the trunk, the
operand holds and the gate clones are unchanged, and the final netlist is
proved equal to release 1.3's RTL with ``scan_en`` low. The placement, clock
tree and routing are new, so every hand-off view is rebuilt (section 11),
and a chip that integrated release 1.3 replaces every view with release
1.4's from one rebuild and keeps its interface. The block's setup slack at
the slow corner rises from +0.326 to +0.983 ns, and the port budgets of
section 6 are unchanged.

Release 1.3 is release 1.2's function and interface with two changes that
lower the power of scan shift. Each lane's multiplier operands are held at 0
while ``scan_en`` is high, and every clock gate whose registers are spread
over its unit is split into clones placed among them (section 9). It is
rebuilt from its RTL, and its placement, clock tree and routing are new
again. The ports, pins and their order, the outline, the core, the macro
places and the supply taps are unchanged, and the sign-off command's frozen
check now holds the macro places as well. The function at the ports is
unchanged: the final netlist is proved equal to release 1.2's RTL with
``scan_en`` low. Every hand-off view is rebuilt (section 11), and the views
now time the block exactly as sign-off does. A chip that integrated release
1.2 replaces every view with release 1.3's from one rebuild and keeps its
interface.

Release 1.2 gated the core clock by register group and held every input of
every SRAM macro constant while ``scan_en`` is high, so the macros neither
read nor write in scan shift and none of their pins but the clocks moves
(section 9). It is rebuilt from its RTL, and its placement, clock tree and
routing are new. The function, the ports, the pins and their order, the
outline, the core, the macro places and the supply taps are those of release
1.1, and the pins and outline are held by the sign-off command's frozen check
against a start file of release 1.1's die, core and pins. Every hand-off view
is rebuilt (section 11), and the power figures have changed (section 3.4).

Function, ports and registers are given in the Cardigan-PLE specification and
the Cardigan-PLE interface specification. This document gives what the chip
team needs to place, supply, clock, time and test the block. Measured figures
of release 1.7.1 come from run 62, the whole sign-off run of commit b8d1e79
on a clean checkout, those of release 1.6 from run 50 (commit 01c1d44), those
of release 1.4 from run 44 (commit 40d0432), those
of release 1.3 from run 41 (commit 1355771), and those of release 1.2 from
run 34, the whole sign-off run of commit 3e522f7. Where a table gives an
earlier release's figures alone, release 1.7.1's are in its hand-off
reports. Release 1.1 (runs 25 and 27) was release 1.0.1 with its
macro enables held in shift, made as an engineering change on release
1.0.1's routed database (run 22, commit 021be6a), which in turn kept the
routed layout of release 1.0 (run 20, commit 7119ced). Figures of those runs
are given only for comparison and are marked with their run. They describe
the layout that release 1.2 replaces.

.. table:: Main figures

   ========================  ========================================  ==========================
   Figure                    Value                                     Source
   ========================  ========================================  ==========================
   Die                       3,704.4 x 926.1 um (3.43 mm2)             fixed at RTL freeze
   Layers used               Metal1 to TopMetal1                       specification, section 9
   SRAM macros               16                                        specification, section 4
   Standard cells            46,880, 740,620 um2 without fill          run 62
   Core clock ``clk``        115 MHz (8.695 ns)                        specification, section 6
   Ring clock ``ring_clk``   25 MHz (40 ns), asynchronous              specification, section 6
   Supply                    VDD and VSS, 1.2 V typical                the kit's corners
   Power, step storm         39.07 mW, typical (estimate)              run 62
   Power, scan shift         29.17 mW alternating, 20.64 mW            run 62
                             pseudo-random, typical (estimate)
   Setup slack, slow corner  +0.519 ns, function mode                  run 62
   ========================  ========================================  ==========================

Release 1.1 had 45,564 standard cells (728,792 um2 without fill) and drew
50.30 mW in the step storm, and 32.18 and 23.39 mW in the alternating and
pseudo-random scan shift windows (run 27). Release 1.2 adds 45 clock gates
and draws 21% less in the step storm. In scan shift it drew 1.09 and
1.16 mW less than release 1.1, but missed its targets of 30.28 and 21.71 mW.
Release 1.3 adds 102 clone gate cells and 192 hold gates, and in scan shift
draws 29.60 and 20.83 mW, within both targets (section 12), and 38.79 mW in
the step storm. Release 1.4 draws 29.70 and 20.98 mW in scan shift and
39.69 mW in the step storm, release 1.6 30.08 and 21.25 mW and
39.49 mW, and release 1.7 29.64 and 21.09 mW and 40.00 mW (run 59).

2. Outline and pins
===================

2.1 Outline
-----------

The die is a 4:1 rectangle of 3,704.4 x 926.1 um, fixed at RTL freeze. The
16 SRAM macros form one row along the north edge, and a routing channel runs
along the south edge under them. Edges below are those of the block in
orientation N (R0). The core is inset in the die by one row at the north and
south edges and by one site at the west and east edges, and runs from
(0.48, 3.78) to (3,703.68, 922.32) um. The exact pin positions follow from the
floorplan and are taken from the LEF abstract of the same rebuild (section 11).
Release 1.2 keeps the die, the core and every pin shape, place and order of
release 1.1, which sign-off's frozen check holds against release 1.1's start
file.

2.2 Signal pins
---------------

Every signal pin is a rectangle on the die edge, on the layer given below.
Pins on the west and east edges are horizontal Metal3 shapes, and pins on the
north and south edges are vertical shapes on Metal2 and Metal4.

.. table:: Signal pins by edge

   =====  ==========================================================  ====  ==============
   Edge   Ports                                                       Pins  Layers
   =====  ==========================================================  ====  ==============
   West   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,           98    Metal3
          ``cmd_valid``, ``cmd_last``, ``cmd_data[63:0]``,
          ``cmd_ready``, ``ring_in_data[7:0]``, ``ring_in_frame``,
          ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
          ``scan_out[7:0]``
   East   ``ring_out_data[7:0]``, ``ring_out_frame``                  9     Metal3
   North  ``sense_valid``, ``sense_data[63:0]``, ``sense_tick``       66    Metal2, Metal4
   South  ``force_valid``, ``force_first``, ``force_data[63:0]``      66    Metal2, Metal4
   =====  ==========================================================  ====  ==============

The pin placer chooses the order of the pins within each edge and the split
between Metal2 and Metal4. In run 34, as in run 20, the north edge holds 56
pins on Metal2 and 10 on Metal4, and the south edge 54 on Metal2 and 12 on
Metal4. Each pin is 0.20 x 0.72 um, and the LEF abstract of the same run gives
the same counts.

The pins are grouped where their logic lies. The sensor and force pins sit
above and below the PD column at the east end of the macro row, within the
x range of that column. West and east pins sit in the lower part of their
edge, below the macro row, because the macros fill the upper part.

The span of the pin centers along each edge in run 34 is given below (um).
It is the same as in run 20.

.. table:: Pin spans along the edges, run 34

   =====  ====  ===================================
   Edge   Pins  Span of pin centers
   =====  ====  ===================================
   West   98    y = 4.62 to 231.42
   East   9     y = 17.22 to 70.98
   North  66    x = 3,357.60 to 3,579.36
   South  66    x = 3,328.80 to 3,638.88
   =====  ====  ===================================

3. Supply
=========

3.1 Taps
--------

The block has no power ring and no supply pins on its edges. Supply enters
at five tap sites a rail on the long centerline, at ``x = x0 + k W / 6``
(``k`` = 1 to 5) and ``y = H / 2``, where ``x0`` and ``W`` are the west edge
and the width of the core and ``H`` is the height of the die. Each tap is a
TopMetal1 pin on a TopMetal1 strap of its net, as wide as the strap (3 um)
and 30 um long along it, centered on the centerline. At each site the VDD
tap lies on the strap west of the site and the VSS tap on the strap east of
it, 16.24 um apart, which is the spacing of neighboring straps (half the
same-net pitch of 32.48 um).

The ten taps, as the floorplan places them in the fixed die and as the
sign-off configuration feeds them, are listed below (centers, um). The LEF
abstract and the analyses of run 34 use exactly these taps, as those of runs
22 and 25 did.

.. table:: Supply taps

   ====  ===========  ===========  ========
   Site  VDD x        VSS x        y
   ====  ===========  ===========  ========
   1       609.48       625.72     463.05
   2     1,226.60     1,242.84     463.05
   3     1,843.72     1,859.96     463.05
   4     2,460.84     2,477.08     463.05
   5     3,077.96     3,094.20     463.05
   ====  ===========  ===========  ========

3.2 TopMetal2 landing
---------------------

The chip's TopMetal2 grid lands on each tap with TopVia2 cuts. Every tap must
be connected, because the block's drop and current density were analyzed
with current entering at all ten taps and nowhere else.

The kit's rules for TopVia2 are a cut of 0.9 um, a cut spacing of 1.06 um and
an enclosure of 0.5 um by TopMetal1 and by TopMetal2. Across a 3 um tap they
leave room for one column of cuts, and along its 30 um for 15 cuts at a
pitch of 1.96 um. The technology LEF's DC limit for TopVia2 is 10 mA a cut.
Derated by half for the 20-year life and held to 70% of that, as the
specification does for the block's own vias, one cut carries at most 3.5 mA,
so a fully cut tap carries 52 mA.

The current of each tap at peak power and in the alternating scan shift
window (section 3.4) is listed below for run 34. The drop analysis sums it
over the supply segments that leave each feed point. The taps of a rail add
up to 33.12 mA in the step storm (39.75 mW at 1.2 V) and to 25.91 mA
(31.09 mW) in scan shift. The cuts are counted for the larger of the two.

.. table:: Tap currents, run 34 (estimate, mA)

   ====  ======  ======  ======  ======  ===============
   Site  VDD,    VSS,    VDD,    VSS,    TopVia2 cuts at
         storm   storm   shift   shift   3.5 mA each
   ====  ======  ======  ======  ======  ===============
   1     9.93    10.33   4.80    5.03    3
   2     7.75    7.40    4.29    4.11    3
   3     6.32    6.27    3.95    3.96    2
   4     4.80    5.01    4.77    5.04    2
   5     4.33    4.12    8.10    7.77    3
   ====  ======  ======  ======  ======  ===============

The storm's currents are highest at the west end and the shift currents at
the east end. The layout of releases 1.0.1 and 1.1 showed the same, and its
busiest tap carried 11.68 mA in the storm (site 1, VSS, run 22) and 8.33 mA
in scan shift (site 5, VDD, release 1.1 in run 27). Every tap of release 1.2
needs two or three cuts at its measured currents. The specification sizes the grid for every bank reading in every
cycle (158 mA a rail, section 9.2 of the specification), which would give
the busiest tap about 45 mA and 13 cuts. The chip grid must therefore place
the full column of 15 cuts on every tap, with a TopMetal2 line at least
1.9 um wide over the whole 30 um of the tap.

Because the VDD and VSS taps of every site lie on one east-west line, a
TopMetal2 line along the centerline would join them. The chip grid therefore
reaches the taps with north-south TopMetal2 lines, one over each tap, or
with lines that end between the two taps of a site.

3.3 TopMetal2 spacing
---------------------

The kit's rule TM2.bR requires 5.0 um between TopMetal2 lines where one of
them is wider than 5.0 um and the two run side by side for more than 50 um.
Lines narrower than that keep the 2.0 um of rule TM2.b. The rule holds for the
chip grid over the block, in its power straps too. Over a tap site, two
north-south lines centered on the VDD and VSS taps (16.24 um apart) keep
5.0 um only if their widths add up to 22.48 um or less, for example two lines
of 11.24 um.

The block draws nothing on TopMetal2, as the project's TopMetal2 check
measured on the GDS of release 1.2 in run 34, as on those of releases 1.0.1
and 1.1 in runs 22 and 25. The rule therefore concerns the chip's own shapes
alone, and it is checked on the chip's merged GDS.

3.4 Drop and current density
----------------------------

The specification allows 2% static drop a rail at 1.25 times peak power, and
the drops of the chip grid and the block add. The block's limit at the
measured peak power is 1.6% (2% / 1.25), measured from the taps. Peak power
is the step-storm run of the testbench.

The drop and the current density were computed with ideal supplies at the
ten taps, at the typical corner, for three workloads. The step storm is the
power window of the function-mode testbench. The two scan shift windows are
each 32 shift cycles (1,280 ns) of the scan shift simulation at 25 MHz, one
with alternating data, which toggles every scan register in every cycle, and
one with pseudo-random data. The SRAM power is that of the kit's views. In
the storm the read and write energy of every access is added at the
scheduled rates of the specification (section 9.3). In scan shift every
clock edge of a macro in the simulation is priced for the state of its
enables, in place of the views' clock pin figure that the analysis gives.
The figures of release 1.6 (run 50), release 1.4 (run 44), release 1.3
(run 41) and release 1.2 (run 34) are listed below beside those of release
1.1 (run 25). They rest on the kit's typical-only SRAM views and are
estimates.

.. table:: Supply figures of the block by workload (estimates)

   ====================  =======  ==========  ==========  =========  =========  ==================
   Workload              Release  Power (mW)  SRAMs (mW)  Drop, VDD  Drop, VSS  Worst density of
                                                                                derated
   ====================  =======  ==========  ==========  =========  =========  ==================
   Step storm (func)     1.6      39.49       16.54       0.315%     0.249%     33.3% (Metal1)
   Step storm (func)     1.4      39.69       16.54       0.255%     0.259%     24.0% (Metal4)
   Step storm (func)     1.3      38.79       16.54       0.242%     0.246%     26.6% (Metal1)
   Step storm (func)     1.2      39.75       16.54       0.320%     0.319%     33.0% (Metal1)
   Step storm (func)     1.1      50.30       16.54       0.363%     0.354%     33.7% (Metal1)
   Shift, alternating    1.6      30.08       0.01        0.279%     0.262%     33.9% (Metal1)
   Shift, alternating    1.4      29.70       0.01        0.278%     0.264%     40.6% (Metal1)
   Shift, alternating    1.3      29.60       0.01        0.277%     0.263%     32.9% (Metal1)
   Shift, alternating    1.2      31.09       0.01        0.290%     0.276%     30.7% (Metal1)
   Shift, alternating    1.1      32.18       1.90        0.292%     0.276%     31.5% (Metal1)
   Shift, pseudo-random  1.6      21.25       0.01        0.198%     0.187%     24.1% (Metal1)
   Shift, pseudo-random  1.4      20.98       0.01        0.196%     0.187%     28.8% (Metal1)
   Shift, pseudo-random  1.3      20.83       0.01        0.196%     0.186%     23.5% (Metal1)
   Shift, pseudo-random  1.2      22.23       0.01        0.204%     0.194%     22.6% (Metal1)
   Shift, pseudo-random  1.1      23.39       1.69        0.208%     0.196%     22.5% (Metal1)
   ====================  =======  ==========  ==========  =========  =========  ==================

Release 1.1 held the macros idle in shift, but their data, bit-mask and
address pins still followed the scan registers and drew 1.90 and 1.69 mW.
Release 1.2 holds those pins as well (section 9.2), and the macros draw
0.01 mW in both windows. The clock network below the added gates, which are
all open in shift, drew more than release 1.1's, so the shift power fell by
only 1.09 and 1.16 mW. Release 1.3 holds the multipliers' operands and
places gate clones among their registers (section 9.3), and the shift power
falls by another 1.49 and 1.41 mW. The per-layer and per-macro tables below
are release 1.2's; release 1.3's worst layer is Metal1 in every workload,
and its hand-off reports give every layer.

The current density check gives the worst density of every layer as a share
of half the technology LEF's DC limit, against a bar of 70%. Its figures for
each layer in run 34 are listed below. Metal2 and Metal3 carry no supply
wiring.

.. table:: Worst current density by layer, run 34, share of the derated limit (estimates)

   ===========  ===========  ============  ==============
   Layer        Step storm   Shift,        Shift,
                             alternating   pseudo-random
   ===========  ===========  ============  ==============
   Metal1       33.0%        30.7%         22.6%
   Via1 to 3    2.7%         1.8%          1.3%
   Metal4       25.7%        26.3%         18.6%
   Via4         11.7%        10.3%         7.3%
   Metal5       23.7%        18.1%         12.8%
   TopVia1      20.4%        17.6%         12.4%
   TopMetal1    24.7%        19.4%         13.7%
   ===========  ===========  ============  ==============

In the storm the worst drop lies at the west end of the core, and the densest
Via4, Metal5, TopVia1 and TopMetal1 sit at the VSS tap of site 1. In scan
shift the worst drop lies at the south-east corner of the core (on VDD, at
(3,636.00, 15.54) um), and the densest Metal4, Via4, TopVia1 and TopMetal1
sit at the VDD tap of site 5, which carries the largest tap current in shift
(section 3.2). In release 1.1 the worst shift drop also lay at the
south-east corner, and the same tap carried the largest shift current.

The worst drop at the supply pins of the macros at both ends of the row in
run 34 is listed below. The step buffers' row gives the worse of the two.

.. table:: Drop at the end macros, run 34 (estimates, mV)

   ==============================  ===========  ===========  ===========  ===========
   Macro                           VDD, storm   VSS, storm   VDD, shift   VSS, shift
   ==============================  ===========  ===========  ===========  ===========
   Step buffers, west end          3.63         3.71         1.75         1.77
   Bank 0                          3.01         2.52         1.46         1.33
   Bank 11                         1.02         1.02         1.80         1.80
   State memory, east end          1.20         1.16         3.46         3.24
   ==============================  ===========  ===========  ===========  ===========

The state memory at the east end sees more drop in scan shift than in the
storm, because the shift current gathers at the east end of the core.

Drop is linear in current, so release 1.3's 0.277% in the alternating shift
window, its worst workload for drop, is 0.35% at 1.25 times that power, and
its 0.246% at the storm's peak is 0.31%. The chip grid, from the chip's
supply to the taps, may therefore drop at most 1.65% at 1.25 times peak
power for the sum to stay within 2%. Release 1.2's 0.320% at peak left
1.60% to the chip grid, and release 1.1's 0.363% left 1.55%.

4. Keep-outs and the top's layers
=================================

Metal1 to TopMetal1 over the whole die belong to the block. The LEF abstract
obstructs each of these layers over the block's own metal, and the chip must
not route on them inside the die. Every obstruction of run 34 lies inside the
die. Each pin is cut out of the obstruction of its layer, with a clearance of
that layer's least spacing (0.21 um on Metal2 to Metal4, 1.64 um on TopMetal1)
around its shape, and the block's own metal inside the clearance belongs to
the pin's net. TopMetal1 carries the block's supply straps across the whole height
(section 3.1) and some signal wiring.

TopMetal2 and the layers above it belong to the chip. The block leaves
TopMetal2 free over its whole area for the chip grid, which connects to the
block only at the ten taps (section 3).

The chip connects to the signal pins at the die edge only, and keeps the
kit's spacing rules to the block's shapes there, which the abstract's pins
and obstructions show.

The GDS holds the kit's fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1
over the whole die. The kit's density rules are not run at block sign-off,
because their global bounds are judged over the assembled die, with the
chip's grid and fill over the block. The chip must run them over the block,
TM2.c (at least 25% TopMetal2) included: the block draws nothing on TopMetal2,
so the chip's grid and TopMetal2 fill must give that density over it. When
the block's own fill was last held to the kit's density rules (run 22), every
rule passed but TM2.c. The chip must add no fill of its own on Metal1 to
TopMetal1 inside the die.

5. Clocks
=========

5.1 Clocks and modes
--------------------

The block has two clocks, which enter on the west edge. The constraints
assume an ``sg13g2_buf_4`` driving every input, the clock pins included, so
the chip's drivers must be at least that strong.

.. table:: Clocks by mode

   ==========  ===========================================  ===========================
   Clock       Function mode (``func``)                     Scan shift mode (``shift``)
   ==========  ===========================================  ===========================
   clk         8.695 ns (115 MHz), setup uncertainty        40 ns (25 MHz), drives
               0.3 ns, hold uncertainty 0.05 ns             every register
   ring_clk    40 ns (25 MHz), asynchronous to clk,         unused, the ring domain
               setup uncertainty 1.0 ns, hold 0.05 ns       takes clk
   ==========  ===========================================  ===========================

The two clocks need no phase relation. Every functional path between them
ends on a two-stage synchronizer or on data that a synchronized toggle
qualifies, and is bounded to one core period inside the block. The scan
links between the domains are bounded the same way (section 5.4).

5.2 Insertion delay at the ports
--------------------------------

Each clock pin feeds a tree of its own. ``clk`` drives a Metal5 trunk along
the channel with a balanced tree below it, and ``ring_clk`` drives a tree
behind the ring clock mux. The specification's limits are 3.0 ns insertion and 0.6 ns
skew at every corner. The mean arrival at the registers, counted from the
clock pin, is listed below for function mode, from sign-off timing of
release 1.2 in run 34, beside release 1.1's from the timing tables of run 20
(ns).

.. table:: Mean clock arrival at the registers

   ==========  ========  =====  ===============  ===============
   Clock       Corner    Sinks  Release 1.2,     Release 1.1,
                                run 34           run 20
   ==========  ========  =====  ===============  ===============
   clk         slow      5,657  2.204            1.978
   clk         typical   5,657  1.443            1.295
   clk         fast      5,657  1.008            0.904
   ring_clk    slow        241  1.728            1.604
   ring_clk    typical     241  1.100            1.002
   ring_clk    fast        241  0.748            0.661
   ==========  ========  =====  ===============  ===============

The project's clock check of the same layout, on the flow's own extraction,
reads the arrival over the registers and the macros' clock pins together. Its
figures for function mode in run 34 are listed below (ns). Scan shift gives
the same figures on ``clk``.

.. table:: Clock insertion and skew, run 34

   ==========  ========  =====  ========  ======  =====
   Clock       Corner    Sinks  Earliest  Latest  Skew
   ==========  ========  =====  ========  ======  =====
   clk         slow      5,675  1.895     2.298   0.403
   clk         typical   5,675  1.221     1.464   0.243
   clk         fast      5,675  0.832     0.989   0.157
   ring_clk    slow        241  1.651     1.744   0.093
   ring_clk    typical     241  1.042     1.099   0.057
   ring_clk    fast        241  0.700     0.736   0.036
   ==========  ========  =====  ========  ======  =====

From release 1.4 the check reads sign-off's extraction, one corner a
session. Its figures for function mode in run 44 are listed below (ns).

.. table:: Clock insertion and skew, run 44, sign-off's extraction

   ==========  ========  =====  ========  ======  =====
   Clock       Corner    Sinks  Earliest  Latest  Skew
   ==========  ========  =====  ========  ======  =====
   clk         slow      5,675  1.873     2.287   0.414
   clk         typical   5,675  1.232     1.506   0.274
   clk         fast      5,675  0.869     1.069   0.201
   ring_clk    slow        241  1.072     1.191   0.119
   ring_clk    typical     241  0.667     0.753   0.086
   ring_clk    fast        241  0.441     0.504   0.063
   ==========  ========  =====  ========  ======  =====

Release 1.6's figures, from run 50 in the same way, are listed below (ns).

.. table:: Clock insertion and skew, run 50 (release 1.6), sign-off's extraction

   ==========  ========  =====  ========  ======  =====
   Clock       Corner    Sinks  Earliest  Latest  Skew
   ==========  ========  =====  ========  ======  =====
   clk         slow      5,675  1.905     2.281   0.376
   clk         typical   5,675  1.236     1.484   0.248
   clk         fast      5,675  0.849     1.038   0.190
   ring_clk    slow      241    1.113     1.205   0.092
   ring_clk    typical   241    0.701     0.781   0.080
   ring_clk    fast      241    0.472     0.537   0.065
   ==========  ========  =====  ========  ======  =====

In release 1.1 (run 20) the same check read 1.679 to 2.111 ns on ``clk`` at
the slow corner (skew 0.432 ns). In run 34 the registers on port paths lie
within 0.130 ns of the mean arrival of their clock in every mode and corner,
and the clock-pin slew is at most 56.6 ps at the typical corner (limit
150 ps).

The ``clk`` trunk, from the clock pin to the first branch, is drawn at 0.4 um
on Metal2 to Metal5, twice the least width, apart from tapers at the pins. Its
largest segment current in run 34 is 23.6 uA, 16.8% of the bar (70% of the
derated limit) on a single Via4 cut, as the project's trunk check reports
from the routed layout. In run 44 the check reads sign-off's slow extraction
with the 1.32 V supply, and the largest current is 23.2 uA, 16.6% of the
bar. In run 50 (release 1.6) it is 23.1 uA, 16.5% of the bar, in run 59
(release 1.7) 21.1 uA, 15.1%, and in run 62 (release 1.7.1) 21.0 uA,
15.0%.

The port budgets of section 6 count from the mean arrival in this table.
The timing models of section 11 carry the arrival in their arcs, so a chip
timed with them needs no separate latency. A chip that balances its own
clock tree against the block should aim its registers at the mean arrival.

5.3 Clock slew limit
--------------------

From release 1.6 both modes' constraints set a clock slew limit on every
clock that they define::

    set_max_transition -clock_path 0.230 [get_clocks clk]
    set_max_transition -clock_path 0.230 [get_clocks ring_clk]

Shift mode sets it on ``clk`` alone, which drives both domains there. The
limit is sign-off's 150 ps at the registers' clock pins at the typical
corner, carried to the slow corner by the tree cells' slow-to-typical slew
ratio, and it binds at the slow corner (specification, section 10.1). The
hand-off SDC files carry it. The open timer's slew check applies a
clock-path limit to ideal clocks only, so a chip that times the block with
propagated clocks in a timer built on it must check the tree's slews
against the limit by other means. The block's own clock check does so for
every tree pin at each mode and corner. Its figures for release 1.7.1 are
listed below (ps).

.. table:: Slowest clock tree edge against the 230 ps limit, run 62, sign-off's extraction

   =====  =======  =========  ============  =====  ============================================
   Mode   Corner   Tree pins  Slowest edge  Room   Pin
   =====  =======  =========  ============  =====  ============================================
   func   slow     9,146      190.1         39.9   ``clkbuf_leaf_10__01077_/A``
   func   typical  9,146      149.0         81.0   the same
   func   fast     9,146      121.7         108.3  the same
   shift  slow     9,143      190.1         39.9   as in function mode
   shift  typical  9,143      149.0         81.0   as in function mode
   shift  fast     9,143      121.7         108.3  as in function mode
   =====  =======  =========  ============  =====  ============================================

The registers' clock pins read at most 121.9 ps at slow and 77.1 ps at
typical. The tree builder aims at 167.2 ps at the registers' clock pins,
and the flow holds every tree pin to 196 ps on the router's extraction, so
a chip's tree built to the same limit may have slower edges than the
block's.

The constraints set no data-path slew limit. The libraries' own
``max_transition`` bounds the data nets (2,507.4 ps at every standard cell
input at the slow corner, 595.2 ps at the SRAMs' inputs), and the chip may
set a tighter one in its own constraints.

5.4 Timing exceptions
---------------------

The function mode constraints hold ten exceptions on paths, listed below
with the endpoints that each covers on the final layout of run 62. Shift
mode holds none, since ``clk`` alone drives every register there. Both modes
set ``test_mode`` and ``scan_en`` by case analysis (0 in function mode, 1
in shift).

.. table:: Function mode exceptions, run 62

   =============================================  ============================================  =========
   Exception                                      Paths                                         Endpoints
   =============================================  ============================================  =========
   ``set_max_delay 8.695 -ignore_clock_latency``  ``clk`` to the ``D`` inputs of the ring       76
                                                  domain's registers
   the same                                       ``ring_clk`` to the ``D`` inputs of the core  88
                                                  domain's registers
   ``set_false_path -hold``                       the same two sets                             76 and 88
   ``set_max_delay 8.695 -ignore_clock_latency``  ``clk`` to the ``SCD`` inputs of the ring     56
                                                  domain's registers (scan links)
   the same                                       ``ring_clk`` to the ``SCD`` inputs of the     56
                                                  core domain's registers (scan links)
   ``set_false_path -hold``                       the same two sets                             56 and 56
   ``set_max_delay 8.695 -ignore_clock_latency``  ``rst_n`` and ``ring_rst_n`` to the reset     8
                                                  synchronizers' clear pins
   ``set_false_path -hold``                       the same                                      8
   =============================================  ============================================  =========

The hand-off SDC files give each exception's endpoints as a list of pins,
resolved on the final netlist, so the function mode files grew from about
105 kB to 1.8 MB. A chip that times the block flat with its
own constraints must except the same paths. The functional crossings (76
from ``clk`` and 88 from ``ring_clk`` from release 1.7, 85 each way before it)
follow from the RTL and stay the same from layout to layout. The scan links
follow the chains' order, which is stitched by location after placement, so
their number changes with the layout: 43 each way in run 46, 52 in runs 50
and 56, 56 in runs 59 and 62. In release 1.6 the first four exceptions were given
from clock to clock and covered both kinds, 137 endpoints each.

6. Port budgets
===============

Every port of the block is timed against a budget for the logic and wire
outside it, counted from the mean clock arrival at the block's registers.
An input may reach its pin up to the input budget after that arrival. An
output leaves its pin early enough that the chip has the output budget from
the pin to the setup of its own register. The minimum delays are zero, so an
input must not change before the mean arrival, and the chip's capture of an
output must not need it held past the mean arrival.

The budgets of function mode, and the worst setup slack over each group in
sign-off timing of run 34 at the slow corner, are listed below (ns).

.. table:: Port budgets, function mode

   ===========================================  =====  ========  ======  ======  ===========
   Ports                                        Edge   Clock     Input   Output  Setup slack
   ===========================================  =====  ========  ======  ======  ===========
   ``sense_valid``, ``sense_data``              north  clk       3.1     none    2.855
   ``sense_tick``                               north  clk       none    3.1     3.869
   ``force_*``                                  south  clk       none    3.5     3.749
   ``cmd_valid``, ``cmd_last``, ``cmd_data``    west   clk       4.6     none    1.475
   ``cmd_ready``                                west   clk       none    4.6     1.538
   ``ring_in_*``                                west   ring_clk  16.0    none    10.808
   ``ring_out_*``                               east   ring_clk  none    16.0    21.076
   ``scan_in``                                  west   clk       3.478   none    1.940
   ``scan_out``                                 west   clk       none    3.478   1.859
   ===========================================  =====  ========  ======  ======  ===========

The scan budgets in function mode are 40% of the core period. In scan shift
mode every port has 16.0 ns each way, 40% of the 40 ns shift period. Every
input was timed with an ``sg13g2_buf_4`` driving it, and every output with a
load of 20 fF. Hold passed at every port, mode and corner, by 0.139 ns at
least (the sensor inputs at the fast corner). The worst setup path of the
sensor inputs runs from ``sense_valid`` to the enable of the sample data
gate (specification, section 6.1).

The resets have no budget. ``rst_n`` and ``ring_rst_n`` reach only the clear
pins of the reset synchronizers, within one core period (8.695 ns) of the pin.
``test_mode`` and ``scan_en`` are held constant in each mode and are not
timed, so the chip changes them only while the clocks are stopped or with
time to settle before the next edge. ``scan_en`` is also the test enable of
every clock gate and holds every macro input in shift (section 9.2).

7. Resets and start-up
======================

Both resets are asserted low, asynchronously, and leave through a two-stage
synchronizer in their own domain. Each must be held low for its minimum
length while its clock runs, so that the synchronizers of its domain and its
half of the bridge between the domains are cleared.

.. table:: Reset lengths

   ==============  ===============================  ===============================
   Reset           Minimum low time                 Clears
   ==============  ===============================  ===============================
   ``rst_n``       3 clk cycles (26.1 ns)           core domain, bridge core half
   ``ring_rst_n``  3 ring_clk cycles (120 ns)       ring domain, bridge ring half
   ==============  ===============================  ===============================

The resets need no order. A reset of one domain alone leaves the other
running, as the interface specification describes in section 3. After
``rst_n`` rises, the block clears all 16 memories and is ready at most 520
clk cycles (4.52 us) later. Until then ``cmd_ready`` stays low, samples are
discarded and ring accesses to the core are refused. In test mode
(``test_mode`` = 1) both internal resets are held inactive.

At power-up the chip holds both resets low with both clocks running,
``test_mode`` and ``scan_en`` low, and then releases them. The host then
brings up the ring as follows:

1. An enumerate packet numbers the nodes 0 to 18 in ring order.
2. The host polls ``ring_status`` of each node until ``core_ready`` is 1.
3. It writes each node's ``actuator_base`` (36 k for node k, so 648 for the
   last node, which serves 24 actuators), ``shifts``, ``hop_offset``, gains
   and coefficients.
4. It sets ``frame_enable`` and ``loop_enable`` in ``control``, and aligns the
   ticks of all nodes by a broadcast write of ``align``.

8. Ring between nodes
=====================

Each of the 19 chips holds one node. The ring runs from the host to node 0,
from each node to the next, and from node 18 back to the host. Each chip
brings its block's ``ring_in_data``, ``ring_in_frame``, ``ring_out_data`` and
``ring_out_frame`` to pads, and the board connects the ring output of one
chip to the ring input of the next, bit for bit. A hop holds no register, so
that every node adds exactly one ring cycle, as the ``hop_offset`` values
below assume. All chips and the host must take ``ring_clk`` from one source,
because each hop is a single-cycle path on that clock, from the forwarding
register of one block to a register of the next.

Every node forwards each byte one ring cycle later. When every hop, the two
at the host included, fits in one ring cycle, a packet returns to the host 19
ring cycles (760 ns) after it leaves, plus the host's own registers, and the
pads and the board add no cycle to that. Node k sees a packet k ring cycles
after node 0, which is 4.6 k core cycles (40 ns over 8.695 ns). The host
writes that delay, rounded, into the node's ``hop_offset`` before the
broadcast alignment, and writes ``align`` with a value of at most 2,300 less
the largest ``hop_offset``, so that every node loads its count before the
first count 0 that the nodes share (interface specification, section 5.2).

Between the two blocks of a hop lie the first chip's wiring from the block to
its pads, its output pad and package, the board trace, and the package, input
pad and wiring to the block of the next chip. The ring port budgets of
section 6 (16 ns each way) bound the block's side of the hop. Within them a
block drives ``ring_out_*`` at its pins at most 23 ns after the mean
``ring_clk`` arrival at its registers (40 - 1.0 - 16), and takes ``ring_in_*``
up to 16 ns after that arrival. The budgets alone therefore do not close a
hop between two blocks, since one block may drive its output as late as
23 ns while the next is only sure to take its input until 16 ns, and a hop is
closed on the blocks' measured delays. From the setup slack of section 6 at the slow corner, a
block drives ``ring_out_*`` about 1.9 ns after its mean arrival
(40 - 1.0 - 16 - 21.08) and takes ``ring_in_*`` up to about 26.8 ns after it
(16 + 10.81), with the specification's 1.0 ns of setup uncertainty already
taken out. The block's side of a hop is listed below (ns), with the arrival
of section 5.2.

.. table:: The block's side of a ring hop, run 34

   ==================================================  ======  =====  ============
   Figure                                              Budget  Slow   Fast
   ==================================================  ======  =====  ============
   ``ring_clk`` pin to the mean arrival                none    1.728  0.748
   Mean arrival to ``ring_out_*`` valid, latest        23.0    1.9    timing model
   Mean arrival to ``ring_in_*`` at the pins, latest   16.0    26.8   timing model
   ==================================================  ======  =====  ============

Release 1.1 drove ``ring_out_*`` 2.0 ns after its mean arrival and took
``ring_in_*`` up to 30.0 ns after it (run 20), so a hop between two blocks of
release 1.2 has about 3 ns less than one between two of release 1.1. At the
slow corner a hop therefore leaves about 25 ns (26.8 - 1.9) to the
chips and the board. The chip team must hold the following on every hop
between two chips, and on the two hops at the host with the host's own
figures in place of a block's:

* Setup. The delay from the ``ring_out_*`` pins of one block to the
  ``ring_in_*`` pins of the next, plus the time by which ``ring_clk`` reaches
  the next block's registers earlier than this block's, must stay within
  about 25 ns. Jitter between the two chips beyond the 1.0 ns uncertainty
  comes off that figure.
* Hold. The shortest delay of the same path must exceed the time by which
  ``ring_clk`` reaches the next block's registers later than this block's.
  The block's minimum delays are zero (section 6), so its output may change
  from its own mean arrival on, and its input must not change before its own
  mean arrival.
* Clock. The arrival at a block's registers is the sum of the board's delay
  to the chip, the chip's own path from its pad to the block's ``ring_clk``
  pin, and the block's insertion in the table. Two chips at opposite corners
  differ by up to 0.98 ns in the block's insertion alone, and the setup and
  hold terms above must include that difference.

The chip team times every hop at the slow and fast corners with the timing
models of section 11, which also give the block's fast-corner figures, and
with its own pad, package, board and clock delays.

9. Scan
=======

9.1 Chains and shift timing
---------------------------

The block is fully scanned in eight chains, which mix both clock domains.
Scan shift runs at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. In test
mode the ring clock mux puts the ring domain on ``clk``, so every register
shifts on ``clk`` without lockup latches, the clock gates are held open, and
both internal resets are held inactive.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by location after placement, so the order of the registers in each
chain is taken from the netlist of the same rebuild. Every chain ends on a
``clk`` register that is no synchronizer's first stage, because function
mode times ``scan_out`` against ``clk``. The chain lengths of run 62 are
listed below.

.. table:: Scan chains

   =========================  ===========================
   Chains                     Registers
   =========================  ===========================
   0, 2, 5                    737 each
   1, 3, 4, 6, 7              738 each
   All                        5,901 (spread 0.14%, limit 5%)
   =========================  ===========================

The project's scan shift simulation of the final netlist of the same rebuild
shifted four patterns of 770 bits through every chain in 3,080 cycles and
found no mismatch. The scan enable reaches its registers through a buffer
tree of its own.

The shift mode's timing also covers the capture cycle at 25 MHz. In test
mode both domains run on ``clk``, so every path between them is a path on one
clock, and the scan flops' setup and hold checks on ``D`` do not depend on
``scan_en`` in the cells' Liberty, so they are timed with ``scan_en`` held at
1 as well. Capture at a higher speed than 25 MHz is not timed. The SRAM
macros are not in the chains (section 10), and their inputs are not timed in
capture (section 9.2).

9.2 Clock gates and macros in scan shift
----------------------------------------

While ``scan_en`` is high every clock gate is open through its test enable,
so every register is clocked in every shift cycle. The SRAM wrappers hold the
memory, write and read enables of every macro inactive, so the macros neither
read nor write in any shift cycle and keep their contents across shift. Every
other macro input is held constant as well: the ring write data at the ring
bridge, the command beat data at the receiver's beat register, and each
address and the state memory's write data and bit mask at the macro's port
select, which gives 0 while ``scan_en`` is high (specification, section 6.5).
The clock pins run. In capture cycles (``scan_en`` low) the gates follow
their enables and the macro pins follow the logic as in release 1.1, and
function mode is unchanged.

The project's scan shift simulation of the final netlist checks, in every
shift cycle of every pattern, that no macro enable is active, that every data,
bit-mask and address pin of every macro holds its value, and that every one
of the 54 clock gate cells pulses at every shift edge of ``clk``. It also
checks that the memory enable of every macro is asserted in the capture
cycles. In run 34 no macro enable was active in 14,892 shift cycles, no data,
bit-mask or address pin of the 16 macros moved in any of the 14,875 shift
cycles compared, every gate pulsed at each of the 14,892 shift edges, and
every macro was enabled in the capture cycles of 16 rounds.

Equivalence checking proved the final netlist of run 34, with ``scan_en``
held low, equal to the RTL of release 1.1 with the group gates taken as
enables. Sign-off compared the same netlist with the RTL of release 1.2 with
``scan_en`` held low as well. It proved every output, register clock, reset
and macro input, and 5,563 of the 5,898 registers' next states, and the
remaining 335 compare points, in the lanes' partial product registers, rest
on 64 random runs of 20,000 cycles without a difference.

Sign-off holds ``scan_en`` by case analysis in both modes (0 in function
mode, 1 in scan shift), so the holds and the gates' test enables are
constant in sign-off timing. The paths from ``scan_en`` to the held macro
inputs are timed by the project's own check instead, which releases
``scan_en`` in shift mode at the 40 ns shift period, with the shift input
budget on ``scan_en`` (16 ns at most, 0 at least), on the parasitics of the
sign-off run. It covers every live enable, address, data and bit-mask pin of
the 16 macros (1,230 pins), and the pins tied in the RTL are listed as tied.
Its worst slacks in run 34 are listed below (ns).

.. table:: Timing of scan_en into the held macro inputs, shift mode, run 34

   ==============================  =====  ======  =======  ======  ======
   Pins                            Live   Slow,   Slow,    Fast,   Fast,
                                          setup   hold     setup   hold
   ==============================  =====  ======  =======  ======  ======
   Memory, write, read enables     50     11.843  1.558    19.132  0.542
   Addresses                       156    10.875  3.619    18.824  1.276
   Data                            960    11.216  4.331    19.185  1.444
   State memory bit mask           64     13.880  6.564    20.147  2.273
   ==============================  =====  ======  =======  ======  ======

A ``scan_en`` that reaches its pin within the shift input budget therefore
meets the macros' input checks, both where it falls for capture and where it
rises for shift. Release 1.1 timed only the enables, with worst slacks of
13.272 ns setup and 2.294 ns hold at the slow corner (run 25).

The macros' views condition their input checks on the enables. In shift mode
the enables are held at 0, so these checks have no path there. The same
paths are timed in function mode at the core period. The macro pin table
above is release 1.2's. Release 1.3's check passes on all 1,230 pins, with
worst slacks of 4.949 ns setup and 4.227 ns hold at the slow corner and
16.703 ns and 1.446 ns at the fast corner over the macro pins and the held
operands of section 9.3 together (run 41).

9.3 Multiplier operands and gate clones in scan shift
-----------------------------------------------------

From release 1.3 each lane's 16-bit ``step`` and ``coef`` operands reach its
multiplier through one AND gate a bit, which gives 0 while ``scan_en`` is
high, so the multipliers stay still in shift. With ``scan_en`` low the
operands pass unchanged, so capture and function mode are as in release 1.2.
The clock gates whose registers are spread over their unit are split into
clones, each placed among its own registers with the gate's enable, so the
block holds 156 gate cells, the 54 gates and 102 clones, each of which takes
its test enable from the scan enable tree near its registers. Every clone is
open in shift, as its gate is.

In run 41 the scan shift simulation of the final netlist found all 192 held
operand bits at 0 in each of the 14,875 shift cycles compared, and every one
of the 156 gate cells pulsing at each of the 14,892 shift edges, with the
macro checks of section 9.2 passing as before. The project's timing check
times ``scan_en`` through every hold to the lane's 49 partial product
registers in shift mode, as for the macro pins. Its worst slacks by lane are
listed below (ns).

.. table:: Timing of scan_en through the operand holds, shift mode, run 41

   ====  ======  ======  ======  ======
   Lane  Slow,   Slow,   Fast,   Fast,
         setup   hold    setup   hold
   ====  ======  ======  ======  ======
   0     10.180  5.548   18.550  1.943
   1     9.049   4.363   18.097  1.642
   2     6.589   6.438   17.416  2.208
   3     8.650   5.083   18.062  1.793
   4     4.949   8.023   16.703  2.761
   5     5.918   8.561   17.018  2.960
   ====  ======  ======  ======  ======

The final netlist of run 41 is proved, with ``scan_en`` held low, equal to
the placed netlist register by register with the clones taken as copies of
their gates, and the placed netlist equal to the RTL of releases 1.3, 1.2 and
1.1. The function at the ports is therefore release 1.2's.

10. Production test of the SRAMs
================================

The kit's SRAM macros have BIST ports, and every wrapper ties them off, so the
macros' own test logic cannot be reached. The block contains no BIST
controller. The design supports a test of the macros through the ring's
memory spaces (interface specification, section 7.6) and the memory clear
that follows every core reset, which writes zero to every word of all 16
macros. Running that test in production is the chip team's task.

The macros are idle in every shift cycle (section 9.2). They neither read
nor write and keep their contents across shift, so a scan test can change
them only in its capture cycles, which enable them as in release 1.0.1.

The access that each macro group offers is listed below.

.. table:: Test access of the macros

   ============  =====  =============================  ==============  ===============================
   Macros        Count  Written by                     Read by         Not reached
   ============  =====  =============================  ==============  ===============================
   Banks         12     ring space 2, any data         ring space 2    words 504 to 511, written only
                                                                       by the clear and never read
   Gains         1      ring space 3, any data         ring space 3    none
   State         1      the clear, and the loop        ring space 4    data other than zero, except
                        (commit, PD pass, results)                     through the loop
   Step buffers  2      the clear, and command frames  ring space 5    words 168 to 255 and 424 to 511
                        (words 0 to 167, 256 to 423)                   hold only the clear's zeros
   ============  =====  =============================  ==============  ===============================

A test in this way writes background patterns (zeros by a core reset, then
data patterns by burst writes and command frames) and reads every reachable
word back through the ring. Ring writes run at one word every 8 ring cycles,
so the whole coefficient set of a node (6,048 words, one packet of 48,392
ring bytes) loads in 1.94 ms, and a broadcast loads all 19 nodes at once. A
read returns one word a packet of 22 ring bytes, so with one separating byte
a word takes 23 ring cycles (0.92 us). Reading every coefficient word of all
19 nodes takes 19 x 6,048 x 0.92 us = 106 ms. The macros' retention,
timing margins and the words not reached are not covered.

11. Hand-off views
==================

``make handoff`` builds the views into ``build/ple/handoff/`` from the final
routed database of the same rebuild, and reads each of them back against
that database and against the sign-off run of the same layout. It also
writes the supply and clock trunk reports there. ``make signoff`` builds them
in the same way after sign-off. Release 1.3 rebuilds every view: GDS, LEF
abstract, timing models, netlists, SPEF and SDC. A chip that still needs the
views of release 1.2 or 1.1.1 rebuilds them by ``make signoff`` on a checkout
of commit 3e522f7 or a1500cc. The views and what they cover are listed below.

.. table:: Hand-off views

   ================  ========================  =================================================
   View              Files                     Content
   ================  ========================  =================================================
   GDS               ``ple.gds``               the final layout, with the kit's cell and SRAM
                                               layouts merged and the fill added
   LEF abstract      ``ple.lef``               die size, signal pins, the ten TopMetal1 taps as
                                               VDD and VSS, obstructions on Metal1 to TopMetal1
                                               with every pin cleared, antenna data on every
                                               signal pin
   Timing models     ``ple_slow.lib``,         function mode, one Liberty file a corner
                     ``ple_fast.lib``
   Netlist           ``ple.v``                 the final netlist
   Netlist for LVS   ``ple_lvs.v``             the final netlist with physical cells and supply
                                               connections
   Parasitics        ``ple_slow.spef``,        the final layout, one file a corner, extracted
                     ``ple_fast.spef``         as sign-off extracts it
   Constraints       ``ple_func_slow.sdc``,    one file a mode and corner, resolved as sign-off
                     ``ple_func_fast.sdc``,    resolves the constraints at that corner, with
                     ``ple_shift_slow.sdc``,   every value resolved and no file sourced
                     ``ple_shift_fast.sdc``
   Drop              ``drop_*.rpt``            static drop of each rail for each workload of
                                               section 3.4, with the workload and its window
   Current density   ``em_*.rpt``              worst supply current density of every layer
                                               for the same workloads, against the derated limit
   Clock trunk       ``clock_trunk.rpt``       width and current of every segment of the
                                               ``clk`` trunk, from the routed layout
   ================  ========================  =================================================

The views of release 1.3, which ``make signoff`` wrote in run 41, are listed
below with their sizes, beside those of release 1.2 in run 34.

.. table:: Hand-off views by release, sizes in bytes

   =======================  ==============  ==============
   File                        Release 1.3     Release 1.2
                                  (run 41)        (run 34)
   =======================  ==============  ==============
   ``ple.gds``                  74,790,716      73,943,468
   ``ple.lef``                     360,960         369,466
   ``ple.v``                     6,352,861       6,002,678
   ``ple_lvs.v``                10,375,161       9,993,833
   ``ple_slow.lib``                812,607         804,349
   ``ple_fast.lib``                803,633         805,996
   ``ple_slow.spef``            55,103,583      84,184,088
   ``ple_fast.spef``            55,103,583      84,184,002
   ``ple_func_slow.sdc``           115,820         111,684
   ``ple_func_fast.sdc``           100,126         -
   ``ple_shift_slow.sdc``          100,777         112,037
   ``ple_shift_fast.sdc``          111,587         -
   =======================  ==============  ==============

The SPEF files of release 1.3 are written by sign-off's extractor from the
final DEF, and the two differ only in their capacitance unit (1.12 and 0.88
of the nominal extraction). Release 1.2 had one SDC file a mode
(``ple_func.sdc`` and ``ple_shift.sdc``), listed against the slow corner's
files of release 1.3.

Release 1.3 leaves the ports, the pins, the outline, the macro places and
the supply taps as they were in release 1.1, and the constraints are
unchanged. Its placement, clock tree and routing are new, so the LEF
abstract's obstructions, the netlists, the SPEF files, the GDS, the timing
models' tables and the resolved hand-off constraints all differ from release
1.2's, and the chip must take all of them together from one rebuild. The
constraints are now written once for each mode and corner, in place of one
file a mode.

The corners of the views are those of sign-off timing, listed below. The
typical corner was used by sign-off for the clock-pin slew limit and for
power, and has no hand-off view.

.. table:: Corners

   ========  ===============  ===================  ===========================
   Corner    Cells            SRAM views           Parasitics
   ========  ===============  ===================  ===========================
   slow      1.08 V, 125 C    1.08 V, 125 C        kit rules, capacitance x 1.12
   fast      1.32 V, -40 C    1.32 V, -55 C        kit rules, capacitance x 0.88
   typical   1.20 V, 25 C     1.20 V, 25 C         nominal, no hand-off view
   ========  ===============  ===================  ===========================

The timing models cover function mode. Scan shift is timed at the chip from
the netlist, the SPEF and ``ple_shift_slow.sdc`` or ``ple_shift_fast.sdc``.

Every view of release 1.3 in run 41 was read back, and every read-back
passed, as for release 1.2 in run 34. A failed or unrun read-back fails
``make handoff``. The checks and their results in run 41 are listed below.

.. table:: Read-back of the hand-off views, run 41

   ==================  ===============================================  ==========  ==============================
   Check               Compared                                         Tolerance   Result
   ==================  ===============================================  ==========  ==============================
   Abstract            size, pin names, directions, shapes, layers and  exact       pass, pin counts as in
                       sides against the final DEF, VDD and VSS pins                section 2.2, 5 pins a rail on
                       against the ten configured taps, obstruction                 the configured taps
                       layers
   Pin clearance       every pin shape, grown by its layer's least      exact       pass, 249 pin shapes clear
                       spacing, against the obstructions of its layer
   Antenna data        gate and diffusion area of every signal pin      1e-4 um2    matched on 154 inputs and
                       against the cells that its net reaches                       85 outputs
   LVS netlist         cells by master against the DEF                  exact       92,315 cells of 61 masters
                                                                                    on both sides
   Netlist, SPEF, SDC  worst slack and TNS, setup and hold, both modes  1 ps        0.00 ps difference
                       and corners, in a fresh timer against the
                       database
   Against sign-off    worst setup and hold slack, both modes and       10 ps, not  0.00 ps difference at all
                       corners, against the sign-off run of the same    optimistic  eight
                       layout, with the DEF and SDC that it read
   Timing models       slack at every port against the routed block,    10 ps       largest difference 5.75 ps
                       both corners                                                 (``ring_out_data[5]``, clock
                                                                                    to output, slow)
   ==================  ===============================================  ==========  ==============================

The worst slack with the hand-off views of run 41, equal to that of sign-off
to the last digit that sign-off reports, is given below (ns).

.. table:: Worst slack with the hand-off views, run 41

   ======  =====  =======  ======
   Corner  Mode   Setup    Hold
   ======  =====  =======  ======
   slow    func   0.326    0.245
   slow    shift  14.613   0.245
   fast    func   2.800    0.076
   fast    shift  20.289   0.086
   ======  =====  =======  ======

The worst setup path runs in lane 2's multiplier, from ``coef[10]`` through
its hold gate to ``partial_low[24]``, and the worst hold path from the ring
bridge's write data to a data pin of bank 2, a register to a macro pin as in
release 1.2. Release 1.2's views (run 34)
timed the block at 0.339 ns setup and 0.070 ns hold where its sign-off gave
0.527 ns and 0.063 ns, pessimistic on setup and optimistic on hold. Two
causes were found, both in the views. Their SPEF came from the router's own
extractor, which reads the same layout with the same rules as 2.9% more
capacitance in total, 5.5% more on the median net and 1.67 times the
coupling, and the Metal5 trunk at 365 ohm where sign-off reads 571 ohm. Their
SDC took its port reference pins in one session of both corners without
parasitics. From release 1.3 the SPEF is extracted by sign-off's extractor,
each mode's SDC is resolved at each corner, and ``make handoff`` fails where
a view's worst slack lies more than 10 ps from sign-off's or on the
optimistic side.

Release 1.4's views (run 44) are made in the same way from its new layout,
and every read-back passes. With them the block times, as in sign-off, at
0.983 and 0.228 ns setup and hold at the slow corner in function mode,
14.174 and 0.331 ns in shift mode, 2.919 and 0.078 ns at the fast corner in
function mode and 20.127 and 0.100 ns in shift mode, 0.00 ps from sign-off
at all eight points. The timing models lie within 6.79 ps of the routed
block's port timing (``ring_out_data[0]``, clock to output, slow). The
abstract's ``test_mode`` pin now reaches five cells and carries its antenna
gate area per layer (0.4069 um2 on Metal3 and 1.1297 um2 on Metal4), which
the read-back compares by the largest entry. The clock trunk report is
taken from sign-off's slow extraction at 1.32 V.

Release 1.6's views (run 50) are made in the same way from its new layout,
with the constraints' clock slew limit in every SDC, and every read-back
passes. With them the block times, as in sign-off, at 0.987 and 0.251 ns
setup and hold at the slow corner in function mode, 14.900 and 0.354 ns in
shift mode, 2.869 and 0.061 ns at the fast corner in function mode and
20.419 and 0.100 ns in shift mode, 0.00 ps from sign-off at all eight
points. The timing models lie within 5.80 ps of the routed block's port
timing (``ring_out_data[2]``, clock to output, slow).

The chip must time the block with these views: the SPEF of the corner, the
SDC of the mode and corner, and extraction as sign-off extracts, with the
kit's ``IHP_rcx_patterns.rules``, the technology LEF's cut resistances and
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.
No margin beyond sign-off's is then needed. A chip that extracts the block
with the router's own extractor instead must keep at least the largest
optimistic difference that run 34's layout showed at any endpoint against
sign-off's extraction, listed below (ps).

.. table:: Margin for the router's extraction, run 34's layout (ps)

   ======  =====  =====  ====
   Corner  Mode   Setup  Hold
   ======  =====  =====  ====
   slow    func   92     118
   slow    shift  50     112
   fast    func   30     38
   fast    shift  18     33
   ======  =====  =====  ====

Release 1.2 gave 0.527 ns setup and 0.063 ns hold in sign-off (run 34), and
release 1.1 0.700 ns and 0.061 ns (run 25).

The abstract is also placed in a trial top with a margin of 30.24 um, where
each of its 239 signal pins is routed to a port on the same side, on Metal1
to TopMetal1, with the supply taps left to the chip grid. The trial fails on
a pin without access, a router marker or an unjoined net. Its results are
listed below.

.. table:: Trial top on the abstract

   ==================  ===========  =========================  =======  ========
   Abstract            Run          Access points              Markers  Unjoined
   ==================  ===========  =========================  =======  ========
   Release 1.3         41           4,219, at least 11 a pin   0        0
   Release 1.2         34           5,028, at least 11 a pin   0        0
   Release 1.1         25           5,034, at least 11 a pin   0        0
   Release 1.0         20           3,586, at least 6 a pin    0        0
   ==================  ===========  =========================  =======  ========

The router takes an obstruction over a pin's own shape as part of the pin, so
the abstract of release 1.0 routed clean as well, although it covered every
pin. The pin clearance is therefore held by the read-back, which fails that
abstract on all 249 pin shapes.

12. Estimates and open points
=============================

The figures below rest on an estimate, and this document marks them as such
where it gives them.

.. table:: Figures that rest on an estimate

   ==============================  ==========================================================
   Figure                          Estimate behind it
   ==============================  ==========================================================
   Power, drop, current density,   the SRAM power of the kit's views, with each access's
   tap currents                    read or write energy added at the scheduled rates in
                                   the storm (16 macros, 15.05 mW), with every clock edge
                                   counted in scan shift and priced for its enables'
                                   state (no access from release 1.1 on), and the
                                   typical corner only (1.20 V, 25 C)
   Slow and fast timing, SPEF,     nominal-only extraction rules, with capacitance scaled by
   timing models                   1.12 and 0.88 and resistance unscaled
   Fast timing, fast model         SRAM views characterized at -55 C, cells at -40 C
   ==============================  ==========================================================

The kit's SRAM Liberty views condition the clock energy of an access on the
enables (``MEN``, ``WEN`` and ``REN``) together, while the power analysis
takes them as independent, so they alone undercount the macros (1.49 mW in
the storm). The supply figures of section 3 therefore add each macro's read
and write energy at its access rate, as the specification derives in its
section 9.3. In the storm the rates are those of the schedule, with a product
taken as running without a gap, which lie above the rates that the
testbench's storm shows (12.18 mW against 15.05 mW added in run 34, as in
release 1.1).
In scan shift every clock edge of a macro is counted in the simulation dump
and priced for the state of its enables, in place of the views' clock pin
figure, and releases 1.1 and 1.2 make no access.

In release 1.0.1 scan shift drew more power than the step storm, 52.74 mW in
the alternating window (run 27) against 50.29 mW, because the SRAM enables
followed the shifted data and the macros read or wrote in half of the shift
cycles or more. Release 1.1 held the enables, and its alternating window drew
32.18 mW against 50.30 mW in the storm (run 25). Release 1.2 draws 31.09 mW
in that window against 39.75 mW in the storm (run 34). The step storm is the
peak power of the specification, and section 3 gives the supply figures of
both modes.

Release 1.1 missed its shift target, a fall of at least the macros' whole
share of release 1.0.1 in each window, by the 1.90 and 1.69 mW that the
macros' data, bit-mask and address pins still drew while they followed the
scan registers. Release 1.2 held those pins in shift (section 9.2), and its
targets are 30.28 mW in the alternating window and 21.71 mW in the
pseudo-random one, which the project's shift power check holds on the final
layout. Release 1.2 missed them at 31.09 and 22.23 mW (run 34), because the
clock network below its 54 gates, all open in shift and each spanning its
unit, drew 3.67 mW against release 1.1's 2.59 mW. Release 1.3 meets them at
29.60 and 20.83 mW (run 41): the lanes' multipliers no longer switch in
shift (1.35 mW less), and the gate clones bring the clock network to
3.11 mW, while the clones' longer enable nets took back about 0.52 mW
elsewhere (specification, section 6.7). These figures rest on the flow's own
extraction, as the targets do.

The extracted timing is taken from the routed database, which does not hold
the fill of the GDS. With the fill added as grounded wires, the pessimistic
bound of floating fill, the fill timing check of run 41 lost 0.074 ns of
setup at the slow corner in function mode and 0.145 ns in scan shift in the
flow's timing, and hold moved by 0.009 ns at most, which the sign-off
margins of +0.326 ns and +0.076 ns cover.

The following were not checked at the block, or fail, and are left open:

* The kit's density rules, which the chip runs over the assembled die
  (section 4). Rule TM2.c, the 25% TopMetal2 density, can be met only by the
  chip's grid and fill.
* Rule TM2.bR on the chip's TopMetal2 over the block.
* Timing of the ring hops between chips, which the chip team closes with the
  models and its own pad, package, board and clock delays (section 8).
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* The SRAMs' own power at corners other than the typical one.
* The macros' clocks, which still run in scan shift, where they draw no
  power with every input held.
* The operand holds with ``scan_en`` high, which only the scan simulation
  and the project's timing check cover (section 9.3).
