# Yenisei-PTB

Yenisei-PTB (`ptb`) is the protocol translation bridge between the transaction
layer of the x8 host link (CXL.cache and CXL.mem) and the accelerator's CHI
fabric. It translates opcodes through two writable tables, tracks every
outstanding transaction in a tracker with a partial-tag CAM and generation
tags, keeps requests to one line in order, merges byte-masked partial writes
in a line buffer of eight register-file macros, and drops stale responses.
It is one flat block in ASAP7 with 11 `fakeregfile_128x64` macros, clocked by
core_clk at 943 ps, with AHB-Lite configuration on cfg_clk.

<img src="runs/place_index_copies.png" width="260" alt="Placement of run place_index_copies: the eight lane macros in one row above the south strip, the record and byte-valid macros in the north">

The block is not signed off: its netlist does not yet route at the
specification's starting utilization (see below).

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, flows, ordering, resets) and [doc/plan.rst](doc/plan.rst) (the
design, floorplan, clocking, budgets and sizing). The review table is
[doc/design_review.rst](doc/design_review.rst). The planned change of the
tracker's entries into four banks, reviewed and built so far only in its
allocation searches, L2 encodes and bank copies of some indices, is
[doc/tracker_banks.rst](doc/tracker_banks.rst).

## Targets and results

Figures name the run that gave them; runs are listed in
[runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| header rate to the fabric | at least 0.98 per cycle | 1.046 | `signoff --only bench` in the clean-clone CI dry run of c0479a0 (RTL of 39bdfd6) |
| header rate to the host | at least 0.98 per cycle | 1.039 | `signoff --only bench` in the clean-clone CI dry run of c0479a0 (RTL of 39bdfd6) |
| line-buffer write and read rates | at least 0.98 per cycle | 1.000 and 1.000 | `signoff --only bench` in the clean-clone CI dry run of c0479a0 (RTL of 39bdfd6) |
| header latency, uncontended | at most 7 cycles | 7 | `signoff --only bench` in the clean-clone CI dry run of c0479a0 (RTL of 39bdfd6) |
| read data latency, uncontended | at most 5 cycles | 4 | `signoff --only bench` in the clean-clone CI dry run of c0479a0 (RTL of 39bdfd6) |
| synthesized size (logic cells) | planned 150,000, at most 1.5 times that | 143,036 by the synthesis statistics at the frozen RTL (158,372 with buffers, ties and macros); the size check passes on the RTL of 91b2693, where its figure line reads `synth_cells=1.5891e+05` | CI dry run of c0479a0, clean_8023950 |
| setup slack at SS after placement | -47 ps or better | -46.6 ps (TNS -0.84 ns) with placement for routability, the flow's default since 56b3008; -48.0 ps (TNS -0.70 ns) without it on the same RTL | place_routability, place_index_copies |
| SLVT share of cells | at most 35% | 15.1% at synthesis of 79090f6; 4.5% of the placed cells (9,131 of 202,944) | synth_96, place_routability |
| banned kit-update cells | none after the ECO | 0 after placement; 0 in the final layout of clean_8023950, so the ECO's swap replaced none | place_routability, eco_first |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30, one more proved equivalent) and 95% (19 of 20) | clean-clone CI dry run of c0479a0 |
| RTL coverage | 90% of lines and of branches | 99.63% and 99.46%, in CI | the same run |
| CI run time | aim 20 minutes | 19 minutes 14 s (flow 937 s, beside it function 846 s); 17 minutes 51 s for 3911263, with the sign-off command of clean_8023950 on the machine | the same run |
| static IR drop per rail | at most 2% | 2.56% VDD, 3.05% VSS by the sign-off command at 190.0 mW, a figure that counted the register files twice and fed VDD from the bump points of an earlier outline; 2.02% and 2.38% at the layout's 146.0 mW with the freeze outline's feed points, and 1.70% and 1.63% with the grid designed from that map, on a copy of the same layout | clean_8023950, grid_from_ir |
| core_clk insertion delay and skew at SS after the tree | at most 350 ps and 80 ps (300 and 60 at freeze) | 335.0 ps and 60.1 ps over 21,948 registers, placement parasitics; 343.5 ps and 65.7 ps with placement for routability | clean_8023950, route_routability |
| global-route overflow, DRC | none | 8,616 of global-route overflow after the tree with placement for routability (3,172 with thirty congestion iterations, at setup -1,786 ps), 144,231 router violations after one pass; 35,110 and 192,071 after two passes with the placement before, on the same RTL | route_routability, route_iterations, clean_8023950 |
| setup and hold at SS and FF (func) | the specification's | -1,027.8 ps setup (TNS -1,377 ns), -62.0 ps hold at FF, by the sign-off command on a layout that is not routed clean; -481.9 ps and -21.9 ps by the final stage after one router pass of the routability placement | clean_8023950, route_routability |
| core_clk insertion and skew after routing | at most 350 ps and 80 ps | 510.3 ps and 152.9 ps by `make check-layout`, clock nets routed without their rule; 384.5 ps and 94.5 ps by the final stage after one router pass of the routability placement | clean_8023950, route_routability |
| LVS | no open, short or port miss | 2,017 shorts; 5,474 after one router pass of the routability placement | clean_8023950, route_routability |
| DRC | no marker beyond a stock block's | 9,082 markers in 16 rules over the sampled fifth of the die; 3,388 in 19 rules after one router pass of the routability placement | clean_8023950, route_routability |
| sign-off slack, both modes, SS, TT and FF | not negative | 14 of 45 items fail: setup in func -1,027.8 ps at SS, hold in func -62.0 ps at FF, hold in shift -125.2 ps at FF and -90.2 ps at SS, removal of `core_rst_n` in shift -16.1 ps at FF | clean_8023950 |
| shift-mode hold | not negative | -90.2 ps at SS (36 endpoints) and -125.2 ps at FF (1,656) by the sign-off command on the routed layout, the worst from the AHB request toggle and request registers (cfg_clk) into core_clk registers, which the flow SDC gave no hold check until c0479a0 (-244 ps in route_first_pass, before the cfg_clk tree was delayed to the core_clk mean); -20.9 ps before and +10.0 ps after the repair with that check, in the project's own STA of shift mode on the repaired database of route_routability | clean_8023950, shift_crossings |
| routing check and power at sign-off | the specification's | routing fails 38 of 42 items (45,214 shorts, 117,724 rule markers in 37 rules, no open); power passes at 190.0 mW | clean_8023950 |
| the whole sign-off command, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; routing fails, and sdc fails only on its pending row, since removed; ir, drc, lvs, slack, clocks and electrical are open (listed in `signoff/pending`); lock, frozen, antenna, rebuilt, levels, faults and record are N/A | clean_8023950 |

## What is closed and what is open

At the commit that carries this text. The RTL is frozen at 39bdfd6: the RTL
of 91b2693 (the tracker's picks and beat selects carried as indices, five
kind flags in each entry, four copies of the data pickers' index) with the
copy-back check's wait for its buffered answer (run snoop_order). The
bench, mutant, coverage and CI figures come from a clean-clone CI dry run
of c0479a0. Every layout figure comes from the RTL of 91b2693, which
differs from the frozen RTL only by that wait: the placed figures from run
place_routability, the figures after the tree and at global route from
runs route_routability, route_iterations and clean_8023950, and the routed
and sign-off figures from run clean_8023950, the clean-checkout `make
signoff` of 8023950 (placed at a density of 0.62, before placement for
routability became the default) with its complete sign-off run on the
configuration of 79a8588.

Closed:
- RTL freeze: the RTL of 39bdfd6, `TRACKER_ENTRIES` = 96, 158,372 cells
  after synthesis and a die of 189.540 x 265.410 um (50,306 um2), as
  doc/plan.rst (section RTL freeze) gives them. From here on an RTL change
  needs a reason from a report, a review finding or a failing test;
- the port list, register map, message flows and ordering rules, with the
  reset lengths, in the interface specification;
- a Python reference model (33 tests) and two Murphi models (`make model`);
- the whole RTL at full size, 11 macros, `TRACKER_ENTRIES` = 96, with the
  link enable of review finding 20 (LINK_CONTROL), the three copy-back snoop
  rules of findings 16 to 18, and synchronous resets driven only by the reset
  synchronizers;
- the order of buffered snoop answers: the answers of one copy-back line
  could leave out of arrival order behind a `host_tx_rsp` stall or a burst
  of other answers (665 of 2,100 cases of the new run `snoop_order` on the
  RTL of 91b2693). The copy-back check now waits for its last buffered
  answer to commit, and all cases pass (run snoop_order);
- the testbench: all twelve runs pass, with cases for findings 16 to 20, a
  bound on a Cmp's wait behind snoop answers, unexpected responses in every
  entry, the read-data limit applied to the fabric's CompData too, and 546
  cases of `snoop_order` at the start of `backpressure`;
- constraints by mode, synthesis, the own stages from floorplan to GDS
  (`make route` runs scan stitching, the clock tree, repair, global and
  detailed routing, fill, the final database and the GDS), and a clock tree
  within the specification's caps after repair (335.0 ps and 60.1 ps in
  clean_8023950, 343.5 ps and 65.7 ps in route_routability);
- placed timing of the RTL of 91b2693: -46.6 ps at SS (run
  place_routability), within the goal of -47 ps, with no banned kit-update
  cell;
- hold after the tree: the repair runs until every endpoint meets its
  margin (+8.4 ps at FF in clean_8023950, +9.8 ps in route_routability,
  about 20,700 buffers; run hold_passes);
- a clean-checkout `make signoff` that reaches GDS and a complete run of the
  sign-off command in both modes at every corner, with every check
  reporting (run clean_8023950). Its figures are in `runs/signoff.csv`
  (`--record`) and each miss is in `signoff/pending`;
- the sdc check: it passes all 23 items since the scan ports have a
  functional port budget (79a8588);
- the project's own checks (`make check-layout`, `check-scan`,
  `check-xprop`, `check-floorplan`), each refusing its bad inputs; `make
  signoff` builds to GDS and runs them after the sign-off command;
- a global-route probe (`make route-probe`) that measures congestion in
  minutes, with an overflow map by 10 um column
  (`flow/scripts/congestion_map.py`), and a trace of the nets in a
  congested region (`flow/scripts/congestion_nets.tcl`);
- the plan of the tracker's entries in four banks with two-level picks
  (doc/tracker_banks.rst) and its review (findings 24 to 27 of the design
  review). Its allocation searches are built and proved equivalent to the
  frozen allocation by EQY (`tests/eqy/run.sh`), and its L2 encodes and
  bank copies of the completion indices, the link values and six strobe
  indices are built. The banked pickers and reads are not.

Open (each is listed in `signoff/pending` where the sign-off command judges
it):
- routing: the netlist does not yet route at the specification's starting
  utilization of 50%. Three kinds of attempt missed the target on the lane
  stack: placement settings and a 28% larger die (route_probes), thirty
  congestion iterations (route_probes), and routing channels through the
  lane stack (place_lane_channels). Three changes then took the overflow
  down: the lanes in one row on the south strip (place_lane_row), the
  tracker's picks and beat selects carried as 7-bit indices
  (place_indices), and placement for routability (place_routability, probe
  54,847 to 10,299). After the tree and repair the global route of the
  routability placement leaves 8,616 (route_routability), against 35,110
  for the placement before on the same netlist (clean_8023950). Thirty
  congestion iterations take it to 3,172, but only by detours that cost
  1.5 ns of setup (route_iterations). What is left lies in one band across
  the west two thirds of the die, and the nets in it are the tracker's own
  (run tracker_band). The bank structure of doc/tracker_banks.rst is the
  next step, an RTL change that this report and its review allow under the
  freeze rule;
- the layout of clean_8023950 is not routed clean. The sign-off command
  finds 45,214 shorts and 117,724 rule markers in 37 rules in the routing
  check (no open), 2,017 shorts in LVS and 9,082 DRC markers in 16 rules
  beyond a stock block's. Setup is -1,027.8 ps at SS, hold -62.0 ps in func
  at FF, slew is over the limit on 15,913 pins at SS, and clock slew at TT
  reaches 104.5 ps against 60 ps, because nets and clock nets detour around
  the congested middle;
- hold in shift mode: -125.2 ps at FF and -90.2 ps at SS by the sign-off
  command, worst on paths from cfg_clk registers (the AHB request toggle and
  request registers) into core_clk registers. Outside shift the two clocks
  are unrelated, so the flow SDC gave those paths no hold check, and the
  repair did not see them. The flow SDC now gives them a minimum delay of 0
  each way, which is the hold check of one edge. On the repaired database
  of route_routability the repair then took shift-mode hold from -20.9 ps
  to +10.0 ps with 22 buffers (run shift_crossings). It has not run in a
  full flow yet, and most of the routed misses come from the clock trees'
  detours;
- static IR drop: 2.56% on VDD and 3.05% on VSS against 2%, at a workload
  power of 190.0 mW, nearly twice the planned 100 mW. The command's macro
  power figure is 108.3 mW, against the plan's 44 mW; how it is made up was
  not analysed, and the grid was not changed for it;
- the clock nets are routed without the double width and spacing rule:
  with overflow left, the global router drops the rule a few nets at a time
  and restarts its iterations, with every clock net ruled and with the 159
  trunk nets only (run clock_rule_probe), so the passes take the rule off
  every clock net (`PNR_CLOCK_NDR_NETS=none` at global route);
- timing after the tree: -94.7 ps (TNS -9.6 ns) at SS after repair in
  clean_8023950 and -80.5 ps (TNS -7.2 ns) in route_routability, in the
  allocation candidates' ranking, and -275 to -710 ps at global route
  because of the router's detours;
- hold buffers: about 6,490 of the repair's buffers sit between chain
  neighbours on different clock branches (run hold_passes). Ordering the
  chains by clock branch would remove most of them, at the cost of longer
  chains;
- size: the planned 50,000 cells of the first plan were an estimate made
  before the RTL existed. The planned size is now 150,000 cells, from the
  frozen synthesis (143,036 logic cells at `TRACKER_ENTRIES` = 96, most of
  them the tracker's 96 entries and its 96-way picks, reads and searches;
  Yenisei-PTB plan, section RTL freeze). The size check passes, with
  1.5891e+05 cells as it counts them on the RTL of 91b2693, in
  clean_8023950;
- no layout of the frozen RTL has been made yet. Its only change, the
  copy-back check's wait, is one flop and a 7-bit compare;
- mutant survivors: two of the thirty and one of the control twenty in the
  CI dry run of c0479a0, each one that no port shows: a lane macro's read
  enable, the copy-back checker's mux input for the absent entry 120, and a
  DBIDResp to entry 1, which is always a FREQ entry (Yenisei-PTB testbench,
  section Mutants that no port shows);
- the bench reads the 5-cycle read-data limit as binding on the fabric's
  CompData too, and a CompDBIDResp to an entry that already has its DBID as
  an unexpected response; both are readings of the specification, listed
  in the testbench's README;
- the pickers that hold their pick rely on an argument, not a bench case:
  the wants that they hold end only with the entry's own commit. No bench
  run withdraws a held pick. The pickers of one channel now also keep their
  pick while the channel is closed, on the same argument;
- the allocation search's new ranking was compared with the previous logic
  only in a scratch simulation of the bench's tests (about 330,000 cycles,
  no mismatch), not by a proof, and the bench does not check which pair a
  128-byte request takes while a host header claims a shared entry;
- the wait of the copy-back check was not measured under the workload mix,
  and the full `snoop_order` sweep (2,100 cases, about 60 s) runs only by
  hand, since the sign-off command allows twelve bench runs of 40 s;
- the project's own checks on the layout of clean_8023950: the scan shift
  through all 25 chains, the four-state netlist simulation, the floorplan
  check and the SLVT and banned-cell counts pass; core_clk insertion
  (510.3 ps) and skew (152.9 ps) fail, and the clock-path slew is not
  measured because neither SDC sets a clock-path limit;
- the lock check is N/A in a clone outside the project's folder, so the
  clean-checkout run did not compare it; it passes in the project's own
  checkout;
- the kit-update ECO (`make eco`) has not reached a routed database. On the
  layout of clean_8023950 the swap found no banned cell and the repair
  ran, but the incremental global route of its 14,901 touched nets took 62
  minutes with three congestion iterations, because every route crosses
  the overflowing middle of the die, and the detailed route was stopped in
  its first pass at 16.8 GB (run eco_first). The ECO's views, its sign-off run and
  `make check-eco` wait for that route. The hand-off views of the frozen
  layout are written (`make views-frozen`).

The block is one flat level, so no flat-timing script across levels is needed.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Python 3
with pytest, KLayout for pictures and GDS, and rumur for `make model`.

## Running

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model and unit tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth` | ORFS synthesis to `build/orfs/results/asap7/ptb/base/1_2_yosys.v` (about 30 minutes) |
| `make place` | the own stages from floorplan to detailed placement, one database per stage under `build/pnr/` |
| `make route` | scan stitching, clock tree, repair, routing, fill and GDS; detailed routing stops on global-route overflow unless `PNR_ROUTE_GATE=0` is given (with `PNR_ROUTE_ITERATIONS`, `PNR_CLOCK_NDR_NETS=none` and `PNR_GLOBAL_ROUTE_REPAIR=0`, as run clean_8023950 used them) |
| `make route-probe` | a quick global route of one database (`PNR_PROBE_DB`), with its overflow map |
| `make picture` | a picture of one database (`PICTURE_DB`, the final one unless given) with the standard cells coloured by unit and the macros outlined, in `build/pnr/unit_picture.png`; the legend is in the picture and in the command's last lines |
| `make model` | the two Murphi models (outside CI) |
| `make kit-update` | the build-time copy of the kit with the update applied |
| `make eco` | the kit update taken by an ECO on the frozen final database, under `build/eco/` |
| `make check-eco` | the own checks on the ECO layout |
| `make views` | the hand-off views of the frozen and the ECO layout, under `build/views/` |
| `make signoff` | builds the frozen layout to GDS and the ECO on it, then every check of the sign-off command and the own checks on both |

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
| `2_repair` | extracts with the updated rules, repairs slew, capacitance and fanout, setup at SS and hold at SS and FF, legalizes with every unchanged cell locked, takes the wires off each touched net and routes those nets globally (`global_route -start_incremental` and `-end_incremental`) |
| `3_route` | detailed route of the nets without wires |
| `4_fill` | filler cells |
| `6_final` | database, DEF, netlist, SPEF on the updated rules, scan chain trace, timing and tree figures, then the GDS |

The die, the macros, the pins and their order stay where they are. The
clock nets are set dont_touch during the repair, so the tree gets no new
buffer and keeps its targets, and its cells may only be resized in place.
Setup repair removes no buffer, because merging two nets' stored global
routes stops the router (GRT-0703).

The repair runs to completion by default. On a layout that cannot close,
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
