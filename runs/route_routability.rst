Tree, repair and global route of the routability placement
==========================================================

The placement of run place_routability (RTL of 91b2693, cells inflated
where the placer's estimate is congested) was taken through scan
stitching, the clock tree, the repair at both corners with the hold pass
limit of ff354e2, and a global route of five congestion iterations, with
three threads::

  make 9_global_route.odb PNR_THREADS=3 PNR_CLOCK_NDR_NETS=none \
    PNR_GLOBAL_ROUTE_REPAIR=0 PNR_CONGESTION_ITERATIONS=5

The same stages ran on the placement of the flow before (target density
0.62, no inflation) in the clean-checkout run clean_8023950, with eight
threads, and its detailed route with twelve. Both have the same netlist, so the table compares placements.

=============================  =====================  =====================
figure                         clean_8023950          this run
=============================  =====================  =====================
placement                      density 0.62           for routability
core_clk insertion, skew (SS)  335.0 ps, 60.1 ps      343.5 ps, 65.7 ps
repair: setup WNS, TNS (SS)    -94.7 ps, -9.59 ns     -80.5 ps, -7.22 ns
repair: hold WNS (SS, FF)      +13.1 ps, +8.4 ps      +19.0 ps, +9.8 ps
hold buffers                   20,607                 20,927
global-route usage             63.4%                  65.8%
global-route overflow          35,110                 8,616
overflow on M2, M3             9,698, 9,520           1,231, 2,785
global-route setup WNS (SS)    -710.2 ps              -275.2 ps
global-route TNS (SS)          -510.9 ns              -80.9 ns
=============================  =====================  =====================

::

  Total          6929973       4558505           65.78%            14 / 14 / 8616

The hold repair now runs to the end in both (hold met at both corners). The
routability placement leaves a quarter of the overflow, and the global
route's detours cost 195 ps of setup instead of 616 ps.

.. image:: route_routability_congestion.png
   :width: 150

What is left lies in one band 140 to 170 um above the south edge, from the
west edge to x = 130 um: vertical overflow along the west edge (x below
50 um) and horizontal overflow across the middle. The west edge holds the
host request header and the top data band at that height (80
``host_rx_req_hdr`` pins, 55 ``host_tx_dat_data`` pins and the host
transmit headers within 40 um), and the request header feeds the tracker's
lookup in the middle. Spreading those pins, or moving the data band's top
row, is the next thing to try. It was not tried in this run.

The worst path after repair runs from one allocation candidate into
another (``u_tracker.single_ready[4]`` to ``u_tracker.single_ready[2]``,
-80.5 ps), through the ranking logic.

Detailed route and final stage
------------------------------

Once the clean-checkout run had reached GDS, this database was routed with
one router pass (``PNR_ROUTE_GATE=0 PNR_ROUTE_ITERATIONS=0``, six threads,
35 minutes, peak 30.0 GB), filled, and timed by the final stage on its own
extraction::

  [INFO DRT-0199]   Number of violations = 144231.
  Setup WNS -481.9 ps, TNS -371442.7 ps (SS); hold WNS 12.2 ps (SS), -21.9 ps (FF)
  core_clk insertion 290.0 to 384.5 ps, spread 94.5 ps (SS)
  Cells 197376, SLVT 14389 (7.3%)

=============================  =====================  =====================
figure                         clean_8023950          this run
=============================  =====================  =====================
router violations, pass 0      255,822                144,231
router violations, pass 1      192,071                not run
final setup WNS, TNS (SS)      -1,027.8 ps, -1,377 ns -481.9 ps, -371 ns
final hold WNS (SS, FF)        -35.3 ps, -62.0 ps     +12.2 ps, -21.9 ps
core_clk insertion, spread     501.1 ps, 149.6 ps     384.5 ps, 94.5 ps
=============================  =====================  =====================

The final figures of clean_8023950 are after two router passes, these
after one. The layout is still far from routed, but every figure moves the
same way as the overflow.

The GDS of this layout was written, and the decks ran on it in a checkout
of be51353 (``signoff run --only lvs,drc -j 2``, own output folder)::

  OPEN  lvs          6 of 7 items passed, 359 s
          fail shorts: 5474 shorts: VDD to VSS to _000188_ to _000294_, ...
  OPEN  drc          3 of 22 items passed, 2099 s

The 19 failing DRC rules hold 3,388 markers in the sampled windows, against
9,082 in 16 rules after two passes in clean_8023950. The LVS shorts are
more (5,474 against 2,017), which fits one router pass against two; the
check counts groups of nets that the metal joins, not router markers.

Not run: a second router pass and the rest of the sign-off command on this
layout.
