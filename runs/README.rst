Runs
====

Each row is one run that decided something. Its record, with report lines and
the worst paths, is the file of the same name. Slack is at the SS corner in
ps; hold is at the FF corner; area is the placed standard-cell area.

===================  ===========  =====================  ========  ===========  =====  ========  ===  ====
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
