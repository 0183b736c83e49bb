Placement of the banked tracker
===============================

Run tracker_band traced the global-route overflow of the frozen netlist to
the tracker's own wiring, where flags of all 96 entries meet the 96-way
picks, reads and searches. The tracker's pickers, allocation searches, L2
encodes and some broadcast indices are now built in four banks of 24 entries
(Tracker entry banks). This run is ``make place`` of commit efacdca in a
clean clone, four threads beside other runs, at the die frozen at RTL freeze
(189.540 x 265.410 um), and then ``make route-probe`` on the placed
database.

Figures
-------

================================  ===================  ===================
figure                            place_routability    place_banks
================================  ===================  ===================
RTL                               91b2693              efacdca
logic cells after synthesis       143,036 (39bdfd6)    134,921
flops after synthesis             22,038 (39bdfd6)     22,349
start utilization                 49.99%               49.21%
placed cells                      202,944              191,938
placed setup WNS at SS            -46.6 ps             -83.3 ps
placed setup TNS at SS            -0.84 ns             -3.21 ns
probe wirelength                  2.85 m               2.52 m
probe usage                       61.54%               53.71%
probe overflow                    10,299               720
================================  ===================  ===================

The probe's last lines::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          7034636       3778443           53.71%             8 /  7 / 720
  [INFO GRT-0018] Total wirelength: 2523223 um

The overflow map (10 um bins) has one hot spot left, 114 vertical markers at
x 90 to 130 um and y 150 to 160 um. ``flow/scripts/congestion_nets.tcl`` on
that box finds 1,516 nets, 205 of them reaching named tracker registers and 44
reaching other units' registers or a port, with pins spread mostly under 75 um in y, so the spot
is local wiring rather than a trunk. The banks took the overflow down by a
factor of 14 and the wirelength by 11.5%, without placement guidance, so no
region or cluster per bank is set.

.. image:: place_banks_congestion.png

.. image:: place_banks.png
   :width: 300

The placed slack is worse than place_routability's by 37 ps, within the
spread between placements of one netlist seen in runs synth_noabc and
place_abc. The worst path in the placement report is the AHB
configuration's path from ``request_address`` into ``credit_chi_init``
(cfg_clk to core_clk, bounded by a set_max_delay of 943 ps), with fanouts of
78 and 58 on placement buffers.

The floorplan check on this database passes every item, the new frozen-die
item among them (49.21% start utilization, 22,520 core_clk scan flops in 24
chains of at most 939). Run with ``PNR_DIE_SIZE`` set to the outline of the
earlier RTL (189.486 x 265.410 um), the same check fails on the frozen die,
as it should.

Not run
-------

The congestion map of the global route after the tree and repair is in the
run that follows this one. Placement was not repeated with other seeds.
