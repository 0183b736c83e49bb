# Yenisei-PTB

Yenisei-PTB (`ptb`) is the protocol translation bridge between the transaction
layer of the x8 host link (CXL.cache and CXL.mem) and the accelerator's CHI
fabric. It translates opcodes through two writable tables, tracks every
outstanding transaction in a tracker with a partial-tag CAM and generation
tags, keeps requests to one line in order, merges byte-masked partial writes
in a line buffer of eight register-file macros, and drops stale responses.
It is one flat block in ASAP7 with 11 `fakeregfile_128x64` macros, clocked by
core_clk at 943 ps, with AHB-Lite configuration on cfg_clk.

<img src="runs/place_8529.png" width="260" alt="Placement of 8529a13: the lane stack in the middle of the southern data band, the record and byte-valid macros in the north">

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
| synthesized size (logic cells) | at most 150,000 | 1.35e+05 at 96 entries, as the check prints it (147,808 with buffers and ties) | `signoff run --only size` on the synthesis of 8529a13 |
| setup slack at SS after placement | -47 ps or better | -46.8 ps (TNS -1.45 ns) with timing-driven placement and the placement-stage repair on the RTL of 8529a13; -81.2 ps (TNS -13.0 ns) after the clock tree and the repair at both corners on the same placement | place_8529, route_8529 |
| SLVT share of cells | at most 35% | 15.1% at synthesis; 6.5% of the placed cells (12,632 of 195,590) | synth_96, place_8529 |
| banned kit-update cells | none after the ECO | 0 after placement | place_8529 |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 90% (18 of 20) | `signoff run --only design,bench,mutants` on the RTL of commit 8529a13 and the bench of commit 692bcda |
| RTL coverage | 90% of lines and of branches | 99.57% and 99.46%, in CI | the same run, commit 8529a13 |
| CI run time | aim 20 minutes | 18 min 17 s (flow 840 s, beside it function 784 s) | clean-clone CI dry run, commit 8529a13 |
| static IR drop per rail | at most 2% | 0.69% VDD, 1.04% VSS (early estimate, planned power) | ir_estimate_first |
| core_clk insertion delay and skew at SS | at most 350 ps and 80 ps (300 and 60 at freeze) | 344.8 ps and 57.3 ps over the 22,701 registers, placement parasitics, RTL of 8529a13 | route_8529 |
| setup and hold in both modes, DRC, LVS, sign-off IR | the specification's | not measured yet | none |

## What is closed and what is open

At commit 8529a13 and the commit that carries this text. The bench, mutant
and coverage figures come from one `signoff run --only
design,bench,mutants,coverage` on the RTL and bench of 8529a13, and the
placed slack from run place_8529 on the same RTL, and the clock tree and
repair figures from run route_8529 on that placement. The mutant figures
come instead from `signoff run --only design,bench,mutants` on the same RTL
with the bench of 692bcda. The routing figures
come from run route_8c4b and the probes of route_probes, on the placement of
the earlier RTL of 8c4b6c3.

Closed:
- the port list, register map, message flows and ordering rules, with the
  reset lengths, in the interface specification;
- a Python reference model (33 tests) and two Murphi models (`make model`);
- the whole RTL at full size, 11 macros, `TRACKER_ENTRIES` = 96, with the
  link enable of review finding 20 (LINK_CONTROL), the three copy-back snoop
  rules of findings 16 to 18, and synchronous resets driven only by the reset
  synchronizers;
- the testbench: all twelve runs pass, with cases for findings 16 to 20 and
  a bound on a Cmp's wait behind snoop answers (at most four in a row);
- constraints by mode, synthesis, the own stages from floorplan to
  detailed placement (timing-driven by default), scan stitching, and a clock
  tree within the specification's caps (runs cts_split, route_r2,
  route_8c4b and route_8529);
- placed timing: -46.8 ps at SS after timing-driven placement and the
  placement-stage repair on 8529a13 (run place_8529), within the goal of
  -47 ps, with 148 failing endpoints and no banned kit-update cell;
- the project's own checks (`make check-layout`, `check-scan`,
  `check-xprop`, `check-floorplan`), each refusing its bad inputs; `make
  signoff` builds to GDS and runs them after the sign-off command;
- a global-route probe (`make route-probe`) that measures congestion in
  minutes, with an overflow map (`flow/scripts/congestion_map.py`).

Open (each is listed in `signoff/pending` where the sign-off command judges
it):
- timing after the clock tree: -81.2 ps at SS (TNS -13.0 ns) after the tree
  and the repair at both corners on 8529a13 (run route_8529), 34 ps worse
  than after placement. The worst families run from the host snoop head
  into the allocation registers and from the `chi_rx_dat` inputs into the
  beat select and the clock-gate enables behind `chi_rx_dat_valid`. The
  -46.8 ps of place_8529 is one placement; families that no change touched
  moved by 20 to 30 ps between the placements of this round (see its
  record), so the margin is thin;
- routing: every global-route probe overflows, from 186,037 on the
  placement of 8c4b6c3 (run place_8c4b) to 427,628, at the flow's layer
  adjustment of 0.25 (runs route_r1, route_r2, route_probes, place_8c4b and
  route_8c4b). On the repaired database of route_8c4b FastRoute leaves
  206,115 and CUGR, even with the whole capacity (adjustment 0), leaves
  half of the nets with overflow. A die with 28% more area than the
  specification's 50% starting utilization allows still overflows by 86,181
  (route_probes), and thirty congestion iterations on the placement of
  8c4b6c3 removed only 16% of the overflow (156,947 left) while the demand
  rose by 17%. The hot region is where the tracker's 96-way reads and
  broadcasts meet the data path's beat selects north of the lane stack, so
  the netlist needs less wire there; floorplan settings alone do not route
  it. Detailed routing, fill, GDS and the full sign-off run
  have therefore not been run, and RTL freeze is not declared;
- hold: after the tree the repair adds about 19,000 hold buffers (-14.2 ps
  left at FF in route_8529), a quarter of them on scan inputs between chain
  neighbours under different clock gates;
- size: 2.7 times the planned 50,000 cells, under the ceiling;
- mutant survivors: four that no port shows, namely a lane macro's read
  enable, the copy-back checker's mux input for the absent entry 120, a
  DBIDResp to entry 1 (always a FREQ entry), and a hold in entry 50's field
  that no cycle reaches (Yenisei-PTB testbench, section Mutants that no port
  shows);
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
  netlist passes.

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
| `make route` | scan stitching, clock tree, repair, routing, fill and GDS |
| `make route-probe` | a quick global route of one database (`PNR_PROBE_DB`), with its overflow map |
| `make model` | the two Murphi models (outside CI) |
| `make kit-update` | the build-time copy of the kit with the update applied |
| `make signoff` | builds to GDS, then every check of the sign-off command and the own checks |

The test command is `make ci`.
