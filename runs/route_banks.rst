Clock tree, repair and global route of the banked tracker
=========================================================

This run continues run place_banks (commit efacdca, four threads, beside
other runs) with ``make global-route``: scan stitching, the clock tree with
the trunk buffer at the port and the chains restitched in clock order, the
repair with the RVT hold buffer, and the global route with the clock rule on
M5 to M7.

Clock tree
----------

The tree's report::

  Clock gates split by location: 71, into 1335 more gates of at most 24 registers within 25 um
  Trunk of core_clk driven from clkbuf_port_core_clk at the port
  cfg_clk delayed by 9 buffers to a mean of 276.0 ps, core_clk mean 279.7 ps
  Scan chains restitched by clock branch (2 stages up): 94 branch changes, flop-to-flop wire 57450 um against 37337 um
  core_clk  22522 registers, insertion mean 279.6 ps, 260.3 to 319.9 ps, spread 59.6 ps
  Clock buffers: 1765

A congestion probe of the tree's database (clock rules taken off, three
iterations) read 1,303 of overflow and 2.64 m of wire, against 720 and
2.52 m on the placed database. The overflow sits in the same spot as after
placement (x 80 to 140 um, y 150 to 160 um, vertical), and M6 holds 793 of
it.

.. image:: route_banks_congestion.png

Repair
------

==========================================  ===================  ===================
figure after the repair (SS, FF)            route_chains         route_banks
==========================================  ===================  ===================
RTL                                         39bdfd6              efacdca
setup WNS / TNS at SS                       -95.7 ps / -18.9 ns  -51.6 ps / -1.31 ns
hold WNS at SS / FF                         +13.1 / +9.5 ps      +19.2 / +9.6 ps
hold buffer                                 LVT BUFx2            RVT BUFx2
hold buffers                                14,362               9,313
cell area                                   24,657.7 um2         23,729.0 um2
==========================================  ===================  ===================

Hold buffers by class (``flow/scripts/hold_classes.tcl``):

============================================  ============  ===========
class                                         route_chains  route_banks
============================================  ============  ===========
data inputs, from input ports                 7,561         4,194
scan inputs, from registers                   2,828         2,140
several endpoint classes, from registers      1,960         1,730
register-file pins, from registers            992           716
data inputs, from registers or logic          970           512
other classes                                 51            21
total                                         14,362        9,313
============================================  ============  ===========

The repair stage took 55 minutes (09:08 to 10:03), against 6 minutes for the
tree and 53 for global placement. Its progress table read about -120 ns of
TNS for most of that time, at over 4,000 passes, and -1.3 ns at the end.

Global route
------------

The stage runs the router with the clock rule on M5 to M7 and 30 congestion
iterations on the repaired database. It reported the routing resources and
started its congestion iterations at about 10:12, and it was in the 17th of
them at 10:46 without an overflow figure in its log. It had not finished
when this record was written, so the overflow after the tree and repair
with the clock rule on is not known.

Not run
-------

Detailed routing, extraction and the sign-off command were not run on this
layout.
