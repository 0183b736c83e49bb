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
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures name the run that gave them; runs are listed in
[runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| header rate to the fabric | at least 0.98 per cycle | 1.046 | `signoff --only bench`, commit 8529a13 |
| header rate to the host | at least 0.98 per cycle | 1.039 | `signoff --only bench`, commit 8529a13 |
| line-buffer write and read rates | at least 0.98 per cycle | 1.000 and 1.000 | `signoff --only bench`, commit 8529a13 |
| header latency, uncontended | at most 7 cycles | 7 | `signoff --only bench`, commit 8529a13 |
| read data latency, uncontended | at most 5 cycles | 4 | `signoff --only bench`, commit 8529a13 |
| synthesized size (logic cells) | at most 150,000 | 143,639 by the synthesis statistics (158,919 with buffers and ties), not yet by the check; 1.35e+05 as the check printed it for 8529a13 | place_index_copies; `signoff run --only size` on the synthesis of 8529a13 |
| setup slack at SS after placement | -47 ps or better | -48.0 ps (TNS -0.70 ns), 1 ps short of the goal; -106.4 ps before the data pickers' index copies, -21.4 ps before the tracker's index change | place_index_copies, place_indices, place_lane_row |
| SLVT share of cells | at most 35% | 15.1% at synthesis of 79090f6; 4.7% of the placed cells (9,268 of 198,948) | synth_96, place_index_copies |
| banned kit-update cells | none after the ECO | 0 after placement | place_index_copies |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 95% (19 of 20) | clean-clone CI dry run, commit 91b2693 |
| RTL coverage | 90% of lines and of branches | 99.56% and 99.32%, in CI | the same run |
| CI run time | aim 20 minutes | about 17 minutes (flow 821 s, beside it function 687 s), while a detailed route ran beside it | the same run |
| static IR drop per rail | at most 2% | 0.73% VDD, 1.03% VSS (early estimate, planned power, lane row) | place_lane_row |
| core_clk insertion delay and skew at SS | at most 350 ps and 80 ps (300 and 60 at freeze) | 327.3 ps and 53.8 ps over the 22,683 registers with the lanes in one row (355.5 and 68.8 ps with the stack on the same netlist), placement parasitics | place_lane_row |
| global-route overflow, DRC | none | 25,490 of global-route overflow and 177,947 router violations after three detailed-route passes on the RTL of 2464013 (194,662 and 551,093 on the lane stack); 54,847 in the probe of the current placement | route_indices, clean_a6d25e4, place_index_copies |
| setup and hold at SS and FF (func) | the specification's | -780.4 ps setup (TNS -1,132 ns), -77.4 ps hold at FF, on the final stage's own extraction of a layout that is not routed clean (-805.0 ps and -53.2 ps in route_first_pass) | route_indices, route_first_pass |
| core_clk insertion and skew after routing | at most 350 ps and 80 ps | 470.2 ps and 122.0 ps by the final stage's report, clock nets routed without their rule (443.2 ps and 98.1 ps by `make check-layout` in route_first_pass) | route_indices, route_first_pass |
| LVS | no open, short or port miss | 1,892 shorts (`signoff run --only lvs`); 1,734 in route_first_pass | route_indices, route_first_pass |
| DRC | no marker beyond a stock block's | 8,262 markers in 16 rules over the sampled fifth of the die (`signoff run --only drc`); 20,326 in 19 rules in route_first_pass | route_indices, route_first_pass |
| sign-off slack, both modes, SS, TT and FF | not negative | 16 of 45 items fail: setup in func -805 ps at SS, hold in func -53 ps at FF, hold in shift -244 ps at SS, removal of `core_rst_n` in shift -45 ps | route_first_pass |
| shift-mode hold at SS after repair (own STA, placement parasitics, not the sign-off command) | not negative | +20.6 ps with the cfg_clk tree delayed to the core_clk mean and the resets timed in the flow SDC (-186.3 ps before) | shift_balance |
| routing check, power and IR at sign-off | the specification's | not finished when this text was written (see the run record) | route_first_pass |

## What is closed and what is open

At commit 91b2693 and the commit that carries this text. The RTL is that of
91b2693: the RTL of 8529a13 with the tracker's picks and beat selects
carried as indices, five kind flags in each entry, and four copies of the
data pickers' index. The bench, mutant, coverage and CI figures come from a
clean-clone CI dry run of 91b2693, the
placed figures from run place_index_copies (lanes in one row, flow of
0b8b1ec),
and the routing and sign-off figures from runs route_first_pass and
clean_a6d25e4 on the RTL of 8529a13 with the lane stack, and from run
route_indices on the RTL of 2464013 with the lanes in one row.

Closed:
- the port list, register map, message flows and ordering rules, with the
  reset lengths, in the interface specification;
- a Python reference model (33 tests) and two Murphi models (`make model`);
- the whole RTL at full size, 11 macros, `TRACKER_ENTRIES` = 96, with the
  link enable of review finding 20 (LINK_CONTROL), the three copy-back snoop
  rules of findings 16 to 18, and synchronous resets driven only by the reset
  synchronizers;
- the testbench: all twelve runs pass, with cases for findings 16 to 20, a
  bound on a Cmp's wait behind snoop answers, unexpected responses in every
  entry, and the read-data limit applied to the fabric's CompData too;
- constraints by mode, synthesis, the own stages from floorplan to GDS
  (`make route` runs scan stitching, the clock tree, repair, global and
  detailed routing, fill, the final database and the GDS), and a clock tree
  within the specification's caps (runs cts_split, route_8c4b, route_8529);
- placed timing of the RTL of 8529a13: -46.8 ps at SS with the lane stack
  (run place_8529) and -21.4 ps with the lanes in one row (run
  place_lane_row), within the goal of -47 ps, with no banned kit-update
  cell (the current RTL is listed under open);
- the sign-off command's structure, equivalence, crossings, placement, grid
  and gate-level simulation checks pass on the layout of route_first_pass,
  and its macros check on that run's global-route database (see its
  record); its rtl check passes on the synthesis of b42e181 (run
  synth_names);
- the project's own checks (`make check-layout`, `check-scan`,
  `check-xprop`, `check-floorplan`), each refusing its bad inputs; `make
  signoff` builds to GDS and runs them after the sign-off command;
- a global-route probe (`make route-probe`) that measures congestion in
  minutes, with an overflow map by 10 um column
  (`flow/scripts/congestion_map.py`).

Open (each is listed in `signoff/pending` where the sign-off command judges
it):
- routing: the netlist does not yet route at the specification's starting
  utilization of 50%. The first pass to GDS (run route_first_pass) left
  187,718 of global-route overflow and 545,923 violations after two
  detailed-route passes; the clean-checkout run of a6d25e4 (clean_a6d25e4)
  gave 194,662 and 551,093 on the same RTL. Three kinds of attempt missed
  the target on that netlist: placement settings and a 28% larger die
  (route_probes), thirty congestion iterations (route_probes), and routing
  channels through the lane stack (place_lane_channels). Two changes then
  took the probe's overflow down: the lanes in one row on the south strip
  (place_lane_row, 177,894 to 129,601) and the tracker's picks and beat
  selects carried as 7-bit indices (place_indices, 129,601 to 41,573). What
  remains lies in the middle of the die, where the tracker's 96-way reads
  meet. A second pass to GDS of the RTL of 2464013 (run route_indices)
  left 25,490 of global-route overflow and 177,947 router violations after
  three passes, against 194,662 and 551,093 on the lane stack, so it is
  still not routed. A bank structure of the entries with a two-level pick
  would take more wire out, and it needs a design review. RTL freeze is
  therefore not declared;
- placed timing: the index reads put seven mux levels and a wide fan-out
  of the held index on the data-commit path, so the placed WNS went from
  -21.4 ps to -106.4 ps (run place_indices). Four copies of the data
  pickers' index brought it to -48.0 ps (run place_index_copies), 1 ps
  short of the goal of -47 ps, with the worst path now in the allocation
  logic;
- the clean-checkout `make signoff` of a6d25e4 stopped in the final stage,
  because the tree builder had left one split clock gate without a clock
  (three registers unclocked). Commit 0b8b1ec reconnects such a gate; no
  clean-checkout run has yet reached GDS or the sign-off command;
- the clock nets of route_first_pass are routed without the double width
  and spacing rule: the global router drops the rule from congested nets a
  few at a time and restarts, which did not end in 35 minutes, so the pass
  took it off every clock net (`PNR_CLOCK_NDR_NETS=none` at global route);
- timing after the clock tree: -81.2 ps at SS (TNS -13.0 ns) after the tree
  and the repair at both corners on 8529a13 (run route_8529), and -551.4 ps
  (TNS -453 ns) at global route because of the router's detours. The worst
  families after the tree run from the host snoop head into the allocation
  registers and from the `chi_rx_dat` inputs into the beat select and the
  clock-gate enables behind `chi_rx_dat_valid`;
- hold: after the tree the repair adds about 19,000 hold buffers (-14.2 ps
  left at FF in route_8529), a quarter of them on scan inputs between chain
  neighbours under different clock gates;
- size: 143,233 logic cells by the synthesis statistics, 2.9 times the
  planned 50,000 cells and 4.5% under the ceiling;
- synthesis: the ABC step inside Yosys's `synth` still runs although the
  flow's settings ask for `-noabc` (run synth_names), and the records of the
  earlier syntheses name `-noabc -nofsm` as if both had been applied;
- mutant survivors: two of the thirty and one of the control twenty in the
  CI dry run of 91b2693, each one that no port shows: a lane macro's read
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
- the four-state simulation of the RTL fails because Icarus 13 rejects the
  tracker (listed in `signoff/pending`); the same check on the synthesized
  netlist passes;
- the sign-off command's own judgement of the first pass: rtl fails on the
  names of that synthesis (fixed since, run synth_names), lvs finds 1,734
  shorts, drc 20,326 markers in 19 rules, slack fails 16 of 45 items
  (among them hold in shift mode, -244 ps at SS, which the flow's repair
  did not see then), and the checks that had not finished when this text
  was written are named in the record of route_first_pass. The first pass
  was built stage by stage from the databases of route_8529;
- shift mode: the flow now delays the cfg_clk tree to the core_clk mean and
  times the resets for hold (run shift_balance), which met shift-mode hold
  at SS in the project's own reading after repair (+20.6 ps). The sign-off
  command has not judged it yet, and shift mode at FF was not read;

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
| `make route` | scan stitching, clock tree, repair, routing, fill and GDS; detailed routing stops on global-route overflow unless `PNR_ROUTE_GATE=0` is given (with `PNR_ROUTE_ITERATIONS`, `PNR_CLOCK_NDR_NETS=none` and `PNR_GLOBAL_ROUTE_REPAIR=0`, as run route_first_pass used them) |
| `make route-probe` | a quick global route of one database (`PNR_PROBE_DB`), with its overflow map |
| `make model` | the two Murphi models (outside CI) |
| `make kit-update` | the build-time copy of the kit with the update applied |
| `make signoff` | builds to GDS, then every check of the sign-off command and the own checks |

The test command is `make ci`.
