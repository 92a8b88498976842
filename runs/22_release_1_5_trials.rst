.. ===========================================================================
.. 22_release_1_5_trials.rst    Lane regions and the estimate after routing
.. ===========================================================================

=================================================
Run 46 and trials E1 to E12: lane regions
=================================================

1. Change
=========

Release 1.5 was to keep release 1.4's RTL, function, ports, pins, outline,
core, macro places, power grid, trunk, tap trees, operand holds, clone rule,
parasitics and repair margins, and to hold each lane's logic in its own tile
by placement regions: the bank-side logic in the column between the lane's
banks, and the operand holds, the multiplier and the ``partial``,
``product`` and accumulator registers in a compact block in the channel
under the column. It was also to trace why the flow's estimate after
repair on global routes read about 0.8 ns below the extraction that
follows, and to fix it at the cause.

The estimate was traced and fixed (section 2), and the fix is in the flow.
The regions were built as a trial layout (``LANE_REGIONS=1``, specification
section 11.4) with their containment check (section 3), and every trial
overflowed at global routing (section 4). Release 1.5 was therefore not
made, and release 1.4 (commit 40d0432, run 44) stays the current release.

The region option, its trial placement, the lane check and the picture
script left the flow in the work for release 1.6 (commit d8d6a84). Commit
ac9fd3b, the last that holds them, rebuilds them: on a checkout of it, ``make
lane-trial`` places the regions of trial E7 in ``build/ple_lanes`` and runs
the lane check and its three failing copies, and ``make lane-report`` runs
the check on the build's final layout. The commands named below are those
of that commit.

Run 46 is ``make signoff`` on a clean checkout of commit be32307 with
``HOME`` set at 8 threads. It builds release 1.4's design with the fixed
estimate and without regions. The trials were built from the working tree
in build folders of their own, from synthesis to global routing, and judged
by the flow's slack after placement and after the tree, by the first global
route's wire length and overflow, and by pictures of the placement and of
the overflowing gcell edges (``scripts/lane_picture.py``).

2. Estimate after global routing
================================

2.1 Method
----------

The cause was traced on one netlist, release 1.4's routed one (run 44's
``5_route.odb``), rebuilt in the working tree. The router's extraction of
that database was set against several estimates of the same netlist on
global routes, each timed at the slow corner in function mode, and the
worst paths were compared net by net: resistance and capacitance from each
SPEF, and each stage's cell and wire delay. ``make estimate-compare`` keeps
that comparison (``scripts/estimate_compare.tcl`` and ``.py``).

.. table:: Release 1.4's routed netlist, worst setup slack on each view

   ========================================================  ========  ========
   View                                                      Slack     Gap
   ========================================================  ========  ========
   Router's extraction after detailed routing                +0.980    -
   Stored global routes, per-layer values (the flow, 5_2)    +0.159    -0.821
   Stored global routes, the router's extraction rules       +0.636    -0.344
   Fresh global route, per-layer values                      +0.758    -0.222
   Fresh global route, per-layer values without the x1.12    +0.905    -0.075
   Fresh global route, the router's extraction rules         +0.972    -0.008
   Placement estimate of the routed netlist                  +0.957    -0.023
   ========================================================  ========  ========

2.2 Causes
----------

The gap has two independent causes. Followed step by step through the route
stage, the estimate read -0.056 ns before repair and +0.743 ns at the end
of repair, then +0.159 ns after the incremental update of the global routes
that follows repair. That update reported overflow left by the repair and
rerouted every net around the overflowed edges. Against a fresh global
route of the same netlist, 13,118 nets differed and 5,162 were longer, by
243.5 mm and 8,263 vias in all. Net ``_19448_`` on the worst path is 12.6 um
with 3 vias drawn, 28.8 um with 3 vias on a fresh global route and 86.4 um
with 10 vias on the stored one. That costs 0.6 ns of the gap.

On a fresh global route the per-layer values still read 0.22 ns low. They
price a net by the length of its global route, which for a short net is a
gcell or more of wire. By drawn length, the median ratio of estimated to
extracted capacitance is 1.88 under 20 um, 1.50 from 20 to 50 um, 1.42 from
50 to 200 um and 1.18 above, and the estimate totals 788 pF at the slow
corner against 615 pF extracted. Estimated from the router's extraction
rules, the ratios are 0.98, 0.98, 1.00 and 0.99 and the total is 603 pF.

The other suspects were ruled out with figures:

* Vias at 20 ohm a cut. Global routes count fewer cuts than the drawn wires
  on the worst paths' nets (1,450 against 1,595), and wire delay makes only
  0.008 to 0.025 ns of each path's gap, where the cells' delay into the
  larger load makes 0.75 to 1.26 ns. With the cuts at 0 ohm the slack reads
  +0.728 ns, no better, because the clock tree speeds up too.
* The layer assignment of a fresh global route. With every layer's
  adjustment at 0 the slack reads +0.732 ns. The adjustments are stored in
  the database, so a later session routes with them unless each layer is
  set again.
* Estimating from guides rather than from routes. A fresh route saved and
  read back as guides gives +0.758 ns, the same figure.
* The clock. On the stored estimate's 20 worst paths the capture clock is
  0.226 ns and the launch clock 0.286 ns later than extracted, a net
  0.06 ns.

2.3 Worst path
--------------

The worst path of the stored estimate, lane 2's ``partial_high[22]``, is
listed below with the estimate and the extraction side by side (delay in
ns, net capacitance in pF, net resistance in kohm). It reads +0.159 ns on
the estimate and +1.567 ns extracted. The two long nets (``step_operand[9]``
and ``_19458_``) agree within 25%, and the short ones carry two to five
times their extracted capacitance::

    pin              net                 d est  d ext   C est   C ext  R est  R ext
    _49244_/X        step_operand[9]     0.425  0.386  0.0876  0.0728  0.643  0.641
    _49259_/Y        _19128_             0.308  0.263  0.0045  0.0013  0.171  0.083
    _49278_/Y        _19146_             0.143  0.128  0.0063  0.0035  0.235  0.168
    _49581_/Y        _19445_             1.045  0.858  0.0966  0.0778  0.406  0.366
    _49583_/Y        _19447_             0.214  0.180  0.0072  0.0015  0.176  0.083
    _49584_/Y        _19448_             0.332  0.210  0.0098  0.0018  0.282  0.065
    _49591_/Y        _19455_             0.428  0.304  0.0145  0.0069  0.251  0.179
    remap21334/Y     _19458_             0.996  0.752  0.1054  0.0785  0.587  0.572
    _49648_/X        _19512_             0.336  0.285  0.0368  0.0182  0.364  0.288
    remap21364/Y     _19606_             0.244  0.132  0.0074  0.0021  0.176  0.084
    summary          required 10.261 / 10.080   arrival 10.102 / 8.513

2.4 Fix
-------

The route stage now estimates from the router's extraction rules (the
layout tool's own model, through a hook in ``tools/``) and routes every net
globally again after repair instead of updating the routes. Each change
alone fails on the flow's netlist: the full reroute with the per-layer
values reads 0.087 ns low on the ``cmd_ready`` path, and the rules with the
incremental update 0.045 ns high. The rules are nominal at every corner,
like the router's extraction, so the fitted per-layer values and their
corner scaling now act before global routing only.

The 20 worst endpoints of either view on release 1.4's routed netlist
before the fix, and on run 46's after it, are listed below.

.. table:: Release 1.4's routed netlist, per-layer values on the stored global routes (ns)

   ==================================  ========  =========  =======
   Endpoint                            Estimate  Extracted  Gap
   ==================================  ========  =========  =======
   u_receiver.step_read_data[29]       +0.963    +0.980     -0.017
   u_receiver.step_read_data[13]       +0.961    +0.988     -0.027
   lane[5].coef_word[28]               +0.963    +1.031     -0.067
   u_receiver.step_read_data[53]       +0.772    +1.034     -0.263
   u_receiver.step_read_data[48]       +1.017    +1.035     -0.017
   lane[5].ring_read_data[6]           +1.057    +1.035     +0.022
   u_receiver.step_read_data[18]       +1.036    +1.039     -0.003
   lane[5].ring_read_data[7]           +1.035    +1.041     -0.006
   lane[5].ring_read_data[3]           +1.045    +1.044     +0.001
   lane[5].ring_read_data[20]          +1.065    +1.046     +0.020
   u_receiver.step_read_data[16]       +1.052    +1.046     +0.006
   lane[5].ring_read_data[14]          +1.040    +1.047     -0.007
   lane[5].ring_read_data[16]          +0.987    +1.049     -0.062
   lane[5].coef_word[33]               +0.999    +1.049     -0.050
   u_receiver.step_read_data[51]       +1.058    +1.050     +0.008
   lane[5].ring_read_data[13]          +1.030    +1.050     -0.021
   lane[5].ring_read_data[21]          +1.064    +1.051     +0.014
   u_receiver.step_read_data[56]       +0.935    +1.051     -0.115
   lane[5].ring_read_data[15]          +1.056    +1.051     +0.005
   u_receiver.step_read_data[17]       +1.047    +1.051     -0.004
   u_receiver.step_read_data[20]       +0.733    +1.057     -0.324
   u_receiver.step_read_data[60]       +0.708    +1.068     -0.361
   u_receiver.step_read_data[31]       +0.734    +1.081     -0.347
   lane[3].ring_read_data[30]          +0.700    +1.159     -0.458
   lane[2].partial_low[24]             +0.223    +1.433     -1.210
   u_pd.kd_low_4[26]                   +0.743    +1.455     -0.712
   lane[2].partial_high[22]            +0.159    +1.463     -1.304
   lane[2].partial_high[23]            +0.257    +1.464     -1.208
   lane[2].partial_low[23]             +0.263    +1.467     -1.204
   lane[2].partial_low[22]             +0.367    +1.495     -1.128
   u_receiver.cmd_ready                +0.191    +1.519     -1.327
   lane[2].partial_high[21]            +0.386    +1.547     -1.162
   lane[2].partial_low[21]             +0.539    +1.579     -1.040
   lane[2].partial_high[18]            +0.435    +1.585     -1.151
   lane[0].partial_high[23]            +0.595    +1.606     -1.011
   lane[0].partial_high[22]            +0.625    +1.632     -1.007
   lane[2].partial_high[20]            +0.450    +1.663     -1.212
   lane[2].partial_high[19]            +0.654    +1.794     -1.139
   lane[2].partial_high[17]            +0.643    +1.859     -1.215
   lane[2].partial_high[16]            +0.660    +1.975     -1.315
   ==================================  ========  =========  =======

The first twenty rows are the extraction's worst endpoints and the rest
the estimate's. Across them the estimate reads up to 1.327 ns low, worst on
lane 2's multiplier, whose short local nets carry the excess capacitance.

.. table:: Run 46, the router's extraction rules on a full reroute (ns)

   ==================================  ========  =========  =======
   Endpoint                            Estimate  Extracted  Gap
   ==================================  ========  =========  =======
   u_receiver.step_read_data[13]       +0.983    +0.979     +0.004
   u_receiver.step_read_data[29]       +0.973    +0.984     -0.011
   lane[4].acc[35]                     +1.017    +1.002     +0.016
   lane[3].acc[39]                     +1.050    +1.024     +0.027
   lane[4].acc[39]                     +1.038    +1.024     +0.014
   lane[2].acc[39]                     +1.031    +1.037     -0.006
   u_receiver.step_read_data[48]       +1.037    +1.040     -0.003
   u_receiver.step_read_data[52]       +1.035    +1.043     -0.008
   u_receiver.step_read_data[51]       +1.040    +1.044     -0.004
   lane[5].ring_read_data[5]           +1.072    +1.052     +0.021
   lane[5].ring_read_data[9]           +1.071    +1.053     +0.018
   u_receiver.step_read_data[19]       +1.050    +1.053     -0.004
   lane[5].coef_word[0]                +1.061    +1.053     +0.007
   lane[5].ring_read_data[10]          +1.071    +1.055     +0.016
   lane[5].ring_read_data[8]           +1.070    +1.057     +0.013
   lane[5].ring_read_data[7]           +1.070    +1.058     +0.012
   lane[5].ring_read_data[21]          +1.076    +1.058     +0.018
   lane[5].ring_read_data[1]           +1.076    +1.059     +0.017
   lane[5].ring_read_data[12]          +1.074    +1.059     +0.014
   lane[5].ring_read_data[22]          +1.071    +1.059     +0.011
   u_receiver.step_read_data[21]       +1.054    +1.060     -0.006
   lane[2].acc[38]                     +1.025    +1.068     -0.043
   lane[5].coef_word[52]               +1.052    +1.071     -0.019
   lane[5].acc[36]                     +1.002    +1.107     -0.105
   lane[5].acc[39]                     +1.010    +1.131     -0.121
   lane[5].acc_sign                    +1.042    +1.140     -0.099
   lane[2].partial_low[24]             +1.039    +1.157     -0.118
   lane[2].partial_low[23]             +1.033    +1.159     -0.126
   lane[3].partial_high[23]            +1.012    +1.187     -0.175
   lane[3].partial_high[22]            +1.029    +1.210     -0.181
   ==================================  ========  =========  =======

The extraction's 20 worst read between -0.011 and +0.029 ns of their
extracted slack, and the estimate's 20 worst between -0.181 ns (lane 3's
``partial_high``, on the long ``coef_operand[10]`` net, 0.153 pF estimated
against 0.126 pF) and +0.022 ns. Over the 1,189 endpoints under 2 ns the
median gap is -0.005 ns and 90% lie between -0.12 and +0.04 ns. Seventeen
endpoints read more than 0.1 ns optimistic, the worst
(``u_sequencer.acc_rdata[54]``) by 0.49 ns with 1.65 ns of slack.

2.5 Refit of the parasitics table
---------------------------------

The table of the specification's section 11.1 is generated again from
sign-off's extraction of run 46 (``make parasitics-table``). Against the
values in ``flow/parasitics.tcl``, fitted on run 41, no value moves by more
than 10%, so none is set again:

.. table:: Refit against the flow's values, slow corner (capacitance x1.12)

   ===================================  ======  =============  =============  ==========
   Quantity                             Unit    Flow, run 41   Refit, run 46  Change
   ===================================  ======  =============  =============  ==========
   Metal1 to Metal5 resistance          ohm/um  0.4408-0.6915  0.4403-0.6891  under 0.4%
   Via1 to Via4 resistance              ohm     20.0 (LEF)     20.06-20.17    under 0.9%
   Metal1 capacitance                   fF/um   0.1138         0.1168         +2.6%
   Metal2 capacitance                   fF/um   0.1679         0.1553         -7.5%
   Metal3 capacitance                   fF/um   0.2048         0.2028         -1.0%
   Metal4 capacitance                   fF/um   0.2228         0.2266         +1.7%
   Metal5 capacitance                   fF/um   0.1743         0.1673         -4.0%
   TopMetal1 capacitance                fF/um   0.1533         0.1437         -6.3%
   Signal wire resistance, with vias    ohm/um  2.417          2.438          +0.9%
   Signal wire capacitance              fF/um   0.1938         0.1852         -4.4%
   Clock wire resistance, with vias     ohm/um  2.936          2.661          -9.4%
   Clock wire capacitance               fF/um   0.1622         0.1489         -8.2%
   ===================================  ======  =============  =============  ==========

3. Lane containment check
=========================

``scripts/check_lanes.py`` rebuilds the lane assignment from instance
names and nets. Lane l's registers are those named within lane l, and any
other standard cell is lane l's when every register and macro that it
reaches through gates, towards its inputs and towards its outputs, is lane
l's (clock, reset, scan and test pins and constant nets aside), which takes
in the tree below a lane's gates and the repair buffers on its nets. The
multiplier and accumulator cells are the ``partial``, ``product`` and
``acc`` registers and the fan-in of their data pins back to registers or
to the operand holds. The flow's rule for its groups is looser (a cell
joins when its outputs reach lane l alone), so every cell that the check
calls lane l's is in one of lane l's groups by construction, and the check
holds the flow to it.

It passes on the trial placement and fails on each of three broken copies
of it (``tests/lanes/run.sh``, in CI through ``make lane-trial``)::

    lanes: good: exit 0 as expected
    lanes: ungrouped: check_lanes: FAIL lane cells in no group: 1
    lanes: ungrouped: check_lanes:   lane 2: u_feedforward.g_lane[2].u_lane.word_valid$_DFFE_PP0P_ (register)
    lanes: moved: check_lanes: FAIL multiplier and accumulator cells outside their block: 1
    lanes: moved: check_lanes:   lane 2: u_feedforward.g_lane[2].u_lane.partial_low[0]$_DFFE_PP0P_ at (1640.16 638.82) um
    lanes: unread: check_lanes: FAIL DEF statements not read: 2
    lanes: pass

On release 1.4's final layout it fails: the regions are missing, 7,503
lane cells lie outside their tiles, and with the trial's boxes laid over it
7,666 multiplier and accumulator cells lie outside their blocks. The lanes'
register spread there is 902 to 1,491 um by about 910 um, and the
multiplier cones are 574 to 1,100 um wide.

4. Trials
=========

4.1 Mechanism
-------------

The layout tool's regions keep every cell that is not a member out of their
boxes, whatever the region type, which the first trial showed: after
placement no other cell lay in any box. Groups are made after the scan
swap from the assignment saved by instance name, and the trunk, taps and
every other cell legalized in each trial. The first trials settled how a
cell is assigned:

* Trial A took each gate into the unit of its nearest register, as the
  floorplan's column shares do. Gates that synthesis shares between lanes
  were then fenced into one lane's tile, and a path from the sequencer to
  bank 10 ran through lanes 5, 4 and 0 (-6.727 ns at placement).
* Trial B fenced the blocks only and kept each column as a cluster without
  a region. Placement gave +0.282 ns, but 167 to 563 cells of each lane lay
  outside its tile, up to 1,631 um away, pulled along the step broadcast
  towards its source. A buffer in each lane's block for every broadcast
  into several lanes (trial B2, 709 buffers) did not hold them (up to
  2,069 um).
* Trials C and D fenced the column too and took in, besides the lanes'
  registers, the gates whose every register, inputs and outputs, is the
  lane's (C), then those whose outputs reach only the lane (D), which keeps
  a lane's input logic and its reset and scan-enable trees with it.

4.2 Figures
-----------

Every trial below fences both parts of every lane unless it says
otherwise. The table gives the flow's worst slack at the slow corner in
function mode after placement and after the tree (setup, then hold over
the corners), and the first global route's wire length and the share of
the die over capacity. Release 1.4's line is run 44's layout.

.. table:: Region trials

   =====  =====================================================  ========  ========  ========  ========  =====
   Trial  Layout                                                 Place     Tree      Tree      Global    Over
                                                                 setup     setup     hold      route     100%
   =====  =====================================================  ========  ========  ========  ========  =====
   1.4    release 1.4, no regions (run 44)                       +0.195    +0.976    +0.272    4.66 m    0.2%
   A      nearest-register assignment, whole column              -5.218    -         -         -         -
   B      blocks only, columns as clusters                       +0.282    -         -         -         -
   C      both-way lane logic, column at the top at 0.65         -1.547    -         -         -         -
   D      output-reach lane logic, reset and scan pins counted   -0.732    -2.419    -0.275    failed    -
   E1     D with the result registers in the block               -1.075    -1.195    -0.021    6.18 m    29.6%
   E2     E1 with the whole column                               -5.434    -1.634    +0.116    7.51 m    36.1%
   E4     E1 with blocks at 0.50, stopped at the floorplan: the  -         -         -         -         -
          block of lane 0 (455 um) covers the trunk
   E6     E1 with operand control in and results out of the      -0.357    +0.048    +0.100    6.97 m    37.8%
          block, Metal2 and Metal3 adjustments 0.35 and 0.30
   E7     E1 with operand control, broadcast buffers and the     +0.181    +0.230    -0.235    6.24 m    28.9%
          adjustments of E6
   E8     E7 with columns seeded by a first free placement       -18.187   -         -         -         -
   E9     E7 with the column region at the bottom                -1.883    -6.656    +0.064    6.09 m    18.8%
   E10    E7 with the whole column                               -1.598    -0.180    -0.360    7.84 m    38.6%
   E11    E7 with shared lane outputs in the lanes' groups,      -1.349    +0.512    -0.275    6.23 m    27.7%
          release 1.4's adjustments
   E12    E11 with the whole column and broadcast buffers on     -2.538    -21.946   +0.058    8.72 m    50.4%
          every signal net
   =====  =====================================================  ========  ========  ========  ========  =====

Trial D's global route stopped with 3,970 nets to cross the band from the
core's south edge to y = 331 um against 2,029 tracks. None reached detailed
routing, because none routed globally without overflow. The committed
trial (``LANE_REGIONS=1``) is E7 with release 1.4's adjustments. Its
regions are listed in the specification's section 11.4: blocks 348 to
356 um wide over the 128.52 um channel at 0.66 and columns from about
y = 363 um at 0.76 to 0.80 at placement, counting every cell inside. Its
multiplier cones are about 320 by 128.5 um and its lanes' registers span
348 to 356 um by 915 um, against 574 to 1,100 um and 902 to 1,491 um in
release 1.4, so the regions hold what they were meant to hold.

4.3 Cause
---------

The pictures below are drawn by ``scripts/lane_picture.py`` of commit
ac9fd3b (the script has since left the tree) from the tree stage's DEF
and the first global route's congestion report, of release 1.4 (run 44)
and of trial E7. Column members are blue, block members red,
other lane cells orange and the rest grey, regions are outlined in green and
macros in light grey, and every gcell edge over capacity is magenta.

.. image:: ../doc/images/ple_lanes_release_1_4.png
   :width: 800
   :alt: Release 1.4 at the tree stage: lane logic filling each column, overflow only near the receiver

.. image:: ../doc/images/ple_lanes_trial.png
   :width: 800
   :alt: Trial E7 at the tree stage: fenced columns and blocks, overflow over the lower columns and the banks beside them

In release 1.4 the lane logic fills each column from top to bottom, and
the few overflowing edges lie near the receiver. In E7 the overflow covers
the lower halves of the columns and the banks beside them. By zone, E7's
overflow is 12,828 tracks of vertical routing in the column regions, 13,452
in the rows below them, 14,598 over the banks and elsewhere outside the
lanes, 4,562 of horizontal routing in the blocks and 5,102 in all other
kinds and places. Over a bank only Metal5 and TopMetal1 are free, and most
overflowing vertical edges have a capacity of 0 or 1 track.

The vertical wire that lane 2's column must carry, measured as the
vertical extent of every net with a pin in it, is 131,495 um in release
1.4 and 224,921 um in E7, most of the rise between y = 300 and 600 um. Two
things make it. The ring readback (64 nets a lane), which release 1.4
places beside the ring read registers, is kept out of the column's region
and runs down the column to the channel (38,106 um against 1,183 um), and
the repair trees that tie the fenced logic to what lies outside carry
116,783 um against 44,264 um. Trial E11 put the logic that the lanes alone
feed, the ring readback and the result bus, into the lanes' groups, which
took the readback's vertical wire back to 593 um at placement, and still
overflowed
(27.7%). The nets crossing each column's mouth rose only from 87 to 181 a
lane to 149 to 243, so the overflow is not at the mouth but along the
column.

What limits the result is the channel and the columns' width. A block at
the placement density spans 348 to 356 um of every tile's 463 um of
channel, leaving the logic outside the lanes, about 324,000 um2 of it,
little room there, and a column is 66 um wide between the banks' halos,
where release 1.4 spreads the same logic over the whole column and the
channel around it. A block at 0.50 would not clear the trunk.

4.4 Receiver and PD columns
---------------------------

The receiver and PD columns got no regions, because their placement shows
no spread that costs anything. In run 46 the receiver's registers lie
between x = 0 and 610 um, by the step memories and the west pins, and its
worst path is the step memory's read into ``step_read_data`` (+0.976 ns),
with 10.6 um of wire after the macro pin in release 1.4. The PD pipeline's
registers span x = 262 to 3,687 um, since its gains, state and result
inputs come from the whole row, but its worst setup path has +1.055 ns,
0.08 ns above the block's worst, and none of the trials' overflow lies in
its column.

5. Sign-off of run 46
=====================

Run 46 (commit be32307) ended SIGNOFF PASS (30 passed) after 75 min, with
every project check run and passing and ``signoff/pending`` empty. It was
not followed by a run with the release bars, because no release was made.
Its floorplan, placement, gate clones, scan chains and clock tree equal
release 1.4's (identical DEFs up to the tree stage), and the route stage on
is new. The route stage's repair now resizes 337 cells and adds 194
buffers and 47 hold buffers, where release 1.4's removed 164 buffers,
added 410 and resized 3,793, because its estimate no longer reads the
design 0.8 ns short. The router leaves no marker, and the ECO stage adds
48 cells, most of them hold buffers at the fast corner (fast hold +0.055
to +0.101 ns on the router's extraction).

The worst setup paths still run from the step memories' port B into the
receiver (+0.976 and +0.987 ns), and the first logic path, into lane 4's
``acc[35]``, follows at +1.031 ns. The worst hold path runs from the receiver's
``beat_data[29]`` into the low step memory at the fast corner in function
mode (+0.062 ns), as in release 1.4. With the GDS fill as grounded wires
the slow setup falls by 0.026 ns in the fill timing check's own figure
(+0.888 to +0.861 ns). The ECO stage's result reads +0.976 / +0.062 ns on
sign-off's extraction and +0.889 / +0.082 ns on the router's, both scaled::

    mode   corner   router  signoff     gap     router  signoff     gap
                     setup    setup               hold     hold
    func   slow      0.889    0.976  -0.087      0.220    0.180   0.040
    func   fast      3.004    3.008  -0.004      0.082    0.062   0.020
    shift  slow     14.358   14.513  -0.155      0.320    0.320   0.000
    shift  fast     20.230   20.277  -0.047      0.101    0.096   0.005

The router's scaled extraction now reads the slow setup 0.087 ns below
sign-off's, where release 1.4 measured 3 ps, so the ECO stage's setup
margin of 0.5 ns is conservative by that much. The fast hold gap of 20 ps
stays within its 0.1 ns margin.

6. Against release 1.4
======================

The main figures of run 46 are set against release 1.4's (run 44) below.
Clock figures are the project's clock check on sign-off's extraction.

.. table:: Run 46 against release 1.4

   ==========================================  =========================  =========================
   Figure                                      Release 1.4, run 44        Run 46, commit be32307
   ==========================================  =========================  =========================
   Setup, slow, function mode (sign-off)       +0.983 ns                  +0.976 ns
   Hold, fast, function mode (sign-off)        +0.078 ns                  +0.062 ns
   ECO result on sign-off's extraction         +0.983 / +0.078 ns         +0.976 / +0.062 ns
   Slow setup change with the GDS fill         -0.014 ns (+0.967 ns)      -0.026 ns (+0.861 ns)
   Estimate after repair on global routes      +0.159 ns (0.821 low)      +0.973 ns (0.006 low)
   Worst path                                  step SRAM read             step SRAM read
   Placed standard cells, area                 46,664, 746,577 um2        46,291, 739,105 um2
   Routed wire length                          3.705 m                    3.619 m
   Clock buffers and inverters                 1,407                      1,407 (same tree)
   clk arrival, slow                           1.873 to 2.287 ns          1.867 to 2.233 ns
   clk skew, slow / typical / fast             0.414 / 0.274 / 0.201 ns   0.366 / 0.249 / 0.206 ns
   Step storm power                            39.69 mW                   39.24 mW
   of which clock network                      5.83 mW                    5.82 mW
   of which registers, logic, macros           10.32, 7.00, 16.54 mW      10.27, 6.61, 16.54 mW
   Shift power, router's extraction            29.70 / 20.98 mW           29.57 / 20.89 mW
   Shift power, sign-off's typical             29.49 / 20.83 mW           29.32 / 20.72 mW
   Static drop, storm / shift                  0.259% / 0.278%            0.258% / 0.278%
   Current density, storm / shift              24.0% / 40.6%              23.7% / 40.6%
   Lane cells outside their tiles              7,503                      7,453
   ==========================================  =========================  =========================

The fixed estimate costs no setup (-0.007 ns) and saves 7,472 um2 of cell
area and 86 mm of wire, because repair on global routes no longer builds
up logic against a pessimistic estimate. The storm power falls by
0.45 mW, 0.39 mW of it in the logic, and the shift windows by 0.13 and
0.09 mW. Every one of release 1.5's targets that does not concern the
lanes' places holds for run 46 (storm 39.24 against 39.69 mW with its
clock network at 5.82 against 5.83 mW, shift at most 29.70 / 20.98 mW,
area below 746,577 um2, setup at least +0.45 ns, the ECO result and the
fill, insertion at most 3.0 ns and skew at most 0.6 ns, and the proofs
against releases 1.1, 1.2 and 1.3), but the lane cells still lie outside
their tiles, so run 46 is not a release.

7. Open
=======

* The lanes are still not held by the floorplan. Release 1.5's targets for
  lane containment, and with them release 1.5, are not met: every region
  trial overflowed at global routing. The check and the trial layout
  stayed in CI (``make lane-trial``) until commit d8d6a84 retired them, and
  ``make lane-report`` at commit ac9fd3b runs the check on a build's final
  layout, where it fails on release 1.4's.
* The parasitics table of section 11.1 now shows sign-off's extraction of
  run 46. The per-layer values act before global routing only, and the
  clock tree's wires still take the signal fit's capacitance.
* Global routing now routes some upper-layer wires off the tracks when they
  are short (a new warning of the layout tool), and detailed routing leaves
  17.8% of the wire off the tracks. Sign-off's DRC passes. Keeping the
  routes on the tracks made the estimate 0.31 ns pessimistic again and the
  extracted slack 0.27 ns lower, so it was not taken.
* 17 endpoints read more than 0.1 ns optimistic on the fixed estimate, the
  worst (``u_sequencer.acc_rdata[54]``, +0.49 ns) with 1.65 ns of slack.
