Lane macros in one row on the south strip
=========================================

The congestion map of every earlier placement (route_first_pass and the
probes of route_probes) showed the lane column at x 80 to 100 um as the
west-east bottleneck. The eight lane macros stood in two back-to-back
columns of four on the centre line, 134 um tall, and they obstruct M1 to M4,
so across that column only M6 carried west-east wires. The horizontal
capacity there was about 10 to 13 tracks a gcell against about 21 elsewhere,
and the traffic that could not cross turned at the top of the stack, where
the hot region sat.

Change
------

``flow/scripts/place_macros.tcl`` now lines the lanes up in one row on the
south strip (y 12.96 to 46.56 um): lanes 0 to 3 west of the centre facing
west (R0), lanes 4 to 7 east of it facing east (MY), in order from west to
east, with an 8.64 um channel (``PNR_LANE_CHANNEL``) on each lane's pin side
and one at the centre. Each lane is snapped to the 0.432 um grid on its own,
so the channels come out 8.49 or 8.92 um wide. The data path still crosses the block from the host
pins on the west edge to the CHI pins on the east edge through the merge
registers and the lane macros, but the data band above the row is free on
every layer. The data pins keep their four bands of one lane height above
the south strip (``flow/scripts/place_pins.tcl``), and the control macros
and header pins keep their places. ``tests/check_floorplan.tcl`` now holds
the row: each lane's orientation and side of the centre, one row, and a
channel between neighbours, and each lane within 0.432 um of its planned
origin. It passes on the new placement and refuses the stack (``lane 0 is at (85.816, 12.960), not at (30.672, 12.960); lane 1 is not
in the row of the lanes before it; ...``) and the turned-macro case.

Runs
----

Both placements hold the synthesis of b42e181 (RTL of 8529a13) on the same
188.622 x 264.060 um die at 50.02% starting utilization. The stack is the
placement of the clean-checkout ``make signoff`` run on a6d25e4 (8
threads); the row ran with the change (``make place``, 4 threads). Each
placed database was probed with ``make route-probe`` (FastRoute, three
iterations, adjustment 0.25, M2 to M7, clock rules off).

::

  row:   Total          6850493       4383106           63.98%            30 / 26 / 129601
         [INFO GRT-0018] Total wirelength: 2943563 um
  stack: Total          6850143       4551372           66.44%            33 / 28 / 177894
         [INFO GRT-0018] Total wirelength: 3044353 um

=====================================  ==============  ==============
figure                                 stack           row
=====================================  ==============  ==============
setup WNS after placement (SS)         -61.9 ps        -21.4 ps
setup TNS after placement (SS)         -4.07 ns        -0.35 ns
probe overflow                         177,894         129,601
probe usage (M2 to M7)                 66.4%           64.0%
probe wirelength                       3.04 m          2.94 m
overflow, x 80 to 100 um (H / V)       23,703 / 5,740  11,265 / 9,677
mean horizontal capacity at x 90 um    10.0            21.5
=====================================  ==============  ==============

The early IR estimate (``make ir-estimate``, planned power spread by area,
bumps every 40 um) on the row's placed database reads 0.73% on VDD and
1.03% on VSS, against 0.69% and 1.04% on the first placed database (run
ir_estimate_first), so the row of macros near the south edge does not
raise the drop::

  net   bumps  drop (mV) drop (%) limit (%)
  VDD      30       5.08     0.73     2.00
  VSS      24       7.22     1.03     2.00

The row takes 27% off the overflow and 40 ps off the worst placed path,
and the horizontal capacity is now even across the die. It is kept.

.. image:: place_lane_row.png
   :width: 260

.. image:: place_lane_row_congestion.png
   :width: 150

After the tree and the repair
-----------------------------

The row's placement was then taken through scan stitching, the clock tree
and the repair at both corners with the flow of 64d6019 (the cfg_clk delay
line and the reset timing of run shift_balance), at four threads. The stack
figures are those of the clean-checkout run of a6d25e4 on the same netlist,
whose global route ran with the same three iterations and adjustment::

  row:   core_clk  22683 registers, insertion mean 298.0 ps, 273.6 to 327.3 ps, spread 53.8 ps
         after   setup WNS    -19.7 ps, TNS     -140.3 ps (SS); hold WNS    17.5 ps (SS),    -9.5 ps (FF)
         Total          6848247       4551882           66.47%            28 / 27 / 143417
  stack: core_clk  22681 registers, insertion mean 308.7 ps, 286.7 to 355.5 ps, spread 68.8 ps
         after   setup WNS   -104.0 ps, TNS    -7738.1 ps (SS); hold WNS    -0.1 ps (SS),   -19.4 ps (FF)
         Total          6847925       4727291           69.03%            33 / 31 / 194662

=====================================  ==============  ==============
figure after the tree and repair       stack           row
=====================================  ==============  ==============
core_clk insertion and skew (SS)       355.5, 68.8 ps  327.3, 53.8 ps
setup WNS and TNS (SS)                 -104.0, -7.74   -19.7, -0.14 ns
hold WNS (FF)                          -19.4 ps        -9.5 ps
cell area                              25,046.1 um2    24,766.5 um2
global-route overflow                  194,662         143,417
=====================================  ==============  ==============

The shift-mode hold at SS on the row's repaired database, read as in run
shift_balance, is +13.7 ps with no failing endpoint. The stack's tree broke
the insertion cap of 350 ps on this netlist, and the row's meets it with
23 ps to spare.

What is left
------------

The overflow that remains (76,314 in the 20,000 gcells that the router
lists, at most 2,908 in a 10 um bin) lies in one region in the middle of
the die, mostly between x 60 and 130 um, where the tracker's entries,
pickers and 96-way reads sit. The stem along the lane column is
gone. This netlist still does not route at 50% starting utilization, and
the next step remains a tracker with less wire. The row was not taken
through detailed routing.
