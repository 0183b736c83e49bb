Continuing a detailed route from its snapshot (trial on a small design)
=======================================================================

The detailed route of the banked layout takes 35 to 55 minutes a pass
(runs route_final, route_rule_m5), and the router writes no database
until it ends, so a route longer than a session was lost. The stage now
asks the router for a database after each pass that leaves markers
(``detailed_route_debug -snapshot_dir`` with the debug level
``DRT snapshot 1``), and ``make detail-route-resume`` runs the stage again
from the newest database that a run of it wrote.

When the router reads a design that already has wires, it treats them as
its first routing: its first three passes run in its incremental mode,
which routes only what has no wires and marks what breaks a rule, and the
passes after them mend the marks as usual. This was tried on the small
example design of the installed flow (``gcd`` of the ASAP7 platform,
routed to the global route by the installed flow on two threads), with
the project's stage script and settings:

1. ``detail_route.tcl`` with ``PNR_ROUTE_ITERATIONS=1``: two passes,
   snapshots ``1/drt_iter0.odb`` and ``1/drt_iter1.odb``, and
   ``10_detail_route.odb`` with 9 markers.
2. ``make detail-route-resume PNR_ROUTE_ITERATIONS=4``: it picked the
   newest database (``10_detail_route.odb``), and its passes read::

     [INFO DRT-0199]   Number of violations = 13.
     [INFO DRT-0199]   Number of violations = 13.
     [INFO DRT-0199]   Number of violations = 13.
     [INFO DRT-0199]   Number of violations = 0.

A plain ``detailed_route`` on the snapshot after the first pass of a
separate run (63 markers) read 49, 49, 49 and then 0, against 9, 8 and 0
for the run that went on without stopping.

What it shows and what it does not
----------------------------------

* The wires of the snapshot are kept, and the marks are found again and
  mended by the first ordinary pass. The three incremental passes mend
  nothing, so a continuation costs the pin access and three such passes
  before it gains anything.
* The continuation starts the router's schedule of costs from the
  beginning, so its passes are not the same as the passes of a route that
  was never stopped; the result can differ from one.
* On the banked layout (run route_clock_rule) one continuation was
  started and stopped at the landing inside its first incremental pass,
  after about 6 minutes of pin access and track assignment and 12 min
  28 s of that pass (half of the die, 54 markers found), so three such
  passes cost about 75 minutes there.
* Each snapshot of the banked layout is a full database (a few hundred
  megabytes); ``make clean-route`` removes them.
