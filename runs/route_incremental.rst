Incremental detailed route on the routed snapshot, with guides held
====================================================================

Both continuations of a detailed route over a database that already has
wires marked thousands of violations in their first pass on nets that no
step had changed: 13,751 at 60% of the first pass when the snapshot after
sixteen passes (``drt_iter15.odb``, 117 markers, run route_clock_rule) was
continued as it was, and 39,569 after the first pass of the post-route
repair's route (run route_fix). This run asked why, and whether the
continuation can be made to keep the wires that it finds.

What the router does with wires it finds
----------------------------------------

Read in OpenROAD's detailed router (``FlexDR::main``, the worker's net
set-up and ``io::Parser`` in the router's source): a net read with wires
is marked as having initial routing, and while any net is so marked the
first three passes run in an incremental mode that leaves such nets alone
and routes the others. Track assignment, however, runs over every net that
has guides. The log of the plain continuation shows it: its track
assignment did the same 944,623 vertical and 695,823 horizontal wires as
the route from scratch. The guess was that those track shapes were the
source of the first pass's markers.

Runs
----

Scratch scripts (not in the repository) on a copy of the snapshot, twelve
threads, at most 40 passes:

1. Guides taken off every net that has wires, no wires taken off: the
   router stopped before routing with ``DRT-0626 Guide loading failed``,
   as no net had a guide left.
2. The 63 signal nets that the snapshot's marker report names (clock and
   supply nets left out) lose their wires and keep their guides; every
   other routed net loses its guides. Track assignment then took 9 s
   instead of 44 s. The first pass counted 1,007 markers at 30% and 1,745
   at 60% (against 8,003 and 13,751 without the held guides), then stopped
   on ``DRT-1231`` (no access point) at
   ``u_tracker.g_entry[87].g_live.u_entry.gen[3]$_SDFFE_PN0P_/SI``, the pin
   that had stopped the earlier continuations too. It was stopped.
3. As 2, with that pin's net ``_006850_`` also stripped. The first pass
   ran 40 min 56 s (the pass from scratch took 35 min 36 s) and ended with
   2,659 markers on every layer from M2 to M7::

     Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
     CutSpcTbl            0      0      0      0     70      0     84      0     29      0     36      0
     EOL                  0     28      0     66      0     41      0     26      0      9      0      4
     Metal Spacing        3     29      0     78      0     26      0     29      0     30      0      4
     Recheck              0      9      0     19      0     33      0     19      0      8      0      0
     Short                0    196     22    308      7    218      9    171      6    129      1     65
     eolKeepOut           0    147      0    235      0    261      0    132      0     60      0     12

   The snapshot held 117, nearly all in one square and none on M6 and M7.
   The second pass had reached 20% after about 8 minutes when the run was
   stopped at 06:48.

What it shows
-------------

Holding the guides of the routed nets cut the first pass's markers about
eightfold, so track assignment was part of the damage, but not all of it:
with only 64 nets to route, the first pass still marked some 2,500
violations on wires that it was to keep, on every layer, and took as long
as a pass from scratch. The incremental passes cannot mend those, because
they leave nets with initial routing alone. A continuation therefore costs
about as much as a new route and ends with more markers than it started
with, so the closure goes on with a new route from the global route (run
route_derate) rather than by continuing a snapshot.

The flow keeps the guide holding (``route_hold_guides`` and
``route_restore_guides`` in ``eco_common.tcl``): the post-route repair's
route lends the guides of every net that keeps its wires, and a
continuation of the detailed route also takes the wires off the nets that
the snapshot's marker report names, as run 3 did. Neither stage has been
run as committed; run 3 is the evidence for them. The retry on DRT-1231
now gives the stripped net its guides back before routing again.
