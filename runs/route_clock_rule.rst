Global and detailed route with the clock rule's width on M6 and M7 only
=======================================================================

At double width on M5 the detailed router left 37,691 Rect Only markers on
M5 after its first pass, and that class fell by only 14% in the second,
while the same class on M6 and M7 fell by 39% and 69% (run route_final).
With the width taken off M5 the class was gone there (run route_rule_m5).
The flow's clock rule now doubles the spacing on M5 to M7 and the width on
the layers of ``PNR_CLOCK_WIDE_LAYERS`` (M6 and M7), through one procedure
(``clock_rule``) that the tree stage calls.

The run starts from the repaired database of run route_banks (RTL efacdca).
A scratch OpenROAD session set that database's ``clock_double`` rule with
the same procedure, then ``make`` ran the global route and the detailed
route of the flow at 2c3b6e5's scripts (twelve router threads)::

  before M5 width 48 spacing 48
  after M5 width 24 spacing 48 (default 24 24)
  after M6 width 64 spacing 64 (default 32 32)
  after M7 width 64 spacing 64 (default 32 32)

The tree and the repair were not run again. The tree stage makes the rule
after the tree is built, so the tree itself does not change. Whether the
repair's placement estimate reads the rule's widths was not checked, so a
clean rebuild can differ from this run in the repair.

Global route
------------

===========================================  ================  ==============
figure                                       route_resistance  this run
===========================================  ================  ==============
overflow                                     0                 0
clock nets whose rule was dropped            0                 0
wire length (um)                             2,647,452         2,649,778
M5 usage                                     46.98%            46.37%
setup WNS at SS, routed estimate (ps)        -24.1             -22.8
setup TNS at SS (ns)                         -0.70             -0.76
hold WNS at SS / FF (ps)                     -3.9 / +1.6       -3.7 / +1.5
route time                                   18 min 46 s       17 min 7 s
===========================================  ================  ==============

The router keeps no usage map once it ends, and with no overflow its
congestion report is empty, so ``make usage-map`` rebuilds one from the
guides that it stored: each net counts once in each gcell and layer that
its guides cover, against the tracks that cross the gcell on M2 to M7.
Guides are bloated around pins and blockages are not taken off, so this
reads lower than the router's 50.70% on average and higher in dense pin
areas::

  usage_map: 332 x 465 gcells, mean usage 43.4%, median 43.7%, highest 110.7%
  usage_map: 3260 gcells (2.1%) at 80% or more
  usage_map: 515 gcells (0.3%) at 90% or more
  usage_map: 42 gcells (0.0%) at 100% or more

.. image:: route_clock_rule_usage.png
   :width: 332
   :alt: Usage of the global route by gcell: green over most of the core, yellow to red in the middle of the tracker, dark over the eight lane macros in the south and the record and byte-valid macros in the north

The busiest gcells are in the middle of the core, where the tracker's
banks meet, and in two patches near the west and east edges. No region stands
out as a band.
