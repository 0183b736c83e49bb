# Yenisei-PTB

Yenisei-PTB (`ptb`) is the protocol translation bridge between the transaction
layer of the x8 host link (CXL.cache and CXL.mem) and the accelerator's CHI
fabric. It translates opcodes through two writable tables, tracks every
outstanding transaction in a tracker with a partial-tag CAM and generation
tags, keeps requests to one line in order, merges byte-masked partial writes
in a line buffer of eight register-file macros, and drops stale responses.
It is one flat block in ASAP7 with 11 `fakeregfile_128x64` macros, clocked by
core_clk at 943 ps, with AHB-Lite configuration on cfg_clk.

<img src="runs/place_96.png" width="260" alt="First placed layout: lane macros on the center line of the southern data band, control macros in the north">

The specification is [doc/interface.rst](doc/interface.rst) (ports,
registers, flows, ordering, resets) and [doc/plan.rst](doc/plan.rst) (the
design, floorplan, clocking, budgets and sizing). The review table is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures name the run that gave them; runs are listed in
[runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| header rate to the fabric | at least 0.98 per cycle | 1.000 | `signoff --only bench`, commit b57f768 |
| header rate to the host | at least 0.98 per cycle | 1.000 | `signoff --only bench`, commit b57f768 |
| line-buffer write and read rates | at least 0.98 per cycle | 1.000 and 1.000 | `signoff --only bench`, commit b57f768 |
| header latency, uncontended | at most 7 cycles | 7 | `signoff --only bench`, commit b57f768 |
| read data latency, uncontended | at most 5 cycles | 4 | `signoff --only bench`, commit b57f768 |
| synthesized size (logic cells) | at most 150,000 | 127,950 at 96 entries (141,908 with buffers and ties) | `signoff run --only size` on the synthesis of b57f768 |
| setup slack at SS after placement | -47 ps or better | -438 ps with the placement-stage repair on the RTL of b57f768 (the RTL before it read -778 ps) | place_1058, place_repair |
| SLVT share of cells | at most 35% | 15.1% at synthesis | synth_96 |
| banned kit-update cells | none after the ECO | 4 (MAJx2) after placement | place_first |
| mutants caught | 85% of 30, 70% of 20 | 93% (28 of 30) and 90% (18 of 20) | `signoff run --only lock,design,bench,mutants,coverage` on the RTL and bench of commit b57f768 |
| RTL coverage | 90% of lines and of branches | 99.57% and 99.56%, in CI | the same run, commit b57f768 |
| CI run time | aim 20 minutes | 26 min 56 s | CI dry run, commit 99f6d83 |
| static IR drop per rail | at most 2% | 0.69% VDD, 1.04% VSS (early estimate, planned power) | ir_estimate_first |
| core_clk insertion delay and skew at SS | at most 350 ps and 80 ps (300 and 60 at freeze) | 324 ps and 52 ps over the registers (328 ps and 56 ps with the register files), placement parasitics, landed RTL of 3b04262 | cts_split (run g3) |
| setup and hold in both modes, DRC, LVS, sign-off IR | the specification's | not measured yet | none |

## What is closed and what is open

At commit b57f768 and the commit that carries this text. The bench, mutant
and coverage figures come from one `signoff run --only
lock,design,bench,mutants,coverage` on the RTL and bench of b57f768.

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
  detailed placement, scan stitching, and a clock tree within the
  specification's caps on the landed RTL (run cts_split);
- the project's own checks (`make check-layout`, `check-scan`,
  `check-xprop`, `check-floorplan`), each refusing its bad inputs; `make
  signoff` builds to GDS and runs them after the sign-off command.

Open (each is listed in `signoff/pending` where the sign-off command judges
it):
- placed timing: -438 ps at SS on this RTL with the placement-stage repair
  (run place_1058, 141,908 cells). The goal is -47 ps;
- size: 2.6 to 2.8 times the planned 50,000 cells, under the ceiling;
- mutant survivors: an output queue's count compare and a lane's read enable
  (no port shows them), the fast CompData path (latency only) and entry 50's
  hold of its RspIFwdM code;
- hold: on the landed RTL the repair after the tree added about 16,500 hold
  buffers and left -12.9 ps at FF, because repair will not add delay where
  setup already fails;
- routing: global routing of the landed RTL overflowed and had not ended
  when stopped (the router dropping the clock rule from congested clock nets
  a batch at a time); detailed routing, fill, GDS and the full sign-off run
  have not been run on any netlist of this size, and RTL freeze is not
  declared;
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
| `make model` | the two Murphi models (outside CI) |
| `make kit-update` | the build-time copy of the kit with the update applied |
| `make signoff` | builds to GDS, then every check of the sign-off command and the own checks |

The test command is `make ci`.
