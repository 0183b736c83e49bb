Routing channels through the lane stack
=======================================

The eight lane macros stand in two columns of four on the vertical center
line, x 85.8 to 102.5 um. They obstruct M1 to M4, and M8 carries only power,
so over the stack M6 is the one layer that the router can use from west to
east. In the probe of the baseline placement the listed gcells over the
stack offer a mean of 5.3 horizontal tracks against a mean usage of 11.6,
and 68.5% of the listed horizontal overflow lies in x 80 to 110 um. The
lane data crosses the stack in every row, because lane k faces west and
lane k+4 faces east, and every west-east control wire crosses it too.

The trial opened channels for M2 and M4 between the lane rows. The rows
stood a setting ``PNR_LANE_GAP`` apart, with the row pitch rounded up to the
2.16 um grid, so every lane macro origin was on that grid (in the flow as it
stands, rows 1 to 3 are at multiples of 33.6 um, on the M4 tracks but off the
grid). The macro placement script covered each gap with a hard placement
blockage from halo to halo across both columns, taken from the placed
macros' boxes, and cut the site rows there. Without the cut the tap cell
stage, which cuts rows only at macros, put 18 taps in each gap, and with it
the M1 and M2 rails stopped at the gaps as well. The floorplan check gained
an item that the rows stand at least ``PNR_LANE_GAP`` apart with no cell
between them.

The gap was sized from the finding. The stack lacks about 5 horizontal
tracks a gcell (about 10 wanted, 5.3 offered) over its 134.4 um, which is
236 gcells, so about 1,180 tracks must pass through the gaps. M2 and M4
offer about 27 tracks per um after the layer adjustment (7.5 and 8.1 in a
0.57 um gcell by the router's derated resources), so the three gaps need
about 44 um, or 14.6 um each. A gap of 13.92 um is the nearest that keeps
the row pitch (47.52 um) on the grid. The stack then reaches 189.1 um
instead of 147.4 um, and the control macros move from y 187.9 to 209.5 um
with 16.1 um left above their halo.

Runs
----

Each placement is ``make place PNR_THREADS=4`` of the RTL of 8529a13. The baseline database is a clean placement
of that RTL by the flow before this change and reads the -46.8 ps of run
place_8529. Each database was probed with ``make route-probe
PNR_PROBE_DB=... PNR_ROUTE_THREADS=3`` (three congestion iterations,
adjustment 0.25, M2 to M7, four threads). The congestion report lists at most
20,000 gcells (87,823, 85,940 and 81,304 of overflow in the three probes),
so the sums by region are over the listed gcells.

.. image:: place_lane_channels.png
   :width: 300

The picture is the 13.92 um placement, drawn from its DEF by the layout
picture script with placement blockages added. The three cross-hatched
boxes in the stack are the blocked gaps.

Baseline::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1147153        751360           65.50%            14 /  1 / 56305
  M3             1610671       1172727           72.81%             2 / 11 / 39530
  M4             1235916        866256           70.09%             9 /  1 / 44791
  M5             1214258        811096           66.80%             1 /  6 / 12746
  M6              810468        532103           65.65%             6 /  1 / 13523
  M7              817494        398305           48.72%             1 /  9 / 6947
  Total          6835960       4531847           66.29%            33 / 29 / 173842

Gap of 13.92 um::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1151646        791624           68.74%            11 /  2 / 50811
  M3             1611956       1250304           77.56%             2 / 13 / 77852
  M4             1235884        884406           71.56%            13 /  1 / 36624
  M5             1213816        861990           71.01%             1 /  7 / 25449
  M6              810468        540204           66.65%             6 /  1 / 14032
  M7              817494        441711           54.03%             2 /  6 / 11328
  Total          6841264       4770239           69.73%            35 / 30 / 216096

Gap of 7.44 um::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1149129        781667           68.02%            16 /  2 / 54179
  M3             1611362       1218472           75.62%             2 / 13 / 68845
  M4             1235571        878735           71.12%            11 /  1 / 36877
  M5             1213733        840435           69.24%             1 /  8 / 23564
  M6              810468        538675           66.46%             6 /  1 / 13427
  M7              817494        432543           52.91%             1 /  8 / 10253
  Total          6837757       4690527           68.60%            37 / 33 / 207145

==============================================  ==========  ==========  ==========
figure                                          baseline    gap 13.92   gap 7.44
==============================================  ==========  ==========  ==========
top of the lane stack (um)                      147.4       189.1       169.7
worst slack after global placement (ps)         -204.5      -248.8      -304.5
worst setup slack at SS, repaired (ps)          -46.8       -74.2       -128.0
total negative slack at SS (ns)                 -1.45       -23.2       -61.7
wirelength after detailed placement (m)         2.00        2.10        2.07
probe demand                                    4,531,847   4,770,239   4,690,527
probe usage                                     66.3%       69.7%       68.6%
probe total overflow                            173,842     216,096     207,145
listed horizontal overflow, x 80 to 110 um      35,855      26,800      26,487
listed horizontal overflow, x 85.8 to 102.5 um  27,861      22,192      21,389
listed vertical overflow, whole die             35,476      40,995      38,481
==============================================  ==========  ==========  ==========

The wirelength is the half-perimeter after the first legalization.

Result
------

The change made routing and timing worse. The channels do carry the
crossing wires low in the stack: in the 20 um wide column at x 80 to 100 um,
below y 100 um, the listed horizontal overflow fell from 8,350 to 1,526. The
two lower gaps list only 37 and 72 overflowing gcells of about 900 each,
but the top gap lists 398, with a mean usage of 32.2 against 23.8 tracks.
Above y 100 um the horizontal overflow stayed where it was, and the vertical
overflow grew, M3 from 39,530 to 77,852 and M5 from 12,746 to 25,449, and
spread east of the stack to x 180 um between y 100 and 200 um. The taller
stack takes the place of the cells at the foot of the control band, where
the tracker's reads and broadcasts meet the data path (the hot region of
run route_probes). Those cells move aside, the wires between them grow by
5%, and the worst slack after repair loses 27 ps.

The second gap was chosen from that reading. The lower gaps had room to
spare, so 7.44 um (a 41.04 um pitch) halves the stack's reach into the
control band and still gives each gap about 245 tracks on M2 and M4 (the
gaps of the first run, free of rails, offered about 18.7 on these layers in
a 0.57 um gcell). That covers the largest excess of a single row in the
baseline, 234 tracks for row 3 (the listed overflow over the stack divided
by its 29 gcell columns). The overflow came down to 207,145 but stayed 19% above the
baseline, and the placement missed timing by 128.0 ps. Placements of one
netlist move by 20 to 30 ps (run place_8529), so some of this is noise, but
not 81 ps. The lane-gap probe of run route_probes, with 10.8 um gaps on an
earlier netlist, went the same way.

The stack is a wall for west-east wires, but opening it moves the overflow
north and east instead of removing it, because the gaps push the stack into
the control band. The change was therefore not kept: the flow's lane rows
stay back to back, as the plan has them, and the setting, the blockages and
the extra floorplan item are not in its scripts. ``make check-floorplan``
passed on both trial placements, and refused the turned macro for its
orientation.

Not run: the clock tree, the repair after it, the global-route and detailed
routing stages, the 30-iteration probe and the CI flow. The gap of 7.44 um
was given on the command line, not as the setting's default.
