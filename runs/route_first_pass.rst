First pass to GDS on 8529a13
============================

The repaired database of run route_8529 (the placement of place_8529, scan
stitching, the clock tree and the repair at both corners, RTL of 8529a13)
was taken through global routing, detailed routing, fill, the final stage
and GDS, although global routing overflows. The detailed router ran past
the gate (``PNR_ROUTE_GATE=0``) for one pass, so that the layout can be
judged by the sign-off command and every miss known by class. The layout is
not routable as it stands, and this run does not change that.

Global route
------------

``make global-route PNR_CONGESTION_ITERATIONS=3 PNR_CLOCK_NDR_NETS=none
PNR_GLOBAL_ROUTE_REPAIR=0 PNR_THREADS=8``, adjustment 0.25, signals on M2
to M7. Three earlier starts of the same stage were stopped:

* With the clock rule (double width and spacing on M5 to M7) on all 3,232
  clock nets, the router dropped it from congested nets a few dozen at a
  time and started its iterations again (GRT-0273), 725 nets in 30
  minutes.
* With the rule on the 713 nets that drive a clock buffer or gate, and then
  on the 155 nets that drive only clock buffers, the same loop dropped 78
  of the 155 in 35 minutes, slowing down as it went.
* With the rule off every clock net, the route took 4 min 54 s, but the
  repair after it (repair_design on the global-route parasitics) had not
  finished its first report line after 40 minutes on the detoured wires,
  and was stopped. ``PNR_GLOBAL_ROUTE_REPAIR=0`` now keeps the routed
  database unrepaired.

So the clock nets of this layout are routed without their non-default rule,
and the specification's clock wiring rule is not met. On a netlist that
routes, the router would keep the rule, since it drops it only for
congestion.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1144876        790190           69.02%            14 /  2 / 59831
  M3             1610671       1204724           74.80%             2 / 12 / 42804
  M4             1235916        896801           72.56%             9 /  1 / 46802
  M5             1214258        838383           69.04%             1 /  7 / 14658
  M6              810468        545880           67.35%             6 /  2 / 16022
  M7              817494        417223           51.04%             1 /  7 / 7601
  Total          6833683       4693201           68.68%            33 / 31 / 187718
  [INFO GRT-0018] Total wirelength: 3168425 um
  routed        overflow 187718; setup WNS   -551.4 ps, TNS  -453160.3 ps (SS); hold WNS   -14.9 ps (SS),   -39.8 ps (FF)

The slack at global route is 470 ps worse than after the tree (-81.2 ps),
because the router's detours lengthen the nets in the hot region.

The overflow map of the global route (``flow/scripts/congestion_map.py``
on the router's report, which lists 20,000 gcells with 86,738 of the
overflow) puts the worst of it north of the lane stack, where the tracker
meets the data path, and in the lane stack's column:

.. image:: route_first_pass_congestion.png
   :width: 150

::

  x (um)  horizontal  vertical  mean horizontal capacity
      70        1199       709     21.2
      80        8315      2303     12.7
      90       17296      5814     10.6
     100        8731      7395     18.4
     110        6024      8160     22.3
     120        5542      5672     22.1
     130        3075      2548     21.6

Over the lane macros, which obstruct M1 to M4, only M6 carries west-east
wires, so the listed gcells there offer about a half of the horizontal
capacity of the rest of the die. Routing channels between the lane rows
were tried on the same netlist and made the overflow worse (run
place_lane_channels).

Detailed route
--------------

``make detail-route PNR_ROUTE_GATE=0 PNR_ROUTE_ITERATIONS=1
PNR_ROUTE_THREADS=12``. The router's end iteration of 1 gives two passes
(0 and 1). They took 1 h 25 min of wall time at a peak of 35.6 GB, and
left every net with wires but 545,923 violations::

  [INFO DRT-0199]   Number of violations = 657662.      (after pass 0)
  [INFO DRT-0199]   Number of violations = 545923.      (after pass 1)
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0  12016      0  10997      0   9181      0   3414      0
  EOL                  0  11874      0  13920      0   8366      0   5672      0   1871      0    914
  Metal Spacing      563   9704      0  19590      0   7245      0   5537      0   3450      0    956
  Short                0  62925   6158  49170   1258  37795   1401  17137   1291  26639    593   1895
  eolKeepOut           0  49869      0  47245      0  57605      0  33681      0  21717      0   3291
  Total wire length = 2770287 um.
  Total number of vias = 3098511.
  Unrouted nets: 0

Shorts (about 206,000) and end-of-line and spacing markers fill every
layer from M2 to M6, as expected from a global route whose usage is 69% with
187,718 of overflow. More passes would lower the count but not to zero,
since the router has no room to move the wires into.

Fill, final database and GDS
----------------------------

``make gds`` placed 655,909 filler cells. Its first start stopped with
``[ERROR DPL-0050] No fillers found for SLVTN``: the placer fills a gap only
with a filler of the implant beside it, and the stage was given the LVT
fillers alone. It now takes the fillers of all three Vts. The final stage
extracted the layout itself and timed both corners on that extraction::

  Extract 190824 nets, 2667798 rsegs, 2667798 caps, 5174119 ccs
  Setup WNS -805.0 ps, TNS -1266584.3 ps (SS); hold WNS -32.0 ps (SS), -53.2 ps (FF)
  core_clk insertion 339.4 to 434.5 ps, spread 95.1 ps (SS)
  cfg_clk  insertion 77.6 to 91.4 ps, spread 13.8 ps (SS)
  Cells 188931, SLVT 17829 (9.4%)
  stream_gds: wrote /var/cache/ptb-build/full2/6_final.gds (179 cells)

The worst setup path runs from ``u_tracker.check_line_index`` through the
copy-back checker's 96-way read into ``check_state`` (-805.0 ps), and the
worst hold path is a lane bypass register into ``u_datapath.write_data``
(-53.2 ps at FF). The clock tree, which met the caps after repair (run
route_8529), now exceeds both (434.5 ps and 95.1 ps against 350 and 80),
because its nets lost their rule and took detours like every other net.

.. image:: route_first_pass.png
   :width: 300

The picture of the routed layout shows little more than the wiring, which
covers the core.

Sign-off and the project's own checks
-------------------------------------

The sign-off command ran in a checkout of 84d3250 on this layout, with the
synthesis of 8529a13, as two runs side by side: every check but the decks
(``--only ... --record -j 8``, reading the database after fill, which the
final stage only copies), and the decks (``--only drc,lvs -j 3``) on the
GDS. These lines were printed by the time this record was written:

::

  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  design       14 of 14 items passed, 143 s
  PASS  bench        16 of 16 items passed, 170 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 296 s
  PASS  placement    4 of 4 items passed, 623 s
  PASS  crossings    7 of 7 items passed, 699 s
  PASS  gatesim      24 of 24 items passed, 712 s
  PASS  grid         7 of 7 items passed, 790 s
  PASS  mutants      2 of 2 items passed, 974 s
  FAIL  rtl          3 of 6 items passed, 1303 s
  FAIL  lvs          6 of 7 items passed, 430 s
          fail shorts: 1734 shorts: VDD to VSS to _000219_ to _000225_, chi_rx_dat_data[216] to net42270, ...
  N/A   antenna      the kit has no antenna rules
  FAIL  drc          3 of 22 items passed, 1823 s
          fail rule/M4.S.2: 5266 of 'Min. horizontal spacing between M4 : 40nm' ...
          fail rule/M5.S.2: 3435 of 'Min. vertical spacing between M5 : 40nm' ...
          fail rule/V4.S.1-2-3: 2354 of 'Min. spacing between V4 : 33nm' ...
          note: 138666 markers lie in 17 rules that stock blocks break too, and are not judged

The DRC check read 103 windows of 10 um, a fifth of the die, and found
20,326 markers in 19 rules beyond a stock block's: spacing, width and
bends on M3 to M7, and via spacing from V2 to V6, most of them around
(110, 190) um, north-east of the lane stack.

The timing checks of the first run then reported (times in ns)::

  FAIL  slack        29 of 45 items passed, 3347 s
          fail setup/func/SS: -0.80498 ns, u_tracker.check_line_index[1]$_DFF_P_/QN to u_tracker.check_state[0]$_DFF_P_/D; 8068 of 48965 endpoints miss
          fail output_setup/func/SS: -0.005776 ns, chi_tx_rsp_hdr[46]$_DFF_P_/QN to chi_tx_rsp_hdr[46]; 1 of 1577 endpoints miss
          fail hold/func/SS: -0.032021 ns; 98 of 48958 endpoints miss
          fail setup/func/FF: -0.19706 ns; 671 of 48965 endpoints miss
          fail hold/func/FF: -0.053214 ns, u_line_buffer.u_lane[5].bypass_data[39]$_DFF_P_/QN to u_datapath.write_data[356]$_DFF_P_/SI; 982 of 48958 endpoints miss
          fail removal/shift/SS: -0.045448 ns, core_rst_n to u_core_reset.release_second$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
          fail hold/shift/SS: -0.244 ns, u_cfg.request_toggle$_SDFFE_PN0P_/QN to u_cfg.u_registers.u_request_sync.sync_first$_DFF_P_/D; 709 of 48963 endpoints miss
          fail output_hold/shift/SS: -0.1797 ns, ahb_hrdata[8]$_SDFFE_PN0P_/QN to ahb_hrdata[8]; 32 of 1577 endpoints miss
  PASS  corners      11 of 11 items passed, 3348 s

Its setup and hold at SS and FF in func agree with the final stage's own
figures (-805.0 and -53.2 ps). The shift-mode hold misses (-244 ps at SS)
and the removal of core_rst_n in shift were not seen by the flow, whose
repair times one SDC with scan_en left free. The same items at TT fail as
well, with smaller figures.

When this record was written, the first run had not finished the routing
check (its router check runs tile by tile, the seventeenth after 40
minutes), and had not reported macros, power, ir, parasitics, clocks,
electrical, sdc, constrained, exceptions, levels, goals, faults or record. Those checks have no result from this pass, and
runs/signoff.csv was not written.

The crossings check passed only after the configuration named bit 7 of
``map_write_entry`` by the name that it takes in the flat netlist
(``u_host_ingress.map_enable_value``); a run on the repaired database had
found its 99 paths unlisted. The rtl check fails on the names of this
synthesis (678 RTL registers without a partner); the synthesis of 162f0ad
and later keeps every register's name, and the check passes on it (run
synth_names), so no pending row is kept for it. The LVS shorts, VDD to VSS
among them, come from the router's 206,000 shorts.

The project's own checks on the same layout:

::

  PASS scan shift: 25 chains in 262 s                     (make check-scan, final netlist)
  PASS xprop netlist: 600 cycles in 54 s                  (make check-xprop, synthesized netlist)
  check_layout: FAIL clock insertion: 443.2 ps against at most 350 ps at u_datapath.write_data[340]$_DFF_P_/CLK (core_clk at SS in func, 22723 pins, 6_final.spef)
  check_layout: FAIL clock skew: 98.1 ps against at most 80 ps
  check_layout: PASS SLVT share: 9.4% against at most 35%, 17829 SLVT of 188931 standard cells
  check_layout: PASS banned cells: no instance of the 121 banned masters

The first start of the layout check failed with ``cannot run: cannot read
build/pnr/6_final.spef``, because the checkout's build folder had been
linked before the extraction was written; it passed that point once linked.

Earlier runs of some checks on this run's databases, each with its own
output folder: on the repaired database (before global routing) equiv,
structure and gatesim passed and crossings failed as described above; on
the global-route database placement, structure, grid, macros and equiv
passed.
