Clean-checkout ``make signoff`` to GDS
=====================================

A fresh clone of commit 8d30658 (RTL of 91b2693) with an empty build folder
ran synthesis and placement with four threads. Before the layout stages it
was fast-forwarded to 8023950, whose only changes after 8d30658 are the
hold pass limit in ``repair.tcl`` and ``global_route.tcl`` and run records,
so every stage ran from the files of 8023950. The remaining stages and the
sign-off ran with the settings of the earlier dirty passes::

  make synth place PNR_THREADS=4
  make route PNR_THREADS=8 PNR_ROUTE_THREADS=12 PNR_ROUTE_GATE=0 \
    PNR_ROUTE_ITERATIONS=1 PNR_CLOCK_NDR_NETS=none PNR_GLOBAL_ROUTE_REPAIR=0 \
    PNR_CONGESTION_ITERATIONS=5
  make signoff (the same settings) SIGNOFF_CORES=12

The route was first started with ``PNR_CLOCK_NDR_NETS=trunk`` and stopped
during the global route's pin access, once run clock_rule_probe had shown
that the router loops on that rule too. Placement for routability became
the flow's default only later (56b3008), so this run places at a target
density of 0.62. It is the first clean-checkout run to reach GDS.

Stages
------

=========================  ========  ===========================================================
stage                      minutes   figures
=========================  ========  ===========================================================
synthesis                  7         the same netlist as run place_index_copies (equal files)
placement                  52        setup WNS -48.0 ps, TNS -0.70 ns (SS), as place_index_copies
scan stitching             2         22,033 flops in 25 chains
clock tree                 7         core_clk insertion 335.0 ps, skew 60.1 ps; cfg_clk mean 294.9 ps
repair at SS and FF        24        setup -94.7 ps, TNS -9.59 ns; hold +13.1 ps (SS), +8.4 ps (FF)
global route               13        overflow 35,110, usage 63.4%, setup -710.2 ps
detailed route             55        255,822 then 192,071 violations, 0 unrouted, peak 34.1 GB
fill and final stage       11        662,469 fillers
GDS                        2         175 cells, the register files as empty cells
=========================  ========  ===========================================================

The hold repair ran to the end with the new pass limit (20,607 buffers) and
met hold at both corners before routing. The final stage timed its own
extraction of a layout that is not routed clean::

  Setup WNS -1027.8 ps, TNS -1377289.3 ps (SS); hold WNS -35.3 ps (SS), -62.0 ps (FF)
  core_clk insertion 351.5 to 501.1 ps, spread 149.6 ps (SS)
  Cells 192737, SLVT 13112 (6.8%)

As in route_indices, the nets and the clock nets detour around the middle
region, so these figures describe the routing failure more than the
design. The global route of the routability placement on the same
netlist (run route_routability) left 8,616 of overflow instead of 35,110.

.. image:: clean_8023950.png
   :width: 300

.. image:: clean_8023950_congestion.png
   :width: 150

The layout picture shows M4 wiring over the whole core. The map is that of
the global route (5 iterations), whose overflow lies in the middle of the
die as in route_indices.
