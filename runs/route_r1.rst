Clock tree, hold repair and global routing of the pipelined RTL
===============================================================

The placed database of commit b57f768 (run place_1058, non-timing-driven
placement with the placement-stage repair, -438.4 ps) was copied to a scratch
folder and taken through ``make global-route ROUTE_DIR=build/route_r1
PNR_THREADS=4 PNR_REPAIR_SETUP=0 PNR_CONGESTION_ITERATIONS=5
PNR_CLOCK_NDR_NETS=trunk``. Setup repair after the tree was left out so that
the run reached global routing within the session. Global routing was stopped
after 35 minutes in the router's loop of dropping clock rules (GRT-0273), and
the congestion was then measured with the probe ``make route-probe`` (three
congestion iterations, clock rules off), which took 6 minutes.

.. image:: route_r1_congestion.png
   :width: 150

The map (``flow/scripts/congestion_map.py``, 10 um bins, north on top) shows
the overflow of the repaired database. It lies around the lane-macro stack in
the middle of the southern data band and in the logic west and north of it.

Clock tree
----------

The tree matched run cts_split: 155 gates were split into 1,593 more, 704
trunk nets got the double rule, and the 21,339 core_clk registers were clocked
at 306.9 ps on average (285.1 to 339.2 ps, spread 54.1 ps). The host record's
clock pins came 42.2 ps after the mean.

Repair after the tree
---------------------

::

  before  setup WNS  -1050.9 ps, TNS -1983940.1 ps (SS); hold WNS   -70.1 ps (SS),   -82.9 ps (FF)
  after   setup WNS   -585.7 ps, TNS -1532331.8 ps (SS); hold WNS    13.5 ps (SS),   -20.7 ps (FF)
  [INFO RSZ-0032] Inserted 16639 hold buffers.

Before repair_design the worst path was the enable of a split clock gate: one
OAI21x1 drove 93 gate parts (172 fF, 1,430 ps of slew). After repair the worst
setup paths are still clock-gate enables: 1,154 of the 10,936 failing
endpoints are ENA pins, because a gate's clock arrives about 80 ps before the
registers' (254 ps against 335 ps) and its setup is 48 ps. The worst are the
gate of ``host_fast_address`` on ``u_tracker.host_go`` (-586 ps), the data
queue's ``form_data_index`` (-436 ps), the CHI data output queue's slots,
whose load comes from ``chi_tx_dat_ready`` (-377 ps), and the line buffer's
bypass registers (-340 ps).

Of the hold buffers, 4,606 end on scan inputs and 1,558 on data inputs, and
7,694 feed another hold buffer. At FF before repair 1,658 scan inputs failed
hold, each between chain neighbours on different gates: for example
``u_tracker.in_flight[8]`` clocked at 179.7 ps feeds ``host_beat_be[11]``
clocked at 229.6 ps.

The reset pins read -124 ps into ``u_arbiter.room_host_rsp`` through the
reset synchronizers' test bypass. Functional mode never selects the bypass,
so the flow SDC now gives those paths the shift budget (commit 5be3b43).

Global routing
--------------

The probe on the repaired database, at the flow's layer adjustment of 0.25:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1098106        886723           80.75%            18 /  2 / 128358
  M3             1543946       1287975           83.42%             2 / 16 / 114115
  M4             1182285        947591           80.15%            14 /  1 / 71255
  M5             1164816        887918           76.23%             1 /  8 / 39139
  M6              775527        589006           75.95%             7 /  1 / 32167
  M7              784552        477797           60.90%             1 /  7 / 16046
  Total          6549232       5077010           77.52%            43 / 35 / 401080

With an adjustment of 0.10 the same database overflowed by 165,756. The
cause is the floorplan as much as the netlist: the lane stack stands 134 um
tall in the middle of the die and blocks M1 to M4, so every east-west wire in
that band crosses it on M6, and the 16 lane data ports (about 150 pins per
macro) meet the byte merge logic at its two pin edges.

Not run: setup repair after the tree, detailed routing. The probes of other
placements are in route_probes.rst.
