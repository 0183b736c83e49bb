Hold repair after the tree: the pass limit
==========================================

In run route_indices the hold repair after the tree inserted 14,862
buffers and stopped with ``RSZ-0064 Unable to repair all hold checks within
margin`` at -39.7 ps (SS) and -38.1 ps (FF). Earlier netlists had ended near
-14 ps with about 19,000 buffers.

Cause
-----

The repair was not stopped by setup. Every endpoint that still failed had
more than 80 ps of setup slack at SS. ``repair_timing -hold`` counts a pass
for each endpoint that it visits, and its default limit is 10,000 passes.
This netlist started with 10,263 failing endpoints, and the log's last
iteration is 10,263, so each endpoint got one visit and one buffer for each
driver stage. The older netlists started with 9,752 to 9,867 failing
endpoints and reached a second sweep (iterations 12,150 to 12,430). The
per-endpoint count was read in a stored copy of the resizer's source and
matches the logs. It was not confirmed with a debug trace of this build.

The endpoints left failing after repair (either corner, slack below 0):

==========================================  =====  ======
class                                       count  worst
==========================================  =====  ======
scan inputs (SI)                            683    -39.7
register-file write data (``wdata_in``)     360    -38.1
data inputs, 94 of 95 fed from input ports  95     -32.2
==========================================  =====  ======

The worst SI paths run from tracker entries on the ungated register tree
into ``u_tracker.s2_host_hits`` under a split gate. The two trees part at the
core_clk port, so these paths get no reconvergence credit, and the 5%
derate acts on about 300 ps of insertion. The register file's only view
gives a fixed 50 ps hold at both corners.

Fix
---

``flow/scripts/repair.tcl`` and the repair in ``global_route.tcl`` now give
``repair_timing -hold`` a limit of 1,000,000 passes. The repair was
continued with that limit on the repaired database of route_indices, in
memory, without legalization::

  [INFO RSZ-0046] Found 2345 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4339 hold buffers.

===========================  ==============  ==============
figure                       route_indices   continued
===========================  ==============  ==============
hold buffers                 14,862          19,201
hold WNS (SS, FF)            -39.7, -38.1    +17.6, +10.0
setup WNS (SS)               -55.4           -55.4
setup TNS (SS)               -2,695.8 ps     -2,692.7 ps
===========================  ==============  ==============

Where the buffers go
--------------------

Each hold buffer was traced forward to the endpoints that it drives, on the
same database before the continuation:

==========================================  =======
endpoint class reached                      buffers
==========================================  =======
data inputs (6,322 fed from input ports)    6,687
scan inputs                                 5,498
register-file pins                          647
reset pins and synchronizers                6
several classes                             2,024
==========================================  =======

The input ports carry a minimum input delay of 0 against the clock's mean
arrival, as the specification's port budgets give it, so their buffers are
expected. About 6,490 buffers sit between chain neighbours on different
clock branches (3,751 between two gates, 2,736 between a gated and an
ungated flop). Ordering the chains by clock branch would remove most of
these, but it lengthens the chains inside each strip and adds wire in a
layout that is short of it. It was estimated only and is not in the flow.
The HB4xp67 delay cell closed hold from the tree's database with 9,411 cells
against 19,296 buffers, but the kit update bans every xp67 cell, so it was
not taken.

Not run: a legalized and routed database with the new limit. The
continuation was made in memory on the database of route_indices, and the
next run of ``make route`` is the first to carry it.
