Runs
====

Each row is one run that decided something. Its record, with report lines and
the worst paths, is the file of the same name. Slack is at the SS corner in
ps; hold is at the FF corner; area is the placed standard-cell area.

===================  ===========  =====================  ========  ===========  =====  ========  =======  ===========
run                  commit       stage reached          WNS (ps)  TNS (ns)     hold   overflow  DRC      area (um2)
===================  ===========  =====================  ========  ===========  =====  ========  =======  ===========
synth_first          see note     synthesis              n/a       n/a          n/a    n/a       n/a      24,421
place_first          see note     detailed placement     -1,322    -10,590      n/a    n/a       n/a      31,298
synth_96             79090f6      synthesis              n/a       n/a          n/a    n/a       n/a      19,737
place_96             79090f6      detailed placement     -1,660    -18,313      n/a    n/a       n/a      23,262
place_pipelined      99f6d83      detailed placement     -1,333    -5,505       n/a    n/a       n/a      24,310
cts_first            see note     clock tree, repair     -1,494    -13,763      -76    n/a       n/a      29,186
place_repair         3b04262      placement, repair      -778      -3,400       n/a    n/a       n/a      24,409
cts_split            3b04262      clock tree (g3)        n/a       n/a          n/a    n/a       n/a      n/a
place_0846           see note     placement, repair      -667      -1,794       n/a    n/a       n/a      24,208
place_1058           fecbc1c      placement, repair      -438      -1,004       n/a    n/a       n/a      25,506
place_td             b57f768      placement, repair      -226      -506         n/a    237,827   n/a      26,490
route_r1             b57f768      global route (probe)   -586      -1,532       -20.7  401,080   n/a      23,472
route_r2             b57f768      clock tree, repair     -346      -864         -4.9   257,979   n/a      n/a
place_8c4b           8c4b6c3      placement, repair      -68       -5.6         n/a    186,037   n/a      26,785
route_8c4b           8c4b6c3      clock tree, repair     -69       -18.4        -14.7  206,115   n/a      24,945
place_8529           8529a13      placement, repair      -46.8     -1.45        n/a    173,842   n/a      26,893
route_8529           8529a13      clock tree, repair     -81.2     -13.0        -14.2  n/a       n/a      24,984
route_probes         b57f768      global route (probe)   n/a       n/a          n/a    see note  n/a      n/a
synth_gates          b57f768      synthesis              n/a       n/a          n/a    n/a       n/a      23,553
place_lane_channels  see note     placement, repair      -74.2     -23.2        n/a    216,096   n/a      26,923
synth_names          b42e181      synthesis              n/a       n/a          n/a    n/a       n/a      22,221
route_first_pass     8529a13      GDS, sign-off          -805.0    -1,266.6     -53.2  187,718   545,923  24,984
shift_balance        8529a13      clock tree, repair     -81.2     -13.0        -14.2  n/a       n/a      24,990
place_lane_row       b42e181      placement, repair      -21.4     -0.35        n/a    129,601   n/a      26,675
clean_a6d25e4        a6d25e4      fill, final stopped    -340.1    -327.2       -48.3  194,662   551,093  25,046
place_indices        2464013      placement, repair      -106.4    -6.46        n/a    41,573    n/a      26,609
place_index_copies   91b2693      placement, repair      -48.0     -0.70        n/a    54,847    n/a      26,486
route_indices        2464013      GDS                    -780.4    -1,132.2     -77.4  25,490    177,947  24,391
place_density        91b2693      placement, repair      -31.0     -0.32        n/a    41,085    n/a      26,599
place_routability    91b2693      placement, repair      -46.6     -0.84        n/a    10,299    n/a      26,892
place_lookahead      a60061c      placement, repair      -314.5    -6.32        n/a    n/a       n/a      26,994
route_routability    91b2693      final (one pass)       -481.9    -371.4       -21.9  8,616     144,231  25,048
clean_8023950        8023950      GDS, sign-off          -1,027.8  -1,377.3     -62.0  35,110    192,071  24,517
route_iterations     91b2693      global route (30 it.)  -1,785.9  -654.7       -114   3,172     n/a      25,048
synth_noabc          39bdfd6      synthesis              n/a       n/a          n/a    n/a       n/a      n/a
chain_branches       91b2693      clock tree (trial)     n/a       n/a          n/a    n/a       n/a      n/a
input_early          91b2693      clock tree (trial)     n/a       n/a          n/a    n/a       n/a      n/a
grid_from_ir         e46b60e      IR analysis            n/a       n/a          n/a    n/a       n/a      n/a
hold_buffer_vt       91b2693      clock tree, repair     -80.5     -7.3         +8.8   n/a       n/a      n/a
place_abc            f272231      detailed placement     -101.7    -5.86        n/a    n/a       n/a      n/a
route_chains         f272231      repair (GR stopped)    -95.7     -18.9        +9.5   n/a       n/a      24,658
place_banks          efacdca      placement, probe       -83.3     -3.21        n/a    720       n/a      26,340
eco_first            160bf79      ECO repair             -178.6    -74.3        +10.0  n/a       n/a      n/a
route_banks          efacdca      repair, GR unfinished  -51.6     -1.31        +9.6   see note  n/a      23,729
route_resistance     efacdca      global route           -24.1     -0.70        +1.6   0         n/a      23,729
route_final          efacdca      detailed route (2 of   n/a       n/a          n/a    0         91,211   23,729
                                  4 passes, stopped)
route_rule_m5        efacdca      DR pass 1 (trial)      n/a       n/a          n/a    0         143,247  23,729
route_resume         05354ed      DR continued (small    n/a       n/a          n/a    n/a       0        n/a
                                  example design)
route_fix            4a0b557      repair, DR stalled     -132.8    -62.18       -2.1   0         13,869   23,837
final_snapshot       16200fa      GDS, checks by group   -132.8    -61.38       -7.4   0         117      23,729
route_incremental    see note     DR continuation        n/a       n/a          n/a    0         2,659    n/a
route_derate         see note     DR, 3 passes, stopped  -39.9     -1.40        -3.5   0         51,255   23,837
route_clock_rule     9609b16      DR pass 16 of 64       -27.8     -0.72        -0.1   0         117      23,729
                                  (stopped)
vt_repair            f56e09b      Vt repair, GDS,        -68.1     -1.83        -1.6   0         117      23,729
                                  checks by group
eco_vt               f56e09b      ECO (Vt repair), GDS   -96.9     -5.79        +1.2   0         117      23,729
place_check_derate   665c226      detailed placement     -88.8     -3.59        n/a    n/a       n/a      26,345
route_repairs        208aa16      global route           -40.5     -0.56        -2.4   0         n/a      23,955
place_repairs        2d63246      clock tree, repair     -294.4    -99.53       9.3    n/a       n/a      n/a
place_guide          db443a2      global route           -116.3    -19.60       4.5    0         n/a      24,807
place_guide_beat     7b2c84d      detailed placement     -188.8    -56.54       n/a    n/a       n/a      26,514
place_claims         38182fd      detailed placement     -117.7    -18.53       n/a    n/a       n/a      26,875
place_claims_free    38182fd      detailed placement     -177.1    -31.37       n/a    n/a       n/a      26,556
route_claims         38182fd      clock tree, repair     -165.9    -58.03       6.2    n/a       n/a      24,346
place_sets           95599be      detailed placement     -133.3    -28.11       n/a    n/a       n/a      27,080
place_sets_decode    60062ec      detailed placement     -174.4    -27.01       n/a    n/a       n/a      27,254
place_sets_guide16   60062ec      global placement       n/a       n/a          n/a    n/a       n/a      n/a
                                  (GPL-0307)
place_sets_guide24   60062ec      detailed placement     -100.4    -6.86        n/a    n/a       n/a      27,049
route_guide24        60062ec      global route           -97.0     -5.58        -16.9  0         n/a      24,683
place_sets_seeds     e16e8bd      detailed placement     -126.2    -4.64        n/a    n/a       n/a      27,252
place_sets_free      e16e8bd      detailed placement     -234.0    -71.89       n/a    n/a       n/a      27,119
place_origin         16d5baa      detailed placement     -111.7    -13.54       n/a    n/a       n/a      27,590
repair_origin        a2fbf50      clock tree, repair     -65.5     -2.25        8.3    n/a       n/a      25,232
place_origin_alloc   16d5baa      detailed placement     -170.0    -42.12       n/a    n/a       n/a      26,889
repair_origin_sized  a2fbf50      clock tree, repair     -43.9     -0.63        8.4    n/a       n/a      25,181
route_origin_sized   a2fbf50      global route stopped   -43.4     -0.61        n/a    n/a       n/a      n/a
probe_origin         a2fbf50      global route (probe)   n/a       n/a          n/a    2,477     n/a      n/a
probe_guide24        60062ec      global route (probe)   n/a       n/a          n/a    651       n/a      n/a
spread_origin        see note     legalization, probe    -130.0    n/a          n/a    61,785    n/a      n/a
place_density_55     0fe4549      detailed placement     -116.6    -24.11       n/a    n/a       n/a      27,587
place_density_58     490f4a5      clock tree, repair     -101.9    -11.54       n/a    n/a       n/a      27,504
                                  (stopped)
route_density_58     490f4a5      clock tree, repair     -58.9     -1.84        7.9    n/a       n/a      24,984
place_pickers        388ff2b      clock tree, repair     -259.1    -95.97       n/a    n/a       n/a      29,006
place_views          b95d604      global placement       -486.3    -227.62      n/a    n/a       n/a      n/a
place_current        22fee8d      detailed placement     -251.5    -63.27       n/a    n/a       n/a      28,921
place_boxes          see note     repair (stopped)       -241.3    -102.14      n/a    n/a       n/a      29,001
place_select         see note     global placement       n/a       n/a          n/a    n/a       n/a      n/a
                                  (diverged)
signoff_gate         4d56acf      repair (stopped)       -189.3    -124.2       n/a    n/a       n/a      n/a
signoff_unbuilt      af4fb06      sign-off, no layout    n/a       n/a          n/a    n/a       n/a      n/a
picker_alone         a14c5a2      picker synthesis       n/a       n/a          n/a    n/a       n/a      1,329
place_cases          see note     repair (stopped)       -134.1    -91.45       n/a    n/a       n/a      n/a
place_flops          a14c5a2      repair (stopped)       -201.8    -123.40      n/a    n/a       n/a      n/a
place_dual           f7b4efe      scan stitch failed     -128.0    -30.82       n/a    n/a       n/a      n/a
place_table          17ba2d3      repair (running)       -93.1     -22.21       n/a    n/a       n/a      n/a
===================  ===========  =====================  ========  ===========  =====  ========  =======  ===========

route_origin_sized, probe_origin, probe_guide24, spread_origin and the two
density placements are recorded in route_density.rst. spread_origin ran a
scratch script, which was not committed, on route_origin_sized's slew
stage; its WNS is that of its legalized database. place_density_58's WNS
is of its placement; its repair had not finished when the runs ended.
route_density_58 and place_pickers are recorded in place_pickers.rst;
route_density_58 repeated place_density_58's placement exactly and was
stopped in its slew stage, and place_pickers' WNS is of its placement.
place_views' WNS is of its global placement, before the detailed
placement's repair, which had not finished at the landing.

place_current, place_boxes and place_select are recorded in
place_boxes.rst, with the two scratch global placements that measured
the density caps. place_current repeated place_views' global placement
exactly. place_boxes ran the RTL of 22fee8d (b95d604) with the port-edge
density boxes of 54c2015; its WNS and TNS are of its detailed placement.
place_select ran a scratch change of the tracker's data reads, which was
not committed, on 54c2015, and both of its global placements diverged.

picker_alone, place_cases, place_flops, place_dual and place_table are recorded in
picker_cases.rst. picker_alone is one data picker synthesized alone (its
area is the picker's after a gate-level repair). place_cases placed a
scratch step of a14c5a2 whose pickers lack ``first_lower`` and
``start_mask``, with c75b864's legalization retry; its WNS and TNS and
those of place_flops are their repairs' when stopped (the endpoint TNS of
the repair's table), and their detailed placements read -144.4 and
-193.6 ps. The WNS and TNS of place_dual and place_table are their
detailed placements'.
signoff_gate and signoff_unbuilt are recorded in signoff_gate.rst.
signoff_gate built a clean clone of 4d56acf with the flow's defaults; its
placement repeated place_boxes', and its WNS and TNS are those of the
repair after the tree when it was stopped at the landing (TNS is the
repair table's endpoint TNS). signoff_unbuilt
ran ``make signoff`` with the layout build stopped at its first stage.

hold_passes (record hold_passes.rst) continued the hold repair of
route_indices with a higher pass limit, in memory: 19,201 hold buffers and
hold at +10.0 ps (FF), with setup unchanged. It is not a row, because it
wrote no database.

clock_rule_probe (record clock_rule_probe.rst) ran the global route of
route_indices with the clock rule on every clock net and on the trunk nets
only; neither finished, and it is not a row.

The synthesis area includes the 11 macros (3,027 um2 by Liberty). Hold,
overflow and DRC are not measured before the clock tree and routing (n/a).

Note: synth_first, place_first and cts_first ran on the first complete RTL, which was not
committed as such. It is the RTL of commit a61911c before its last testbench
fixes for three testbench failures; that RTL was not synthesized separately.

ir_estimate_first, on the database of place_first, gave a static drop of
0.69% on VDD and 1.04% on VSS (estimate, limit 2%).

The slack of place_pipelined is with the functional SDC (the flow SDC reads
-1,590 ps on the scan_en tree, see the record).

place_repair is the run of place_repair_trial.rst. cts_split (record
cts_split.rst) reached 324 ps of insertion and 52 ps of skew at SS. place_0846
and place_1058 are placements of two states of the tracker and arbiter
pipelining with the placement-stage setup repair; 0846 is an intermediate
state that was not committed, and 1058 is commit fecbc1c, whose RTL was
merged unchanged into main as b57f768. The same flow on b57f768 gave the
same -438.4 ps and 179,036 placed instances. Their WNS is with the flow SDC (func.sdc read -667 ps on 0846);
the TNS of place_0846 is with func.sdc. See place_pipelining.rst.

place_td is the first timing-driven placement; its overflow is that of the
global-route probe on the placed database. route_r1 reached the clock tree,
hold repair without setup repair, and a global route that was stopped in the
router's clock-rule loop; its overflow is the probe's on the repaired
database, its hold is at FF, and its area is the repair report's cell area,
which leaves out the macros and taps. route_probes compares seven probes of
placements and router settings. route_8c4b took the placement of 8c4b6c3
through the tree and the repair at both corners; its overflow is the probe's
(FastRoute, three iterations, adjustment 0.25) on the repaired database and
its area the repair report's cell area. place_8529 is the first placement
within the goal of -47 ps; its record lists four placements of other RTL
changes that were not kept. route_8529 took that placement through the
tree and the repair at both corners; it was not probed for routing.
route_probes also holds a probe with thirty
congestion iterations on the placement of 8c4b6c3 (156,947 overflow).
synth_gates is a synthesis that kept clock
gates only where the enable comes from a flop; it was not taken.
synth_names keeps the RTL name of every register, so that the sign-off
comparison with the RTL can pair them, and passes that comparison on the
synthesized netlist.


place_lane_channels opened routing channels between the lane rows (13.92 um
gaps) on the RTL of 8529a13, with a macro placement that was not kept; its
overflow is the probe's on the placed database, against 173,842 for
place_8529 with the rows back to back (a clean placement of the same RTL,
probed the same way). Its record also holds 7.44 um gaps (-128.0 ps,
207,145). Both are worse than the placement without gaps.

route_first_pass took the repaired database of route_8529 to GDS with the
detailed router run over the global-route gate for two passes; its DRC
figure is the router's violation count, its overflow the global route's,
and its slack and hold the final stage's on its own extraction.

shift_balance rebuilt the tree and the repair of route_8529 with the cfg_clk
tree delayed to the core_clk mean and the resets timed for hold in the flow
SDC. Its record gives the shift-mode hold read on each database (-186.3 ps
before, +20.6 ps after the repair); its functional figures equal
route_8529's.

place_lane_row put the lane macros in one row on the south strip, on the
synthesis of b42e181 (RTL of 8529a13); its overflow is the probe's on the
placed database, against 177,894 (WNS -61.9 ps) for the stack on the same
netlist, the placement of the clean-checkout run of a6d25e4.

clean_a6d25e4 is the first ``make signoff`` from a clean checkout.
It stopped in the final stage on a clock gate copy that the tree builder
had left without a clock; its slack and hold are the global route's, its
DRC figure the detailed router's, and its area the repair report's.
place_indices carries the tracker's picks and beat selects as indices; its
overflow is the probe's on the placed database, against 129,601 for
place_lane_row.
place_index_copies gives the data pickers four copies of their held index;
its overflow is the probe's on the placed database.
route_indices took the placement of place_indices to GDS over the
global-route gate; its overflow is the global route's (five iterations),
its DRC figure the detailed router's after three passes, its slack and
hold the final stage's on its own extraction, and its area the repair
report's cell area.

tracker_band (record tracker_band.rst) traced the nets of the probe's
congested band on the placement of place_routability. It changed nothing
in the design, so it has no row.

route_iterations repeated the global route of route_routability with thirty
congestion iterations; its slack and hold are the global route's on its own
estimate, with no repair after it.

eco_first took the final database of clean_8023950 through the kit-update
ECO. Its slack, TNS (at the endpoints) and hold are the repair's placement
estimates after the repair; on the updated extraction before it they were
-1,109.1 ps, -1,694.4 ns and -132.0 ps. Its detailed route was stopped
in its first pass for its memory, so it has no routed figures.

shift_crossings (record shift_crossings.rst) tried the flow SDC's hold
check between the two clocks on the repaired database of route_routability;
it changed no stage of a full run, so it has no row.

grid_from_ir built the new power grid on a copy of the final database of
clean_8023950 and repeated the sign-off command's static IR analysis with
every instance at its measured power: 2.02% on VDD and 2.38% on VSS with
the first grid, 1.70% and 1.63% with the new one (limit 2%). It placed and
routed nothing, so its timing, overflow, DRC and area columns are n/a.

place_banks is the placement of the banked tracker; its overflow is the
probe's on the placed database. route_banks continued it through the tree,
the repair and the global route; its slack, hold and area are the repair
report's, its overflow is unknown because the global route had not
finished (the probe of its tree database read 1,303), and route_chains is
the same stages on the frozen RTL, with the global route stopped.

route_resistance took route_banks' repaired database through the global
route with the clock rule on every clock net, at an adjustment of 0.15 and
with resistance-aware layers (its run d). Its slack and hold are the
routed estimate's, with no repair after the route (hold -3.9 ps at SS);
without resistance-aware layers the same route read -300.6 ps.

route_final routed that global route in detail on twelve threads with four
passes; it was stopped in its third pass, before writing a database, to
make room for route_rule_m5. Its DRC column is the router's marker count after the second
pass (194,142 after the first), over a third of it Rect Only on M5 at the
double-width clock wires. It has no timing of its own.

route_rule_m5 repeated route_final's first pass with the clock rule's width
taken off M5 in a scratch copy of the global route (spacing still double):
143,247 markers against 194,142, and none of them Rect Only on M5 against
37,691. The flow was not changed by it.

route_resume tried the continuation of a stopped detailed route on the
installed flow's small example design: the route went from 9 markers in
the written database to none after the three incremental passes and one
ordinary pass. Its DRC column is the router's count at the end.

route_clock_rule routed route_banks' repaired database with the clock
rule at double spacing and the default width, after a first attempt with
double width on M6 and M7 had left 8,661 Rect Only markers there in its
first pass. Its WNS, TNS and hold are the global route's routed estimate;
its DRC column is the router's count after the last pass before it was
stopped at the landing.

route_fix took route_clock_rule's snapshot after its sixteenth pass through
the post-route repair, with the repair's wire estimate scaled to the
extraction and setup repair left out. Its WNS, TNS and hold are the
extraction of that snapshot before the repair; its DRC column is the
router's count after the eighth pass of the repair's route, which was
stopped as it no longer converged; its area is the repair's.

final_snapshot took the same snapshot, without post-route repair, through
fill, the final stage and GDS, and ran the sign-off command's checks on it
one group at a time. Its WNS, TNS and hold are the final stage's timing of
its own extraction; its DRC column is the router's markers left in the
snapshot (the DRC deck found 10 in its sampled windows).

route_incremental continued the same snapshot with scratch scripts, the
guides of every routed net held back and the wires of the 64 nets named
by its markers taken off, to learn whether a continuation can keep the
wires that it finds. Its DRC column is the router's count after the first
pass; it was stopped in the second. Its scripts are not in the
repository; the guide holding that it tried is in the flow's
``eco_common.tcl`` from the commit that records it.

route_derate routed route_banks' repaired database again after the new
slew stage (``8_1_slew``) and with the marker square derated in the
global route, at the commit that adds both. Its WNS, TNS and hold are the
global route's routed estimate; its DRC column is the router's count
after the second pass, the last that had ended at the landing, when the
route was still running. A rerun of the same stages on twelve threads
gave the same counts and was stopped after its third pass (51,255
markers, against 41,176 for route_clock_rule after the same pass); the DRC
column now gives that count.

vt_repair took the routed snapshot of final_snapshot (117 router markers)
through the post-route repair by Vt flavour swaps, fill, the final stage
and GDS, in a scratch checkout of the working tree at the commit named
(scripts of f56e09b). Its WNS, TNS and hold are the final stage's
extraction; its DRC column is the router's markers that the unchanged
wires still hold. Its record also holds the first version's run, whose
repair took the wires off 6,346 nets.

eco_vt ran ``make eco`` with the Vt repair on the final layout of a run of
vt_repair, with the updated kit's rules. Its WNS, TNS and hold are the
ECO's final stage on the updated extraction.

place_check_derate, route_repairs and place_repairs share one record,
route_repairs.rst. place_check_derate placed the RTL of efacdca with the
register files' check derate (the commit named holds that RTL and the
derate). route_repairs placed the RTL of 208aa16 and took it through the
tree, the repair, the slew stage and the global route; its WNS, TNS and
hold are the global route's estimate, and its area the repaired cells.
Its detailed route was started and had not finished its first pass when
the session's runs ended.
place_repairs, place_guide and place_guide_beat share one record,
place_guide.rst. place_repairs placed the RTL of 2d63246 and took it
through the tree and repair (its WNS, TNS and hold). place_guide placed it
with the data pickers guided and went on to the first global route stage
(its figures are that estimate, its area the repaired cells).
place_claims, place_claims_free, route_claims and the place_sets runs
share the record place_sets.rst, and so does route_guide24, the tree and
repair of place_sets_guide24 and its global route (its WNS, TNS and hold are the
global route's; after the repair they were -108.8 ps, -9.57 ns and +6.7 ps).
place_origin, place_origin_alloc, repair_origin and repair_origin_sized
share the record place_origin.rst. repair_origin is place_origin's repair
with the scan flops kept at their size (``PNR_DONT_USE`` of 16d5baa) and
a2fbf50's second legalization; its area is the repaired cells'.
place_sets_seeds and place_sets_free
place the RTL of 60062ec with the scripts of e16e8bd. route_claims took place_claims through the tree and the
repair (its WNS, TNS, hold and area are the repair's).
