# Yenisei-PTB

Yenisei-PTB (`ptb`) is the protocol translation bridge between the transaction
layer of the x8 host link (CXL.cache and CXL.mem) and the accelerator's CHI
fabric. It translates opcodes through two writable tables, tracks every
outstanding transaction in a tracker with a partial-tag CAM and generation
tags, keeps requests to one line in order, merges byte-masked partial writes
in a line buffer of eight register-file macros, and drops stale responses.
It is one flat block in ASAP7 with 11 `fakeregfile_128x64` macros, clocked by
core_clk at 943 ps, with AHB-Lite configuration on cfg_clk.

<img src="runs/final_snapshot.png" width="300" alt="Final-stage layout of run final_snapshot, cells coloured by unit and macros outlined, power grid hidden: the tracker (blue) over most of the core, the eight lane macros in one row above the south strip, the record and byte-valid macros near the north corners, the ingress units along the west and east edges">

The block is not signed off. Every finished layout is of the RTL of
efacdca (runs final_snapshot, vt_repair and eco_vt), which has none of the
repairs below. The RTL at this commit holds them all. Its data pickers form
their next state for each commit (a14c5a2), its data reads select each
bank's set after reading both picks (f7b4efe), and its fabric ingress
checks the request head against a local copy of the opcode table's enable
bits (17ba2d3). These three changes are meant to keep the function: the
new picker runs in lockstep with its earlier form in a unit bench, and the
bench gives the same figures on each. With the first
change alone a placement read -144.4 ps (TNS -46.1 ns), against -241.3 ps
for b95d604, and its repair after the tree stopped at -134.1 ps on the
allocator path that 17ba2d3 shortens (run place_cases, record
[runs/picker_cases.rst](runs/picker_cases.rst)). This commit's RTL placed at -93.1 ps (TNS -22.2 ns, run place_table), and f7b4efe at -128.0 ps (TNS -30.8 ns, run place_dual); the repair after place_table's tree had not finished at the landing, and place_dual's scan stitching failed (see the open items). No repaired
RTL has a global route, detailed route, GDS, sign-off run, ECO or hand-off
views. `make signoff` routes past the gate of detailed routing, lists the
gate's setup miss in its route gate check, and makes its sign-off runs
whatever the layout build reaches; no `make signoff` of this commit has run
to its end.

The repairs since efacdca, each with a case in the bench or in the picker
unit test that fails on the RTL before it:

- A copy-back's DBIDResp is held while a snoop of its line is on its way
  to the fabric or at it. A snoop that meets a DBIDResp chosen in its
  first lookup cycle is answered from the line buffer, and a held
  DBIDResp waits, in each drain, for every marked snoop allocated before
  that drain started.
- A snoop of one line of a 128-byte fabric read is held only by that
  line's own read, and a snoop of one line of a 128-byte copy-back is
  answered from the buffer only while that line waits for its own
  GO_WritePull.
- The fast paths of read data, first issues and DBIDResps give way to
  waiting messages of their picker, and the data pickers keep their picks
  through closures of their channels.
- The data pickers serve both of their sets in one circular order. The
  bound of 4 x BANK_ENTRIES - 1 messages of other entries holds for each
  set's own messages, and over the picker's whole output while neither
  set's channel closes alone. The bench's whole-output phases read 86 to
  93 on chi_tx_dat and 88 to 92 on host_tx_dat at 96 entries (bound 95),
  over seeds of the backpressure run. While one set's channel
  closes alone the bound over the output is missed (see the open items).
- ERROR_COUNT counts every dropped message, up to five in one cycle.
- A fabric read's CompData leaves within 5 cycles of the later of its GO
  and H2D data when both arrive at one edge.
- The register files' setup and hold checks take the 10% derate in every
  mode and corner.
- CompData sent by its picker takes the requester's SrcID and TxnID from
  flops in its entry, so the line buffer's read port no longer idles
  behind host issues (buffer read rate 1.000 at the bench seed, 0.974
  before).
- Each scan chain ends on a flop that the synchronous reset clears, so
  `scan_out` is known after reset. The four-state run passed on the netlist
  of a scratch tree stage of 16d5baa with these chains; no final netlist
  has them yet.

The twelve bench runs pass on this RTL, with header rates 1.046 and 1.040,
buffer write and read rates 1.000 and 1.000, header latency 7 and read data
latency 5 (clean-clone CI dry run of 17ba2d3). The unit tests pass with the data pickers' output
wait as their one listed miss.

The layout figures in the rest of this README are of the banked layout of
the RTL of efacdca, before these repairs, timed without the register
files' check derate. The picture is that layout after fill
and the final stage (run final_snapshot), taken from the detailed route's
snapshot after sixteen passes, which still holds 117 router markers in one
corner of the tracker; no detailed route of the banked layout has run to
the end. The best layout is that snapshot after the new post-route repair
by Vt flavour swaps (run vt_repair, scripts of f56e09b), which changes no
wire: its final stage reads setup -68.1 ps at SS (was -132.8 ps) and hold
-1.6 ps at FF (was -7.4 ps). By the sign-off command's groups on it,
slack passes 42 of 45 items (setup in func at SS -68.1 ps and hold in
func and shift at FF -1.6 ps fail; TT passes), 2,463 pins are over the
slew limit at SS (was 3,347) and 1 over the capacitance limit, and LVS (15
shorts) and DRC (10 markers in 103 sampled windows) find only what the
router's unfinished markers leave, unchanged by the repair. On the layout
before the repair (run final_snapshot) the IR drop (1.31% and 1.51% at
143.5 mW) and power checks pass. The checks were run one group at a time,
not as one complete run (see below).

The kit-update ECO reached GDS for the first time on that layout, in
about 20 minutes with the same Vt repair on the updated kit's extraction
and no routing (run eco_vt): no banned cell, core_clk insertion 308.9 ps
and skew 56.5 ps at SS by `make check-eco`. By the sign-off command's
groups on the ECO configuration, the frozen check passes (logic, pins,
pin order, outline), slack passes 41 of 45 items (setup in func at SS
-96.9 ps, hold at FF -2.0 ps in func and -1.9 ps in shift), and 2,979 pins
are over the slew limit at SS. `make check-eco` fails on the four-state
run of the final netlist, whose scan outputs stay unknown after reset (on
the frozen final netlist too), and passes its layout check and scan
shift.

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, flows, ordering, resets) and [doc/plan.rst](doc/plan.rst) (the
design, floorplan, clocking, power, budgets and sizing). The review table is
[doc/design_review.rst](doc/design_review.rst). The tracker's bank structure
is [doc/tracker_banks.rst](doc/tracker_banks.rst).

## Targets and results

Figures name the run that gave them; runs are listed in
[runs/README.rst](runs/README.rst). The RTL has changed since the frozen RTL
of 39bdfd6 by the tracker's banks (reason: run tracker_band and review
findings 24 to 27), so each row also says which RTL its run used.

| target | limit | measured | run |
|---|---|---|---|
| header rate to the fabric | at least 0.98 per cycle | 1.046 (1.023 before the CompData change) | `signoff run --only lock,design,bench` on this commit's RTL (before: the clean-clone CI dry run of 720bcd7) |
| header rate to the host | at least 0.98 per cycle | 1.040 (1.036 before the CompData change) | the same run |
| line-buffer write and read rates | at least 0.98 per cycle | 1.000 and 1.000 (0.984 and 0.974 before); the sign-off build's seeds 1 to 8 all read 1.000 on the RTL of 16d5baa, not rerun since (0.972 to 0.988 before) | the same run, and reruns of its bench build with seeds 1 to 8 |
| header latency, uncontended | at most 7 cycles | 7 | the same run |
| read data latency, uncontended | at most 5 cycles, both directions | 5: 4 from CompData to MemData, and 5 from the later of GO and H2D data to CompData | the same run |
| synthesized size (logic cells) | planned 150,000, at most 1.5 times that | 184,664 cells in the synthesis statistics of 17ba2d3, 176,314 of a14c5a2 and 172,921 of the step of its pickers, all with buffers, ties and macros; 134,921 by the synthesis statistics of the banked RTL (149,156 with buffers, ties and macros); 143,036 at the frozen RTL; the size check passed on the RTL of 91b2693 (`synth_cells=1.5891e+05`) | place_flops, place_cases, place_banks, synth_noabc, clean_8023950 |
| setup slack at SS after placement | -47 ps or better | -93.1 ps (TNS -22.21 ns) for this commit's RTL (17ba2d3), -128.0 ps (TNS -30.82 ns) for f7b4efe, -144.4 ps (TNS -46.13 ns) for a step of a14c5a2's pickers without their two new flops, -193.6 ps (TNS -62.28 ns) for a14c5a2; -241.3 ps (TNS -102.14 ns) for b95d604 with the port-edge density boxes, -251.5 ps (TNS -63.27 ns) without them; -259.1 ps (TNS -95.97 ns) for 388ff2b; -101.9 ps (TNS -11.54 ns) for 490f4a5; -111.7 ps (TNS -13.54 ns) for the RTL of 16d5baa (the CompData IDs in the entries), -170.0 ps with a second guide for the allocator; -100.4 ps (TNS -6.86 ns) for the RTL of 60062ec with the data picker guide's 24 by 18 um box, -174.4 ps (TNS -27.0 ns) with the earlier 70 by 60 um box and -234.0 ps without a guide; -117.7 ps for 38182fd; -30.3 ps (TNS -0.27 ns) for the RTL of 208aa16 (every repair but the fast paths') with the register files' check derate; -287.9 ps for 2d63246 without a guide (place_repairs); -88.8 ps (TNS -3.59 ns) for the banked RTL with that derate, -83.3 ps (TNS -3.21 ns) without it; -46.6 ps (TNS -0.84 ns) for the RTL of 91b2693, and -101.7 and -146.5 ps for two placements of the frozen RTL | place_boxes, place_current, place_pickers, place_density_58, place_origin, place_origin_alloc, place_sets_guide24, place_sets_decode, place_sets_free, place_claims, place_repairs, route_repairs, place_check_derate, place_banks, place_routability, place_abc, route_chains, place_table, place_dual, place_cases, place_flops |
| SLVT share of cells | at most 35% | 11.5% of the final standard cells (20,127 of 174,738) by the final stage after the Vt repair, and 12.5% after the ECO; 9.9% (17,354 of 174,738) by `make check-layout`; 6.4% of the placed cells | final_snapshot, place_banks |
| banned kit-update cells | none after the ECO | 0 in the final layout of the banked RTL by `make check-layout` (and 0 in clean_8023950's, so the ECO's swap replaced none there) | final_snapshot, eco_first |
| mutants caught | 85% of 30, 70% of 20 | 86.7% (26 of 30) and 85% (17 of 20) at 17ba2d3, whose new survivor inverts a bit of one bank's link read in the dual data read (no bench case reads a linked line through that bank and set, a weakness of the bench); 90% and 85% at a14c5a2; 90% and 85% at a14c5a2; 90% (27 of 30, one more proved equivalent) and 80% (16 of 20) at b95d604, whose new survivors include two in the data picker (a bank's offer among the deferred picks, and the end of a run whose lagging set holds nothing before the run's last commit; the picker unit test kills the second, nothing kills the first); 93.3% and 85% at 16d5baa | clean-clone CI dry runs of 17ba2d3, a14c5a2, b95d604 and 16d5baa |
| RTL coverage | 90% of lines and of branches | 99.59% and 99.48% at 17ba2d3 and at a14c5a2; 99.59% and 99.48% at a14c5a2; 99.25% and 99.24% at b95d604 (among those left uncovered, both sides of the data picker's branch for a commit of the lagging set beyond the run's last commit, and one case of its position compare); 99.64% and 99.40% at 16d5baa | the clean-clone CI dry runs of 17ba2d3, a14c5a2, b95d604 and 16d5baa |
| CI run time | aim 20 minutes | 43 minutes 57 s at 17ba2d3 (flow 2,247 s, sign-off step 1,074 s with eight jobs, unit tests 214 s, the twelve bench runs at 43.4 s in all), beside two layout builds of this project, all seven steps passed with the same bench figures and the floorplan check's one listed miss; 48 minutes 15 s at a14c5a2 (flow 2,473 s, sign-off step 1,172 s with eight jobs, unit tests 247 s, the twelve bench runs at 46.7 s in all), beside two layout builds of this project, all seven steps passed with the same bench figures as b95d604; 46 minutes 46 s at 5ddcb67 (flow 2,500 s, sign-off step 1,226 s with eight jobs, unit tests 148 s, the twelve bench runs at 45.9 s in all), beside a layout build of this project, all seven steps passed with the same figures as af4fb06; 45 minutes 31 s at af4fb06 (flow 2,432 s, sign-off step 1,134 s with eight jobs, unit tests 131 s, the twelve bench runs at 41.6 s in all), beside a layout build and a `make signoff` of this project, all seven steps passed (the seventh is the route gate check's cases) with the floorplan check's one listed miss and the same bench (1.046, 1.040, 1.000, 1.000, 7 and 5), mutant (90% and 80%) and coverage (99.25% and 99.24%) figures as b95d604; 83 minutes at 54c2015 (flow 4,453 s, sign-off step 1,843 s with eight jobs, unit tests 226 s, the twelve bench runs at 82 s in all), beside a placement's repair, two congestion probes and an equivalence run of this project, all six steps passed with the floorplan check's one listed miss and the same mutant (90% and 80%) and coverage (99.25% and 99.24%) figures as b95d604; 64 minutes 32 s at b95d604 (flow 3,469 s, sign-off step 1,471 s with eight jobs, unit tests 177 s, the twelve bench runs at 57 s in all), beside two placements of this project, all six steps passed with the floorplan check's one listed miss; about 52 minutes at a2fbf50 (flow 2,742 s, sign-off step 1,171 s with eight jobs, unit tests 123 s), beside two global routes and a slew stage of this project, all six steps passed with the floorplan check's one listed miss; 24 minutes 16 s at 36887e8 (flow 1,027 s, sign-off step 1,136 s with eight jobs), beside the tree and repair of a placement of this project, with the same bench, mutant and coverage figures as 720bcd7 (coverage 99.64% and 99.40%); 22 minutes 8 s at 720bcd7 (flow 910 s, sign-off step 1,030 s with eight jobs, unit tests 104 s), beside two placements and a global route of this project; 28 minutes 14 s at b1fb1ba (flow 1,335 s, sign-off step 1,223 s with eight jobs, the twelve bench runs at 41 s in all), beside a placement and a detailed route of this project; 17 minutes 53 s at 343e1af (flow 834 s, sign-off step 727 s with eight jobs), beside the sign-off command's timing and clock checks of this project; 36 minutes 46 s at 11b5a3e beside a fourteen-thread detailed route (flow 1,778 s, sign-off step 1,326 s with eight jobs, the twelve bench runs at 44.6 s in all); 22 minutes 47 s at 4a0b557 (flow 1,077 s, beside it the sign-off step 893 s with eight jobs, the twelve bench runs at 39.9 s in all), beside ten-job sign-off checks of this project on the machine; 20 minutes 48 s at 9ba7d5b beside a twelve-thread detailed route (bench runs 31.1 s); mutants 28 of 30 and 18 of 20 and coverage 99.63% and 99.38% in all three | clean-clone CI dry runs of 17ba2d3, a14c5a2, 5ddcb67, af4fb06, 54c2015, b95d604, a2fbf50, 36887e8, 720bcd7, b1fb1ba, 343e1af, 11b5a3e, 4a0b557 and 9ba7d5b |
| static IR drop per rail | at most 2% | 1.31% VDD and 1.51% VSS by the sign-off command (`--only power,ir`) at 143.5 mW, on the banked layout routed with the grid designed from the IR map; 2.56% and 3.05% on the congested layout of clean_8023950 with the earlier grid | final_snapshot, grid_from_ir, clean_8023950 |
| workload power at TT | the specification's | 143.5 mW by the sign-off command on the banked layout: register files 64.3 mW, clock network 28.7, combinational 27.5, sequential 23.1, leakage 2.0 (the command's figures); 146.0 mW on clean_8023950's activity, breakdown in the plan's Power section | final_snapshot, grid_from_ir |
| core_clk insertion and skew at SS after the tree | at most 350 ps and 80 ps (300 and 60 at freeze) | 324.0 ps for the latest register and 61.3 ps of spread over 23,296 registers for the step of a14c5a2's pickers, and 332.7 ps and 70.1 ps over 23,688 registers for a14c5a2; 323.1 ps for the latest register and 60.6 ps of spread over 23,262 registers (mean 282.2 ps) for the RTL of 16d5baa; 321.0 ps for the latest register and 57.8 ps of spread over 22,470 registers (mean 284.9 ps) for the RTL of 60062ec; 319.9 ps for the latest register and 59.6 ps of spread over 22,522 registers (mean 279.6 ps), placement parasitics, banked RTL with the trunk buffer at the port; 334.4 and 55.6 ps on the frozen RTL without it | place_cases, place_flops, place_origin, route_guide24, route_banks, route_chains |
| setup and hold at SS and FF after the tree and repair | not negative at sign-off | the repair of the step of a14c5a2's pickers stood at -134.1 ps (1,925 endpoints failing) after 1,120 iterations, on the allocator's host snoop candidate, and that of a14c5a2 at -201.8 ps on the line buffer's read address, when both were stopped unconverged; setup -43.9 ps (TNS -0.63 ns) at SS, hold +8.4 ps at FF and +24.2 ps at SS for the RTL of 16d5baa with the SDFH flops sizable (repair_origin_sized), -65.5 ps (TNS -2.25 ns) without (repair_origin); setup -108.8 ps (TNS -9.57 ns) at SS, hold +6.7 ps at FF and +13.1 ps at SS for the RTL of 60062ec with the 24 by 18 um guide box (route_guide24), -165.9 ps for 38182fd with the earlier box (route_claims); setup -3.6 ps (TNS -0.01 ns) at SS, hold +9.5 ps at FF and +19.3 ps at SS, placement parasitics, RTL of 208aa16; -51.6 ps (TNS -1.31 ns) at SS, hold +9.6 ps at FF and +19.2 ps at SS for the banked RTL; -95.7 ps (TNS -18.9 ns) on the frozen RTL | place_cases, place_flops, repair_origin_sized, repair_origin, route_guide24, route_claims, route_repairs, route_banks, route_chains |
| hold buffers after the repair | a few thousand (aim) | 11,855 on the RTL of 16d5baa (5,874 on data inputs from input ports, 2,349 on scan inputs from registers); 10,978 on the RTL of 60062ec (4,666 on data inputs from input ports, 2,938 on scan inputs from registers); 11,564 on the RTL of 208aa16 with the register files' 55 ps hold check (1,008 on register-file pins, 5,902 on data inputs from input ports); 9,313 on the banked RTL with the chains in clock order and the RVT hold buffer: 4,194 on data inputs from input ports, 2,140 on scan inputs, 1,730 on several classes, 716 on register-file pins; 14,362 on the frozen RTL with the chains in clock order; 20,935 on the tree of route_routability before both changes | repair_origin_sized, route_guide24, route_repairs, route_banks, route_chains, hold_buffer_vt |
| global-route overflow | none | no global route of this commit's RTL; 0 for b95d604 at the flow's defaults in a clean-checkout `make signoff` of 4d56acf on two other machines (their log); 0 for the RTL of 208aa16 after 11 extra iterations, no square derated, router usage 48.98% on M2 to M7 and 8 gcells at 100% or more by its guides (46 for route_clock_rule); 0 for the banked RTL after the tree and repair, with the clock rule (double spacing on M5 to M7) on all 3,180 clock nets, none dropped, at a layer adjustment of 0.15 with resistance-aware layers; 0 also with the marker square derated to 0.5 on M2 to M5 and the slew stage's 457 cells, after 19 extra iterations in 36 min 33 s; the route at 0.25 had not ended after 45 minutes of congestion iterations | the clean-checkout `make signoff` of 4d56acf on two other machines, route_repairs, route_derate (11b5a3e), route_clock_rule (efacdca, scripts of 9609b16), route_resistance, route_banks |
| setup at SS on the routed estimate | close to the -50 ps gate of detailed routing | no global route of this commit's RTL; -203.5 ps for b95d604 at the flow's defaults in a clean-checkout `make signoff` of 4d56acf on two other machines (their log), a listed miss of the route gate check; the repair after the tree of the same build here stood at -189.3 ps (TNS -124.2 ns) when it was stopped; -97.0 ps (TNS -5.58 ns), hold +10.0 ps at SS and -16.9 ps at FF for the RTL of 60062ec, no overflow (route_guide24); -40.5 ps (TNS -0.56 ns), hold +0.8 ps at SS and -2.4 ps at FF for the RTL of 208aa16; for the banked RTL -39.9 ps (TNS -1.40 ns), hold +6.1 ps at SS and -3.5 ps at FF with the slew stage and the derated square; -27.8 ps (TNS -0.72 ns), hold +6.8 ps at SS and -0.1 ps at FF without them; -24.1 ps with the double-width rule; -300.6 ps (TNS -159.5 ns) without resistance-aware layers | the clean-checkout `make signoff` of 4d56acf on two other machines, signoff_gate, route_guide24, route_repairs, route_derate (11b5a3e), route_clock_rule, route_resistance (efacdca) |
| detailed-route markers | none | 51,255 after the third pass of the new route with the slew stage and the derated square (41,176 in the earlier route), the same counts on twelve and fourteen threads: 49 markers left in the derated square against 1,203, about 5,200 more around it; stopped; 117 after 16 passes with the clock rule at the default width (131,400 after the first, 5,613 after the fourth), stopped, not finished; the post-route repair's route from that snapshot stalled at 13,869 after eight passes around the repair's new nets and was stopped | route_clock_rule (efacdca, scripts of 9609b16), route_fix (scripts of 4a0b557), route_derate (11b5a3e, rerun at 00e2c7d's stages) |
| setup and hold at SS and FF (func) | the specification's | -68.1 ps setup at SS (TNS -1.83 ns by the final stage) and -1.6 ps hold at FF by the sign-off command's timing reports, on the banked layout with 117 router markers after the Vt repair; before that repair -132.8 ps setup at SS (1,811 endpoints, TNS -61.4 ns) and -7.5 ps hold at FF (88 endpoints) by the sign-off command on the banked layout with 117 router markers left and no post-route repair; -1,027.8 ps and -62.0 ps on the congested layout of clean_8023950 | vt_repair (f56e09b), final_snapshot, clean_8023950 |
| core_clk insertion and skew after routing | at most 350 ps and 80 ps (aims 300 and 60) | 304.4 ps and 54.8 ps at SS over 22,522 register and 22 macro clock pins by `make check-layout` on the final stage's extraction of the banked layout (117 router markers left in it), the same after the Vt repair; 308.9 ps and 56.5 ps after the kit update's ECO, on the updated extraction; 510.3 ps and 152.9 ps on clean_8023950, clock nets routed without their rule | final_snapshot (efacdca), vt_repair and eco_vt (f56e09b), clean_8023950 |
| LVS | no open, short or port miss | 15 shorts on the banked layout (117 router markers left in it), the same before and after the Vt repair (its first run, vt_repair); 2,017 on clean_8023950 | vt_repair (f56e09b; LVS and DRC on its first run), final_snapshot, clean_8023950 |
| DRC | no marker beyond a stock block's | 10 markers in 3 rules, all within 3 um of (104.5, 156) um, over 103 of 513 windows of the banked layout, the same after the first run of the Vt repair (2,982 swaps; no implant rule marked); 9,082 in 16 rules on clean_8023950 | vt_repair (f56e09b; LVS and DRC on its first run), final_snapshot, clean_8023950 |
| sign-off slack, both modes, SS, TT and FF | not negative | 3 of 45 items fail after the Vt repair: setup in func at SS -68.1 ps (131 of 48,517 endpoints, 1.83 ns in all), hold in func and in shift at FF -1.6 ps (19 endpoints); TT passes; before that repair 6 of 45 items fail on the banked layout: setup in func -132.8 ps at SS, output setup -23.4 ps at SS, hold -3.0 and -2.5 ps at SS and -7.5 and -7.4 ps at FF in func and shift; TT passes. 14 of 45 on clean_8023950 | vt_repair (f56e09b; LVS and DRC on its first run), final_snapshot, clean_8023950 |
| slew and capacitance (electrical) | the specification's | after the Vt repair 2,463 pins over the slew limit at SS (worst 710 ps against 320 ps), 1,649 at TT and 1,726 at FF, and 1 over the capacitance limit (12 of 13 items fail); before that repair 3,347 pins over the slew limit at SS (worst 727 ps against 320 ps), 1 over the capacitance limit, on the banked layout with no post-route repair; 15,913 on clean_8023950 | vt_repair (f56e09b; LVS and DRC on its first run), final_snapshot, clean_8023950 |
| clock slew at TT and port-register skew | at most 60 ps; inside the window | 73.5 ps at 7 of 22,611 clock pins; port-register skew passes, on the banked layout with 117 router markers left; 104.5 ps at 126 pins and 4 port registers over on clean_8023950 | final_snapshot, clean_8023950 |
| routing check | the specification's | 38 of 42 items fail (45,214 shorts, 117,724 rule markers in 37 rules, no open) | clean_8023950 |
| the whole sign-off command, both modes, every corner | SIGNOFF PASS | no `make signoff` of this commit has run to its end: its clean-checkout build here was in the repair after the tree when it was stopped at the landing (signoff_gate), and with the layout build stopped at its first stage `make signoff` made both sign-off runs (SIGNOFF FAIL; ptb passes design, size, bench, coverage and mutants) and every own check in 21 minutes (signoff_unbuilt, af4fb06). not judged as one run on the banked layout: by group on the route snapshot with 117 markers, size, structure, design, equiv, bench, coverage, gatesim, power, placement, mutants, rtl, grid, crossings, parasitics, corners, macros, exceptions, constrained and sdc pass, IR passes its drops; drc, lvs, slack, electrical and clocks (clock slew at TT 73.5 ps at 7 pins) are open; routing and goals had not reported when the run was stopped at the landing. On clean_8023950: SIGNOFF FAIL, 19 checks pass | signoff_gate, signoff_unbuilt, final_snapshot, clean_8023950 (RTL of 91b2693) |
| kit-update ECO | SIGNOFF PASS of `signoff/ptb_eco.toml` | ECO GDS reached on the Vt-repaired banked layout in about 20 minutes, with 1,719 Vt swaps and no routing: setup -96.9 ps (TNS -5.8 ns) at SS and hold +1.2 ps at FF by its final stage on the updated extraction (-68.1 ps and -1.6 ps before the update), no banned cell, core_clk insertion 300.4 ps and skew 54.8 ps at SS; by the sign-off command on the updated rules, frozen check 4 of 4, slack 41 of 45 items (setup -96.9 ps at SS, hold -2.0 ps at FF), electrical 1 of 13 (2,979 pins over the slew limit at SS); `make check-eco`: layout check and scan shift pass, insertion 308.9 ps and skew 56.5 ps at SS, the four-state run on the final netlist fails. On clean_8023950's layout the buffering repair's detailed route was stopped in its first pass | eco_vt (f56e09b), eco_first |

## What is closed and what is open

At the commit that carries this text. The layout figures come from runs
whose commits the table gives: the banked RTL from place_banks,
route_banks, route_resistance, route_final and route_clock_rule (RTL
efacdca; the route stages of c0bce3b and later, the clock rule of
9609b16), the frozen RTL from route_chains and place_abc
(f272231), the banked layout's final-stage and sign-off-check figures
from final_snapshot (RTL efacdca, scripts of 16200fa) and route_fix
(scripts of 4a0b557), the continuation and the new route from
route_incremental (scratch scripts on the snapshot) and route_derate (RTL
efacdca, scripts of 11b5a3e), the Vt-repaired layout and its ECO from
vt_repair and eco_vt (RTL efacdca, scripts of f56e09b, run in scratch
checkouts of the working tree from final_snapshot's routed snapshot), and
the complete sign-off run from
clean_8023950 (the RTL of 91b2693), and the repaired RTL's placements and
global route from place_check_derate, route_repairs and place_repairs
(RTL of efacdca, 208aa16 and 2d63246, all with the register files' check
derate), and the placements of place_sets.rst (RTL of 38182fd, 95599be
and 60062ec) and place_origin.rst (RTL of 16d5baa, scripts of 16d5baa
and a2fbf50). The bench, mutant, coverage and CI figures of the repaired
RTL come from the clean-clone CI dry run of 16d5baa (the CompData IDs in
the entries), whose floorplan check failed on the start utilization before
that item was listed, and of 720bcd7 before it, and those of the banked RTL
before the repairs from the dry runs of 343e1af, 11b5a3e, 9ba7d5b and
4a0b557. The dry run of 36887e8, which carries the smaller guide box,
passed all six steps with the same bench, mutant and coverage figures,
and so did the dry run of a2fbf50 (the sized scan flops and the second
legalization), with the start utilization as a listed miss. The current
RTL's bench, mutant, coverage and CI figures come from the clean-clone CI dry run of 17ba2d3 (and of a14c5a2 before the dual data read), those of
b95d604 from the clean-clone CI dry runs of b95d604 and 54c2015 (the
density boxes; the same bench, mutant and coverage figures),
and its placements from route_density_58, place_pickers and place_views
(record place_pickers.rst) and from place_current and place_boxes (record
place_boxes.rst; the port-edge density boxes of 54c2015) for b95d604, and
from place_cases, place_flops , place_dual and place_table (record picker_cases.rst) for the
data pickers' per-commit form and the changes after it. The `make signoff` runs of this commit's scripts
come from signoff_gate (a clean clone of 4d56acf, built to the repair
after the tree) and signoff_unbuilt (af4fb06), record
runs/signoff_gate.rst. runs/signoff.csv holds the bench and synthesis
figures of the sign-off command's `--only bench,size --record` run at
af4fb06 and the layout figures of clean_8023950 (RTL of 91b2693).

Closed:
- the repairs listed at the top, each RTL change with its bench case
  (the testbench's README names them), and the specification's
  corrections: allocation order when both lookup ports want a shared
  entry, the rules that the interface had left open (conventions,
  registers, message flows, write combining, ordering, resets and
  figures), the read data limit stated for both directions, and both
  outcomes allowed when a copy-back line's GO_WritePull arrives after a
  snoop of that line and before that snoop's answer; the
  register files' setup and hold checks derated by 10% in every SDC that
  sources the derate; the ECO's frozen check extended to placement and the
  clock tree;
- the port list, register map, message flows and ordering rules, with the
  reset lengths, in the interface specification; a Python reference model
  (33 tests) and two Murphi models (`make model`), the pipeline model now
  closing a write's window on data, with two kept failing cases
  (`model/cases/run.sh`);
- the RTL at full size, 11 macros, `TRACKER_ENTRIES` = 96. It was frozen at
  39bdfd6 and changed after that by the repairs listed at the top and by the tracker's banks, which run
  tracker_band and review findings 24 to 27 called for: four banks of 24
  entries for the eight pickers (each bank holds its own pick, and the
  choice among the four is made in the offer cycle), the allocation
  searches (`rtl/ptb_allocator.sv`, proved equal to the frozen allocation
  by EQY at 96 and 128 entries, `tests/eqy/run.sh`), the L2 encodes and
  occupancy counts, and bank copies of the completion indices, link values
  and six strobe indices. The netlist fell to 134,921 logic cells, and the
  global-route probe of its placement to 720 of overflow from 10,299 (run
  place_banks). The order in which waiting entries are served changed, as
  the interface now allows, and the fairness bound halved (95 picks at 96
  entries);
- the testbench: all twelve runs pass, with the review run's new cases for
  findings 24 and 25 and the answers of one buffered line from three banks,
  each seen to fail on a broken copy of the RTL; a unit testbench of the
  banked picker written from its plan (`tests/unit/tb_ptb_picker.sv`, seen
  to fail on the old picker and on ten broken copies); the four-state run on
  the RTL in Icarus, which now also opens the links by a write of
  `LINK_CONTROL` and fails if they stay closed (before, only the idle state
  was checked);
- the mutant check: the banked RTL left five survivors of thirty, three of
  which now fail a bench check (unlisted response opcodes to every group of
  eight in `stale`, RESERVE fills and a RESERVE change under traffic in
  `full`); the four that no port can show are argued in the testbench's
  README, section Mutants that no port shows;
- the global route of the banked layout after the tree and repair: no
  overflow, with the clock rule kept on all 3,180 clock nets, at a layer
  adjustment of 0.15 with resistance-aware layers, which also took setup
  on the routed estimate from -300.6 to -24.1 ps (run route_resistance).
  The clock rule doubles the spacing on M5 to M7 at the default width,
  because the kit's width tables allow only the default width and five
  times it on M4 to M7; the double-width wires were illegal, and the
  router's Rect Only markers at them did not clear (runs route_final,
  route_rule_m5, route_clock_rule). With that rule the global route has
  no overflow and reads -27.8 ps (run route_clock_rule), and `make
  usage-map` draws its usage by gcell from the stored guides
  ([runs/route_clock_rule_usage.png](runs/route_clock_rule_usage.png)).
  The repair on the routed estimate is a stage of its own (off, since the
  incremental router stopped inside it with GRT-0229), and a post-route
  repair stage reuses the ECO's repair and route steps on the installed
  kit's extraction;
- the detailed route writes its database after every pass, and `make
  detail-route-resume` continues a route that a session's end stopped
  from the newest of them (tried on the installed flow's small example
  design, run route_resume);
- the snoop_order sweep in `backpressure` no longer repeats cases whose
  port traces are the same (the testbench's README gives the evidence and
  the idle check that stands for the dropped cases), which took the
  twelve runs of the banked RTL from about 40 s to 31.1 s in the CI dry
  run of 9ba7d5b; the repairs' cases took them back to about 41 s (see
  Open);
- the frozen outline (189.540 x 265.410 um) as a flow setting
  (`PNR_DIE_SIZE`), held by the floorplan check, which starts the banked
  netlist at 49.21%;
- synthesis as its settings say: `SYNTH_ARGS` (`-noabc -nofsm`) now reaches
  the main pass, so ABC runs once (run synth_noabc, placements compared in
  place_abc);
- hold buffers at their causes: the core_clk chains are restitched after the
  tree in the order of the clock branches (run chain_branches), which took
  the scan-input hold buffers from 8,758 to 2,828 and all hold buffers from
  20,935 to 14,362 on the frozen RTL (run route_chains), and the hold repair
  uses the RVT BUFx2, 14% fewer buffers on the same database (run
  hold_buffer_vt). With both, the repair of the banked RTL took 9,313
  (run route_banks). The repair reports its buffers by class. Clocking the
  input registers early was tried and not taken (run input_early);
- the clock trunk is driven from a buffer at the port, 17 ps less insertion
  at every register;
- the power grid designed from the IR map (run grid_from_ir): wider M8 and
  M9 straps, sparser M5 and narrower M7 straps, with fewer tracks taken on
  M3 to M7; the sign-off configuration's feed points regenerated for the
  frozen outline; the power breakdown in the plan. On the banked layout
  routed with it the sign-off command's IR check passes, 1.31% on VDD and
  1.51% on VSS at 143.5 mW (run final_snapshot), and its pending row is
  removed;
- the post-route repair by Vt flavour swaps (`PNR_POST_ROUTE_REPAIR=vt`,
  the default): every cell's three flavours share one layout, so the
  repair changes no wire and needs no second detailed route. On the routed
  snapshot of final_snapshot it swapped 2,979 cells in place and took
  setup at SS from -132.8 to -68.1 ps (TNS -61.4 to -1.8 ns), hold at FF
  from -7.4 to -1.6 ps and the pins over the slew limit at SS from 3,397
  to 2,565, by the final stage's extraction (run vt_repair). The
  resizer's setup repair took the wires off 6,346 nets while it worked,
  so the repair session only lists its swaps and a second session makes
  them on the routed database and fails if any net gains or loses its
  wires. The ECO uses the same repair by default (`ECO_REPAIR_MODE=vt`),
  and with it reached GDS for the first time, in about 20 minutes (run
  eco_vt);
- the kit-update ECO (`make eco`), its sign-off configuration
  `signoff/ptb_eco.toml` with its frozen table, `make check-eco` and
  `make check-eco-swap`, the hand-off views (`make views`), the integration
  guide (doc/integration.rst) and the kit-update note (doc/kit_update.rst);
- `make signoff` makes its sign-off runs whatever the layout build
  reaches: it builds both layouts past the gate of detailed routing
  (`PNR_ROUTE_GATE=0`), runs the sign-off command on both (recording
  runs/signoff.csv) and every own check even where a layout was not
  built, and fails if any step failed. The gate stays a check of its own,
  `make check-route-gate`, the first of the own checks: it prints the
  global route's overflow and setup at SS against none and -50 ps, and
  fails unless a miss is listed in `ROUTE_GATE_LISTED`. Its ten cases
  (`make check-route-gate-cases`, a CI step) must give their verdicts,
  eight of them failures. With the layout build stopped at its first
  stage, `make signoff` at af4fb06 made both sign-off runs and ran every
  own check in 21 minutes (run signoff_unbuilt).

Open (each is listed in `signoff/pending` where the sign-off command judges
it):
- the start utilization: 57.68% at 17ba2d3, 55.61% at a14c5a2 and 52.81% at b95d604
  of the frozen core by `make check-floorplan` (clean-clone CI dry runs;
  51.32% at 16d5baa, before the data pickers' single order), outside the check's
  band of 49% to 51%. The outline was sized for 50% of the frozen netlist
  and the specification's die-area goal fixes it, while the repairs since
  freeze add cells (50.36% before the requester IDs that CompData takes
  from its entry, 768 flops). The check lists it as a known miss
  (`PNR_CHECK_LISTED`), still prints the figure, and fails if a listed item
  passes or is not one of its items;
- the new layout of the repaired RTL. b95d604 placed at -241.3 ps (TNS
  -102.1 ns, run place_boxes) on paths inside the host data picker and
  from its picks to the data output, and its repair after the tree stood
  near -190 to -207 ps when it was stopped (runs place_boxes and
  signoff_gate). The data pickers now form their next state for each
  commit, and a step of that change placed at -144.4 ps (TNS -46.1 ns, run
  place_cases); the change itself, with two more flops, placed at -193.6
  ps (run place_flops), whose worst paths were the data reads that
  f7b4efe changes. Both repairs after the tree stopped without converging,
  at -134.1 ps on the allocator's path from the fabric request head
  through the opcode table, which 17ba2d3 shortens, and at -201.8 ps on
  the line buffer's read address. With the dual data read the placement read -128.0 ps (TNS -30.8 ns, run place_dual), and with 17ba2d3 as well -93.1 ps (TNS -22.2 ns, run place_table), its worst endpoints the fabric data picker's `first_lower` (a comparator after two searches), the data output's fields, the allocator's candidates and the entries' link copies. No tree or repair of these two has finished, and none of this RTL has a global route. Setup must come to about -50
  ps at the global route before a detailed route is worth its 4 to 5
  hours. The layout must then be taken through routing, the post-route
  repair, the sign-off command, the kit-update ECO and the views, and the
  scripts of the ECO and metal changes that the old layout needed stay in
  the tree at the commits the records name. A session holds placement to
  global route (about 3 hours) or a detailed route, not both. The pickers'
  per-commit form costs area (598 against 1,329 um2 per picker alone, and
  about 1,000 um2 more for the dual data read), which raises the start
  utilization above;
- scan stitching can fail on a placement: it cuts the core_clk flops into
  24 strips by location and ends each chain on a flop that the synchronous
  reset clears, and in the placement of f7b4efe (run place_dual) one strip
  held no such flop, so the stage stopped before the tree. The placement
  of 17ba2d3 passed. The stitcher needs a fallback for such a strip;
- `make signoff` at this commit: its route gate check lists setup at SS
  on the global route as a known miss (`ROUTE_GATE_LISTED`, pending row
  `check-route-gate`): -203.5 ps against -50 ps for b95d604 in a
  clean-checkout `make signoff` of 4d56acf on two other machines, and
  -189.3 ps after the tree in run signoff_gate, which was stopped in that
  repair at the landing. This commit's RTL has no global route, so the
  listing stands on those figures and on its placements above. The build
  routes past the gate, but no run here has taken the current RTL to the
  global route, a detailed route, GDS, the ECO, the sign-off runs or the
  own checks on a layout. runs/signoff.csv keeps the
  layout figures of clean_8023950 (RTL of 91b2693, routed with the gate
  off and one router pass given on its command line) until a complete
  run of this commit records its own. `make signoff` runs the sign-off
  command with `--record`, which writes the record and does not compare
  it;
- the data pickers' bound over the whole output while one set's channel
  closes alone: an entry that starts to wait while the other set runs
  ahead can see the passed entries of the closed set go first, and an
  entry that sends in one set during such a run and then wants the other
  can be counted twice. The picker unit test's output wait reads 175 to
  186 commits at 96 entries (bound 95) and 212 to 253 at 128 (bound 127)
  over seeds 1 to 4 and stands as its listed miss (key `unit` in
  `signoff/pending`). A picker that serves the oldest wait first keeps
  the bound in the same test, but it needs a stamp per entry. The bench's
  whole-output phases never run a VC out of credit, so they do not test
  the rule that messages leaving while the waiting message's VC has no
  credit do not count; the unit test does;
- detailed routing of the banked layout: with the clock rule at the
  default width the router went from 131,400 markers after its first pass
  to 117 after its sixteenth (run route_clock_rule, 3 h 36 min on
  twelve threads), 106 of them in one 10 um square inside the tracker,
  where the global route's usage also peaks. A continuation from that
  snapshot stopped on DRT-1231 (a pin without an access point, on a net
  that the snapshot had routed); both route stages now take such a net's
  wires off and route again. The post-route repair's route from the same
  snapshot then went through, but stalled at 13,869 markers after eight
  passes, most of them on the nets that the repair's 456 new buffers made,
  and was stopped (run route_fix). Its passes took 34, 32, 9 and 6
  minutes, then about 2 minutes each while the count stood still. With
  the guides of every routed net held back, so that track assignment adds
  no shapes to them, a continuation's first pass still took as long as a
  pass from scratch and left 2,659 markers on wires that it kept, against
  the snapshot's 117 (run route_incremental): continuing a snapshot is no
  shorter than a new route. The new route (run route_derate, 11b5a3e)
  adds a slew repair at the routed wire load before the global route (457
  cells) and derates the global route's capacity in the marker square by
  0.5 on M2 to M5; after two passes the square held 67 markers against
  1,220, its surroundings about 4,100 more, the rest of the die within 4%
  of the earlier route. Run again on twelve threads it gave the same
  counts, and after its third pass held 51,255 markers against the
  earlier route's 41,176, its surroundings (11,653 against 6,414) gaining
  where the earlier route's lost; it was stopped there. The derating of a
  square moves its congestion into a ring around it, so the next route
  goes back to the earlier global route or spreads the square's cells at
  placement. A route takes 4 to 5 hours to its sixteenth pass on this
  machine, so only one fits in a session;
- the clock rule's width: the closure asks for double width and double
  spacing on M5 to M7, but the kit's width tables make a double-width wire
  illegal on M4 to M7 (the legal widths there are the default and five
  times it), so the flow routes the clock nets at the default width with
  double spacing (run route_clock_rule). This stays listed as a departure
  from the closure's rule;
- the sign-off command on the banked layout: its checks were run one
  group at a time on the layout taken to GDS from the route snapshot with
  117 markers (run final_snapshot), since the whole command, run beside
  the post-route repair's route, was stopped by the kernel for memory after
  gatesim. DRC (10 markers) and LVS (15 shorts) are open at the router's
  unfinished markers; the results of the other groups are in the run
  record. The layouts of vt_repair and eco_vt were judged the same way,
  by group (timing, electrical, frozen, and on vt_repair's first run LVS
  and DRC); the clocks group on vt_repair finds clock slew at TT of
  73.5 ps at the same 7 pins as before, and had not reported on eco_vt at
  the landing. No complete sign-off run of a banked layout exists;
- the post-route repair: the Vt repair (run vt_repair) left setup at
  -68.1 ps at SS on a path whose cells are all SLVT (a BUFx3 driving
  36.3 fF ahead of an AND4x1 that takes 178 ps), hold at -1.6 ps at FF on
  input-port paths whose hold buffers keep their flavour and whose other
  cells lack the 20 ps of setup that a slower flavour must leave, and
  2,565 pins over the slew limit at SS, on drivers too weak for their
  detoured nets. Those need sizing or buffers, which change pin shapes
  and so the wires; the buffering repair's route from the same snapshot
  stalled at 13,869 markers (run route_fix). The Vt repair's own check
  that every change is a flavour swap in place has not been seen to fail;
  the swap step's check (same outline and pins, the same nets with wires)
  was, on a list with a NAND2x1 turned into a NAND2x2;
- placed setup: -83.3 ps against the goal of -47 ps on the banked RTL;
  placements of one netlist differ by 50 ps and more between runs (runs
  place_abc, route_chains);
- core_clk insertion and skew: 304.4 ps and 54.8 ps at SS by `make
  check-layout` on the final stage's extraction of the banked layout (run
  final_snapshot), inside the caps of 350 ps and 80 ps and 4.4 ps over the
  300 ps aim; that layout still holds 117 router markers. The Vt repair
  keeps the tree's flavours, and after the kit update's ECO the same check
  reads 308.9 ps and 56.5 ps on the updated extraction (run eco_vt), also
  inside the caps and over the aims;
- hold buffers: 9,313 after the repair of the banked RTL, against the aim
  of a few thousand; the largest class left is the input ports' (4,194),
  which run input_early did not remove;
- power: 143.5 mW at TT by the sign-off command on the banked layout
  (run final_snapshot; 64.3 mW of it in the register files) against the
  plan's 100 mW. Gating the register files' clocks by their enables would
  save about 9 mW in the workload and the 8,390 ungated registers about
  4.6 mW (estimates in the plan's Power section); neither is built;
- the kit-update ECO: on the Vt-repaired banked layout it reached GDS
  with setup -96.9 ps at SS (the frozen layout's worst path, all SLVT,
  plus 28.9 ps from the added capacitance) and hold +1.2 ps at FF by its
  final stage (run eco_vt); the sign-off command reads setup -96.9 ps at SS
  and hold -2.0 ps at FF (41 of 45 slack items pass) and 2,979 pins over
  the slew limit at SS. Its repair session read hold at FF as -1.5 ps and
  its final stage +1.2 ps; the final stage's figure is the one that
  disagrees with sign-off, and its cause is not found. `make views`
  built every hand-off view of both layouts, the Vt-repaired frozen one
  and its ECO, in 18 minutes on two jobs (runs vt_repair and eco_vt), but
  they are not for integration, since those layouts hold router markers;
  no release exists;
- the four-state run on the final netlist (`make check-xprop
  XPROP_NETLIST=...`, which `make check-eco` runs on the ECO netlist)
  leaves `scan_out` unknown after reset in all 741 samples on the final
  netlists of vt_repair, eco_vt and final_snapshot, whose chains end on
  flops without reset. The chains now end on flops that the synchronous
  reset clears (9f9b70e); the run passed on a scratch tree stage's netlist
  with them, and no final netlist has them yet. `make check-eco` fails on
  it. Its layout check reads core_clk insertion 308.9 ps and skew 56.5 ps
  at SS on the ECO's own SPEF (304.4 and 54.8 ps with the frozen one);
- the frozen check's new placement and clock-tree items of the ECO's
  configuration have not been judged on any layout;
- weaknesses of the repairs, found by reasoning and scratch checks, with no
  bench case: a snoop of a line that only shares the partial tag of a
  128-byte fabric read, with the parity of the line whose GO is in, is
  still held until that read's CompAck, which also needs the other line's
  GO (a delay, since the host sends that GO without waiting for the
  unrelated snoop); the record-port turns of held picks
  (`wait_host_record`, `wait_fabric_record`) still count cycles in which
  their users are not offered, so a held pick's wait in cycles is bounded
  only by the end of the competing traffic, though no message of another
  entry passes it on its output; the picker bound was measured at 94 of 95
  on chi_tx_dat and chi_tx_snp by a scratch monitor at 96 entries, and at
  128 entries only before the last two changes of the read port; the
  bench's turn cases cover host_tx_dat, chi_tx_dat and chi_tx_rsp, not
  host_tx_req, chi_tx_req or chi_tx_snp; under the workload most read data
  now leaves through the pickers rather than the fast path, and about 1%
  of cycles still leave the buffer's read port idle;
- the bench's run time: the twelve runs took 41 s in the sign-off
  command's bench check of the CI dry run of b1fb1ba, and 44 to 46 s in
  earlier runs on the loaded machine, over the command's guidance of 40 s
  (a note, not a failure), which slows gatesim and the mutant check. The
  new cases' stimulus was shortened where the faults show early; no
  further case was cut;
- the picker index reads by bank and the bank copies of the remaining
  registered indices in the bank plan are not built;
- the bench reads a CompDBIDResp to an entry that already has its DBID as
  an unexpected response, a reading of the specification listed in the
  testbench's README;
- the lock check is N/A in a clone outside the project's folder; it passes
  in the project's own checkout.

The block is one flat level, so no flat-timing script across levels is needed.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Python 3
with pytest, KLayout for pictures and GDS, rumur for `make model`, EQY with
Yosys for the allocation's equivalence proof, and Icarus Verilog 13 for the
four-state runs.

## Running

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model and unit tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth` | ORFS synthesis to `build/orfs/results/asap7/ptb/base/1_2_yosys.v` (about 30 minutes) |
| `make place` | the own stages from floorplan to detailed placement, one database per stage under `build/pnr/` |
| `make route` | scan stitching, clock tree, repair, a second slew repair at the routed wire load (`8_1_slew`, signal wire RC scaled by `PNR_SIGNAL_RC_SCALE`, with hold repaired after it), global route (`9_1_global_route`, resistance-aware layers at an adjustment of 0.15, and 0.5 on M2 to M5 in any square that `PNR_ROUTE_DERATE` names, none by default), the optional repair on the routed estimate (`9_global_route`, off unless `PNR_GLOBAL_ROUTE_REPAIR=1`), detailed routing on fourteen threads with a snapshot of the database after each pass, the post-route repair on the extraction (`10_1_fix`): by default Vt flavour swaps only (`flow/scripts/vt_repair.tcl` decides them for setup, slew and hold, `flow/scripts/vt_apply.tcl` makes them on the routed database and fails if any net gains or loses its wires), so that no wire changes and `10_2_fix_route` is a copy; `PNR_POST_ROUTE_REPAIR=1` runs the buffering repair and an incremental detailed route instead (the ECO's repair and route steps, with the repair's wire estimate scaled to the extraction unless `ECO_RC_CALIBRATION=0`, and setup repair unless `ECO_REPAIR_SETUP=0`), and `PNR_POST_ROUTE_REPAIR=0` copies the routed database; both route stages take the wires off a net whose pin the router finds no access point for (DRT-1231) and route again, at most `ECO_ROUTE_RETRIES` times, and the buffering repair's route holds back the guides of every net that keeps its wires; fill, final stage and GDS; detailed routing stops on global-route overflow or setup below -50 ps unless `PNR_ROUTE_GATE=0` is given (`make signoff` gives it) |
| `make detail-route-resume` | continues a detailed route that was stopped, from the newest snapshot or routed database under `build/pnr/` (or `PNR_ROUTE_RESUME`), with the wires taken off the nets that its marker report names and the guides of the other nets held back; on the banked layout a continuation costs as much as a new route (run route_incremental) |
| `make route-probe` | a quick global route of one database (`PNR_PROBE_DB`), with its overflow map |
| `make picture` | a picture of one database (`PICTURE_DB`, the final one unless given) with the standard cells coloured by unit and the macros outlined, in `build/pnr/unit_picture.png`; the legend is in the picture and in the command's last lines |
| `make model` | the two Murphi models (outside CI) |
| `tests/eqy/run.sh` | the equivalence proof of the banked allocation against the frozen one (outside CI, about 10 minutes) |
| `make kit-update` | the build-time copy of the kit with the update applied |
| `make eco` | the kit update taken by an ECO on the frozen final database, under `build/eco/`: the banned-cell swap, then by default the Vt repair on the updated kit's extraction with no routing (`ECO_REPAIR_MODE=vt`; it stops if the swap changed any net), or the buffering repair and incremental route (`ECO_REPAIR_MODE=buffer`), fill, final stage and GDS |
| `make check-eco` | the own checks on the ECO layout |
| `make views` | the hand-off views of the frozen and the ECO layout, under `build/views/` |
| `make check-route-gate` | the global route's overflow and setup at SS (`build/pnr/reports/9_global_route.rpt`) against the gate of detailed routing (none and -50 ps), with known misses listed in `ROUTE_GATE_LISTED`; it runs its cases (`make check-route-gate-cases`) first |
| `make signoff` | builds the frozen layout to GDS and the ECO on it, past the gate of detailed routing, then every check of the sign-off command on both (recording runs/signoff.csv) and the own checks, the route gate check first; a layout that is not built fails the checks that read it, and the target fails (make's exit status 2) if any step failed |

The test command is `make ci`.

## Kit update and hand-off views

The kit update bans every xp33 and xp67 drive in LVT, RVT and SLVT and the
SLVT full adders and majority gates, and raises wire capacitance by 8% on
M1 to M3 and by 5% on M4 to M7. `make kit-update` applies it to a copy of
the platform in `build/kit_update/asap7`, with the banned cells marked
dont_use in every Liberty file and the capacitance scaled in both the
extraction rules and the layer RC. The installed kit is never changed.

The frozen design takes the update by an ECO on its final database. The
RTL, the testbench, the constraints and the frozen flow stay as they are,
and `make` still rebuilds the frozen database from them, so a kit update
needs no RTL or test change. `make eco` runs the steps below, each of which
saves its database under `build/eco/`, so a rerun starts from the step
whose script or input changed.

| step | what it does |
|---|---|
| `1_swap` | swaps each banned instance for an allowed cell of the same Liberty function, the same Vt first (a size swap), then another Vt; `reports/1_swap.rpt` lists the replacements by type and count |
| `2_repair` | by default (`ECO_REPAIR_MODE=vt`) extracts with the updated rules and repairs setup at SS, slew at SS and hold at FF and SS by Vt flavour swaps alone, which keep every wire (the frozen flow's post-route repair, run vt_repair); the swap list goes to `reports/2_repair_swaps.txt` and a second session makes the swaps on the swapped database and checks that every net keeps its wires. With `ECO_REPAIR_MODE=buffer` it repairs slew, capacitance and fanout, setup and hold with buffers and sizing, legalizes with every unchanged cell locked, takes the wires off each touched net and routes those nets globally (`global_route -start_incremental` and `-end_incremental`) |
| `3_route` | a copy of the repaired database with `ECO_REPAIR_MODE=vt` (it stops if the swap step changed any net, since those would need routing); with `ECO_REPAIR_MODE=buffer`, the detailed route of the nets without wires |
| `4_fill` | filler cells |
| `6_final` | database, DEF, netlist, SPEF on the updated rules, scan chain trace, timing and tree figures, then the GDS |

The die, the macros, every cell's place, the pins and their order and the
clock tree stay as they are, and the ECO's sign-off configuration holds all
of them against the frozen layout (its frozen check keeps logic, pins, pin
order, outline, placement and the clock tree; placement and the clock tree
were added at this commit and have not yet been judged on an ECO layout).
The Vt repair leaves the clock nets' drivers alone. The buffering repair's
legalization may move a resized cell, so its layout fails the placement
item and is not signed off. In the buffering repair the
clock nets are set dont_touch, so the tree gets no new buffer and keeps
its targets, and its cells may only be resized in place; its setup repair
removes no buffer, because merging two nets' stored global routes stops
the router (GRT-0703).

The buffering repair runs to completion by default. On a layout that cannot close,
bound it with `ECO_SETUP_TNS` (the
share of failing endpoints that setup repair works on, in percent),
`ECO_SETUP_PASSES`, `ECO_HOLD_PASSES`, `ECO_CONGESTION_ITERATIONS` (the
global router's) and `ECO_ROUTE_ITERATIONS` (the detailed router's passes).
The detailed router's first three passes route only the nets without wires
and leave the others alone. Later passes also mend rule markers near the
new wires, which on a layout full of markers means most of the die.

Note that the ECO's steps depend on the frozen `build/pnr/6_final.odb`. To
take a frozen layout copied from another build as it stands, tell make not
to rebuild it:

    make eco views -o build/pnr/6_final.odb -o build/pnr/6_final.gds

`signoff/ptb_eco.toml` judges the ECO layout: the same limits, modes and
settings as `signoff/ptb.toml`, the updated extraction rules at SS, TT and
FF, and a `[frozen]` table that compares the ECO database with the frozen
one for logic, pins, pin order and outline. `make check-eco` runs the own
layout check (banned cells, core_clk insertion and skew at SS on the
updated extraction, SLVT share), the scan shift and the four-state run on
the ECO netlist. `make check-eco-swap` plants banned cells in a copy of the
frozen database and must see the swap replace them, and refuse a cell that
has no allowed master of the same function.

`make views` writes the hand-off views of both layouts, to
`build/views/frozen/` and `build/views/eco/`:

| file | contents |
|---|---|
| `ptb.gds` | the layout |
| `ptb.lef` | abstract LEF (`write_abstract_lef`) |
| `ptb_SS.lib`, `ptb_TT.lib`, `ptb_FF.lib` | timing models, each written in an OpenROAD session of its own with only that corner loaded, from `constraints/views.sdc` |
| `ptb.v`, `ptb_physical.v` | netlist without and with the cells that have no signal pin (taps and fill) |
| `ptb_SS.spef`, `ptb_TT.spef`, `ptb_FF.spef` | parasitics of each corner |
| `ptb_func.sdc`, `ptb_shift.sdc` | the constraints of each mode as read on the routed layout, with the port budgets resolved |
| `ptb_pins.csv` | one row per port with the columns `port,direction,edge,layer,order,x_um,y_um`: edge N, E, S or W (`area` for the supply straps, order 0), order counted from 1 along the edge (west to east on N and S, south to north on E and W), and the pin centre |

Each corner's model comes from a session of its own, because with several
corners loaded every model gets the slow clock-to-output. The views SDC
gives the clock ports no driving cell, which the model would otherwise add
to every arc. ASAP7 has one set of extraction rules, so the three SPEF
files of a layout hold the same extraction: the kit's rules for the frozen
layout and the updated rules for the ECO.
