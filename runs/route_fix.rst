Post-route repair on the extraction, and the route continued through it
=======================================================================

Run route_clock_rule stopped at the landing after sixteen detailed-route
passes with 117 markers, and left its snapshot after that pass
(``drt_iter15.odb``). This run takes that snapshot through the post-route
repair stage (``10_1_fix``, ``10_2_fix_route``), whose route both mends
what the repair changed and continues the stopped route. RTL efacdca,
scripts of 4a0b557, twelve router threads.

First continuation: DRT-1231
----------------------------

``make detail-route-resume`` from ``drt_iter15.odb`` (scripts of 16200fa)
ran pin access and track assignment, then stopped 20 min 20 s into its
first incremental pass, at 70% of the die with 105 markers found::

  [ERROR DRT-1231] Pin u_tracker.g_entry\[87\].g_live.u_entry.gen\[3\]$_SDFFE_PN0P_/SI does not have access point
  Error: detail_route.tcl, 77 DRT-1231

The snapshot has that pin's net (``_006850_``, a scan-chain net) routed,
and the pin has a stored access point. A separate ``pin_access`` on the
snapshot gave every signal pin of a standard cell an access point (the
2,310 pins without one are the register files' pins, which the router
reaches by their shapes). So the error is not reproduced by pin access
alone; the cause inside the router was not found. The sign-off command's
notes on closing name the same stop for an ECO's route on a routed block,
with the fix to take the wires off the pin's net and route again. The
detailed-route and ECO-route stages now do that (``route_retrying`` in
``eco_common.tcl``, at most ``ECO_ROUTE_RETRIES`` = 4 times). The
procedure was tried in a scratch session with a stand-in route that
raised the same message twice: it took the net's wire off, routed again,
and let another error pass through unchanged.

Why the repair saw nothing to mend
----------------------------------

A scratch session timed the snapshot on the kit's extraction
(``rcx_patterns.rules``) and again on the placement estimate with the
platform's wire RC, which is what the post-route repair used::

  extraction           setup WNS -132.8 ps, TNS -62,177 ps (SS); 3,397 slew violations, 1 capacitance
  placement estimate   setup WNS  -51.6 ps;                      8 slew violations, 0 capacitance

The worst slews on the extraction are 600 to 730 ps against the 320 ps
limit, on nets of 100 to 190 um between pins driven by BUFx2 to BUFx6f
buffers of the placement's repair. On ten of them the extracted wire
capacitance was 41 to 60 fF against 17 to 34 fF on the estimate. Over
every fiftieth signal net (3,337 nets), the extraction's wire capacitance
and the sum of its resistances per micron of estimated wire were:

=================  ======  ===========  ==========
estimated length   nets    C (fF/um)    R (ohm/um)
=================  ======  ===========  ==========
under 10 um        2,564   0.201        87.9
10 to 30 um        372     0.213        49.1
30 to 60 um        211     0.223        42.6
60 to 100 um       121     0.225        39.4
100 um and more    69      0.226        33.2
=================  ======  ===========  ==========

against the platform's 0.173 fF/um and 32.3 ohm/um. The routed wires are
longer than the estimate's trees and carry coupling, so the estimate reads
about a quarter low in capacitance and a fifth to a third low in
resistance on the nets that matter for slew.

The fix: the repair step now scales the signal wire's resistance and
capacitance by the ratio of the extraction's total wire capacitance to the
estimate's over the nets of 10 um and more (``eco_calibrate_rc``), and
reports the ratio. On this database::

  Wire estimate: extraction over placement estimate 1.285 on 40872 nets of 10 um and more; signal RC scaled from 32.32 ohm/um and 0.1733 fF/um to 41.52 and 0.2227
  estimate setup WNS   -248.6 ps, TNS   -230694.9 ps (SS); hold WNS    24.7 ps (SS),     8.0 ps (FF)
  estimate slew violations 1674, capacitance violations 0

The calibrated estimate finds about half of the extraction's slew
violations, but reads setup 116 ps worse than the extraction. One ratio
for both R and C overstates short and medium nets; a better model (the
ratio by length, or R and C apart) was not tried.

A later scratch session timed the same snapshot on the placement estimate
with other scalings of the signal wire (R and C by separate factors):

=========================  =============  ===========  ================
signal wire scaling        setup WNS      setup TNS    slew violations
=========================  =============  ===========  ================
none (platform's RC)       -51.6 ps       -1.3 ns      8
C by 1.285                 -144.2 ps      -92.9 ns     854
R by 1.285                 -135.4 ps      -20.6 ns     542
R and C by 1.134           -138.3 ps      -42.0 ns     701
R and C by 1.285 (flow)    -248.8 ps      -231.1 ns    1,677
extraction                 -132.8 ps      -62.2 ns     3,397
=========================  =============  ===========  ================

No single scaling matches both: the scalings that read setup near the
extraction find a fifth to a quarter of its slew violations, and the one
that finds half of them reads setup 116 ps too low. The slew violations
come from particular nets whose routes detour, which a per-micron factor
cannot place. A repair that works from the extraction net by net (for
example, the extraction's slews picking the nets that ``repair_design``
mends) would serve better; it was not built.

The repair
----------

Setup repair was left out (``ECO_REPAIR_SETUP=0``), because on a
calibrated estimate 116 ps more pessimistic than the extraction it would
change thousands of cells of a layout whose route was not finished. The
step's report::

  before  setup WNS   -132.8 ps, TNS    -62177.0 ps (SS); hold WNS     2.0 ps (SS),    -2.1 ps (FF)
  before  slew violations 3397, capacitance violations 1
  before  core_clk insertion 242.7 to 295.8 ps, spread 53.1 ps (SS)
  Clock nets kept: 3180
  Setup repair: not run (ECO_REPAIR_SETUP=0)
  Nets to route again: 794, wires taken off 338
  Cells added 456, resized or moved 4
  after   slew violations 0, capacitance violations 0

``repair_design`` found 284 nets over the slew limit on the calibrated
estimate and put 406 buffers on them (4 cells resized); the hold repair
added 50 buffers for 47 endpoints. The "after" figures are the estimate's,
not an extraction's.

The step read the snapshot's extraction from the scratch timing run
(the same ``extract_parasitics`` call on the same database, copied as
``10_detail_route.spef``) instead of extracting again, and the snapshot
itself was copied by hand as ``10_detail_route.odb``: no run of the
detailed-route stage wrote it.

The route: stalled, stopped
---------------------------

The ECO route step (``eco_route.tcl``, twelve threads) ran pin access and
track assignment and stopped with the same DRT-1231 on the same pin 22 min
into its first incremental pass. ``route_retrying`` took the wire off
``_006850_`` (the report's line: ``DRT-1231, round 1: wires taken off 1 of
1 nets: _006850_``) and routed again, and that time the pass went through.
The router's count after each pass of the second round::

  39,569  16,210  15,172  14,092  13,935  13,905  13,873  13,869

The passes took 34, 32, 9, 6, 2.5, 2.2, 2.3 and 1.7 minutes (the
router's elapsed times). The route was stopped at 02:25 in its
ninth pass, since it was no longer converging (13,935 to 13,869 in four
passes) and the machine was needed for the sign-off checks of run
final_snapshot. The stage writes no snapshot, so its database is lost.

In the last pass's report 13,873 markers lie on M2 to M7 (6,583 shorts,
4,491 end-of-line keep-out, 1,005 metal spacing, 920 cut spacing, 656
end-of-line spacing, 218 cut shorts), spread over the die, and the nets
with the most are the repair's new nets: ``net42356`` holds 122 markers
along a path from (135, 67) to (155, 137) um on M2 to M6. Of the
eighteen signal nets with the most markers (78 to 122 each), sixteen are
nets that the repair made (``net42319`` to ``net42607``; the four of them
that were looked up are not in the snapshot), and two (``net24687``,
``net15660``) are older. The repair put buffers on
long nets and routed the new nets through a layout that the rest of the
route had already filled, and the router's repair passes, which rip up only
around markers, did not find room for them. Before the repair's route is
run again, its buffers need places and routes that the layout has room
for; that was not tried.

The square that holds the snapshot's markers
--------------------------------------------

106 of the snapshot's 117 markers lie in the square (100 to 110, 150 to
160) um. An odb query of the snapshot counted 382 standard cells there,
48.5 um2 of cell area in the 100 um2 (mostly OA22x2, BUFx2, SDFHx1,
AND4x1, OA33x2), against 59.1 um2 in (60 to 70, 60 to 70) um and 50.4 in
(40 to 50, 200 to 210) um, which route clean. The square is not denser in
cells than its surroundings; it is where the global route's usage peaks
(run route_clock_rule's usage map), so the markers there come from the
wires that cross it. Lowering the cell density there alone would not be
expected to clear them; this was not tried.

What this run leaves
--------------------

* The calibrated wire estimate (``eco_calibrate_rc``) and the DRT-1231
  retry in both route stages, with the repair's setup step made optional.
* No repaired or routed database: ``10_1_fix.odb`` (the repair's output)
  is kept in the build folder; ``10_2_fix_route.odb`` was not written.
* The slews that the repair was for (3,397 pins on the extraction) stay.
