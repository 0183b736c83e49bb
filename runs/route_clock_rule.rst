Global and detailed route with the clock rule at the default width
==================================================================

At double width on M5 the detailed router left 37,691 Rect Only markers on
M5 after its first pass, and that class fell by only 14% in the second
(run route_final). With the width taken off M5 the class was gone there
(run route_rule_m5). The flow's clock rule now doubles the spacing on the
clock layers (M5 to M7) and the width only on the layers of
``PNR_CLOCK_WIDE_LAYERS``, through one procedure (``clock_rule``) that the
tree stage calls.

Both attempts below start from the repaired database of run route_banks
(RTL efacdca). A scratch OpenROAD session set that database's
``clock_double`` rule with the same procedure, then ``make`` ran the flow's
global route and detailed route (twelve router threads). The tree and the
repair were not run again. The tree stage makes the rule after the tree is
built, so the tree itself does not change. Whether the repair's placement
estimate reads the rule's widths was not checked, so a clean rebuild can
differ from these runs in the repair.

First attempt: double width on M6 and M7
----------------------------------------

With ``PNR_CLOCK_WIDE_LAYERS=M6-M7`` (scripts of 2c3b6e5)::

  after M5 width 24 spacing 48 (default 24 24)
  after M6 width 64 spacing 64 (default 32 32)
  after M7 width 64 spacing 64 (default 32 32)

The first detailed-route pass left 148,207 markers, with Rect Only at
7,159 on M6 and 1,502 on M7, against 4,576 and 873 in run route_rule_m5::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing      123      0   3498      0   6624      0   1429      0   2301      0   3270      0   1916
  Rect Only            0      0      0      0      0      0      0      0      0      0   7159      0   1502
  Short                0      2  13645    888   7029    103   2318    160   1653    103   2073     86   1231

The kit's tech LEF gives M4 to M7 a width table, and it explains the
class::

  LAYER M5  WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 ...
  LAYER M6  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544
  LAYER M7  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544

A wire on these layers is either of the default width or five times it and
more, so a double-width wire is illegal on every clock layer. The route was
stopped at the start of its second pass, and the flow's rule became double
spacing with the default width on M5 to M7 (``PNR_CLOCK_WIDE_LAYERS=none``,
9609b16). A width of five times the default would take five tracks for each
of the 3,180 clock nets, so it was not tried.

Second attempt: double spacing only
-----------------------------------

With ``PNR_CLOCK_WIDE_LAYERS=none`` (scripts of 9609b16)::

  after M5 width 24 spacing 48 (default 24 24)
  after M6 width 32 spacing 64 (default 32 32)
  after M7 width 32 spacing 64 (default 32 32)

===========================================  ================  ==============  ==============
global route                                 route_resistance  first attempt   second attempt
===========================================  ================  ==============  ==============
clock rule width on M5 / M6 / M7             2x / 2x / 2x      1x / 2x / 2x    1x / 1x / 1x
overflow                                     0                 0               0
clock nets whose rule was dropped            0                 0               0
wire length (um)                             2,647,452         2,649,778       2,648,200
usage of M5 / M6 / M7                        47.0 / 40.3 /     46.4 / 41.5 /   46.1 / 41.1 /
                                             34.3%             34.4%           35.0%
setup WNS at SS, routed estimate (ps)        -24.1             -22.8           -27.8
setup TNS at SS (ns)                         -0.70             -0.76           -0.72
hold WNS at SS / FF (ps)                     -3.9 / +1.6       -3.7 / +1.5     +6.8 / -0.1
route time                                   18 min 46 s       17 min 7 s      15 min 23 s
===========================================  ================  ==============  ==============

The router keeps no usage map once it ends, and with no overflow its
congestion report is empty, so ``make usage-map`` rebuilds one from the
guides that it stored: each net counts once in each gcell and layer that
its guides cover, against the tracks that cross the gcell on M2 to M7.
Guides are bloated around pins and blockages are not taken off, so this
reads lower than the router's 50.62% on average and higher in dense pin
areas. For the second attempt::

  usage_map: 332 x 465 gcells, mean usage 43.3%, median 43.7%, highest 116.1%
  usage_map: 3460 gcells (2.2%) at 80% or more
  usage_map: 553 gcells (0.4%) at 90% or more
  usage_map: 46 gcells (0.0%) at 100% or more

.. image:: route_clock_rule_usage.png
   :width: 332
   :alt: Usage of the global route by gcell: green over most of the core, yellow to red in the middle of the tracker, dark over the eight lane macros in the south and the record and byte-valid macros in the north

The busiest gcells are in the middle of the core, inside the tracker,
and in two patches near the west and east edges. No region stands
out as a band.

Detailed route
--------------

The detailed route of the second attempt runs on twelve threads, with the
database written after each pass.
