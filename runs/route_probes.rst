Global-route probes of placements and router settings
=====================================================

Each probe is ``make route-probe`` (``flow/scripts/route_probe.tcl``) on one
database: global routing with three congestion iterations, the layer
adjustment given, and the clock rules taken off so that the router does not
loop. A probe takes about 6 minutes on 3 threads. All databases hold the
netlist of commit b57f768. The map of each probe is made by
``flow/scripts/congestion_map.py``; every map shows one hot region, around
and west of the lane stack in the middle of the southern data band.

======================  ===========================================  ==========  =========  ============
probe                   database                                     adjustment  usage      overflow
======================  ===========================================  ==========  =========  ============
placed                  place_1058 (placement repair)                0.25        75.3%      375,105
placed, density 0.56    ``PNR_PLACE_DENSITY=0.56``, no repair        0.25        78.3%      336,603
placed, routability     ``PNR_ROUTABILITY_DRIVEN=1``, no repair      0.25        82.7%      293,475
placed, lane gaps       lane rows 10.8 um apart, no repair           0.25        78.0%      427,628
placed, timing-driven   place_td (placement repair)                  0.25        70.8%      237,827
after hold repair       route_r1, 16,639 hold buffers                0.25        77.5%      401,080
after hold repair       route_r1                                     0.10        66.0%      165,756
======================  ===========================================  ==========  =========  ============

Usage is demand over the capacity left after the adjustment and the power
grid, summed over M2 to M7. Every probe overflows by far. Spreading the cells
(density 0.56) or inflating them where the estimate is congested (routability)
moves the overflow only slightly, and separating the lane rows to open M2 to
M4 channels through the stack made it worse, because the stack then reached
further into the control logic and the data paths grew (-984 ps against
-796 ps unrepaired). The timing-driven placement did best, because its
buffering keeps long nets short.

The demand itself is the problem: about 4.6 to 5.1 million track segments
against 6.55 million available at an adjustment of 0.25, which leaves no room
for the hot region. Lowering the adjustment to 0.10 still left 165,756. The
placed cells fill 55 to 58% of the core, the specification's 50% at the
floorplan plus the placement buffers, so a die sized for 50% of this
netlist's cell area does not route on M2 to M7. Routing needs less wire from
the netlist (the tracker's broadcasts and the merge datapath around the
lanes) or a larger die, which the specification's starting utilization of
50% does not allow. This is listed as open in the README.

Timing of the unrepaired placements (SS, placement parasitics): base -796 ps,
density 0.56 -705 ps, routability -924 ps, lane gaps -984 ps.

Where the wire goes
-------------------

The half-perimeter wirelength of the timing-driven placement, with every net
charged to the first cell behind its buffers, is 2.03 m: 67% from logic cells,
31% from flops and 2% from ports. The largest trees that start at a flop are
the pickers' one-hot grants (``pick_chi_data_grant`` 46 mm,
``pick_host_data_grant`` 39 mm, ``host_issue_grant`` 23 mm,
``pick_answer_grant`` 16 mm), the picked entries' fields (``entry_field``
44 mm), the CHI beat data (39 mm), the entries' class, valid, pair and write
flags (34, 28, 14 and 17 mm), ``entry_id_gen`` (33 mm), the links (26 mm)
and ``scan_en`` (23 mm). Each 96-bit one-hot grant reaches every entry,
where a 7-bit index would carry the same choice on fewer wires, so the
grants trade wire for logic depth.

Die size and density on the netlist of 8c4b6c3
----------------------------------------------

Three timing-driven placements without the placement-stage repair of the
RTL of commit 8c4b6c3 (main at 8fa1a9a), each probed the same way
(FastRoute, three iterations, adjustment 0.25). The 40% run is an experiment
only: the specification's starting utilization is 50%.

=============================  ==================  =========  ======  ========  =========
placement                      die (um)            WNS (ps)   usage   overflow  worst layer
=============================  ==================  =========  ======  ========  =========
50%, density 0.62 (the flow)   184.6 x 258.4       -232.1     66.6%   181,935   M3
50%, density 0.52              184.6 x 258.4       -261.2     68.5%   168,853   M3
40%, density 0.52              209.2 x 293.0       -277.7     54.0%   86,181    M4
=============================  ==================  =========  ======  ========  =========

A die with 28% more area still overflows by 86,181 in the probe, and the
demand stays at 4.6 million whatever the die, so the wire grows with the die.
Spreading the cells at 50% (density 0.52) gains 7%. The netlist as it
stands will not route by floorplan settings alone.

What crosses the hot region
---------------------------

The nets whose bounding box covers the hottest 10 um window of the repaired
database of run route_8c4b (x 78 to 88 um, y 152 to 162 um, just north-west
of the top of the lane stack) were counted by the cell that drives them,
through their buffers. Of 2,481 nets, about 1,480 come from unnamed logic
cells (the entries' want terms and the pickers' and field reads'
AND-OR trees), 238 from the one-hot beat selects ``chi_beat_select`` and
``host_beat_select`` (26 mm of half-perimeter between them), about 500 from
the entries' flags (``valid``, ``entry_class``, ``go_in``, ``issued``,
``pair``, ``tail``, ``holds_copyback``), 32 from the one-hot picker grants
and 23 from ``scan_en``. The region is where the tracker's 96-way reads and
broadcasts meet the data path's beat selects, so the wire has to come out of
the tracker's structure (fewer and narrower 96-way reads and broadcasts), not
out of the floorplan.

Thirty congestion iterations
----------------------------

The three-iteration probes left open whether the router's rip-up and reroute
would clear the overflow given time. The placed database of 8c4b6c3 (run
place_8c4b, repeated from a clean build with the same slack) was probed with
``make route-probe PNR_PROBE_DB=build/pnr/5_detail_place.odb
PNR_PROBE_ITERATIONS=30 PNR_ROUTE_THREADS=4``, adjustment 0.25, M2 to M7.
The thirty iterations took about three hours.

.. image:: route_probe30_congestion.png
   :width: 150

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1135670        921115           81.11%            13 /  2 / 27248
  M3             1598219       1421227           88.93%             2 / 12 / 35869
  M4             1225366        985788           80.45%            10 /  2 / 30893
  M5             1204839        945578           78.48%             2 /  8 / 20856
  M6              803757        548528           68.25%             9 /  2 / 30172
  M7              810319        469630           57.96%             2 /  8 / 11909
  Total          6778170       5291866           78.07%            38 / 34 / 156947

=========================  ==========  ==========  ==========
iterations                 demand      usage       overflow
=========================  ==========  ==========  ==========
3 (run place_8c4b)         4,541,379   67.0%       186,037
30                         5,291,866   78.1%       156,947
=========================  ==========  ==========  ==========

Thirty iterations removed 16% of the overflow by detours that raised the
demand by 17%, and the hot region north of the lane stack stayed where it
was (at most 883 of overflow in a 10 um bin). The router does not converge on
this netlist, which confirms the reading of the shorter probes: the wire has
to come out of the netlist.
