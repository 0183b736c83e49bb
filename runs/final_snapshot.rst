Final stage, GDS and sign-off checks of the banked layout's route snapshot
==========================================================================

No complete detailed route of the banked layout exists yet. To judge the
banked layout by the sign-off command at all, the snapshot that run
route_clock_rule left after its sixteenth pass (``drt_iter15.odb``, 117
router markers, RTL efacdca) was taken through fill, the final stage and
GDS, without post-route repair, in a scratch clone of 16200fa with its own
build folder::

  cp .../10_detail_route_snapshots/1/drt_iter15.odb build/pnr/10_detail_route.odb
  make gds PNR_POST_ROUTE_REPAIR=0 -o build/pnr/10_detail_route.odb

The fill and final scripts are the same at 16200fa and 4a0b557. The
snapshot was copied by hand; no run of the detailed-route stage wrote it.
It still holds 117 router markers, so this is not a layout that the flow
would hand on.

.. image:: final_snapshot.png
   :width: 400

The picture (``make picture``) shows the standard cells coloured by unit
and the macros and die outlined; well taps, fill and the power grid are
left out. The tracker (blue) fills most of the core. The eight lane
macros stand in one row above the south strip, the record and byte-valid
macros near the north-west and north-east corners, and the ingress units
along the west and east edges.

Final stage
-----------

The final stage timed its own extraction of this layout::

  Scan chains: 22607 flops in 25 chains, polarity in reports/scan_chains.txt
  Setup WNS -132.8 ps, TNS -61384.7 ps (SS); hold WNS -3.1 ps (SS), -7.4 ps (FF)
  core_clk insertion 242.7 to 295.8 ps, spread 53.1 ps (SS)
  cfg_clk  insertion 267.4 to 283.9 ps, spread 16.5 ps (SS)
  Cells 174738, SLVT 17354 (9.9%)

Fill put in 689,107 filler cells. The GDS has 184 cells, with the register
files as empty cells.

Sign-off command
----------------

The whole command (``signoff run signoff/ptb.toml --record -j 3``) was
started beside the post-route repair's detailed route of run route_fix,
which takes about 31 GB of the machine's 47 GB. After 2,798 s, once
gatesim had reported, the kernel stopped it for memory (its process had
grown to 13.7 GB). The lines that it had printed::

  PASS  size         2 of 2 items passed, 57 s
  PASS  structure    7 of 7 items passed, 117 s
  PASS  design       14 of 14 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 588 s
  PASS  bench        16 of 16 items passed, 2416 s
  PASS  coverage     3 of 3 items passed, 2449 s
  PASS  gatesim      24 of 24 items passed, 2798 s

The checks were then run one group at a time, each with its own
``--out``:

``--only drc -j 2`` (40 min)::

  OPEN  drc          3 of 6 items passed, 2422 s
    fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (105.47, 156.20) ...
    fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (103.31, 155.27) ...
    fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (104.89, 156.37) ...
    note: the deck ran on 103 of the die's 513 windows; --seed draws others
    note: 93660 markers lie in 15 rules that stock blocks break too, and are not judged

Ten markers in three rules, all within 3 um of (104.5, 156) um, inside the
10 um square where 106 of the router's 117 markers lie. The
clean-checkout layout had 9,082 in 16 rules over its sampled windows (run
clean_8023950).

``--only lvs -j 2`` (5 min)::

  OPEN  lvs          6 of 7 items passed, 298 s
    fail shorts: 15 shorts: VSS to _064518_ to net24844, _002714_ to net16846 to net20596 to net20748,
         net20773 to net28409, net18502 to net28266, _133841_ to clknet_6_50__leaf_core_clk_regs to ... and 10 more
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Fifteen shorts, against 2,017 on the clean-checkout layout. Every net that
the line names (``_064518_``, ``net24844``, ``net16846``, ``net20773``,
``net28409``, ``net18502``, ``net28266``, ``_133841_``) is in a Short
marker of the router's report after the sixteenth pass, which holds 26
Short markers among its 117 (45 end-of-line keep-out, 25 metal spacing,
13 end-of-line spacing, 5 cut spacing, 3 cut shorts). The other ten
shorts were not matched one by one.

``--only power,ir -j 2`` (26 min)::

  PASS  power        4 of 4 items passed, 1078 s
  FAIL  ir           2 of 3 items passed, 1551 s
    drop/VDD: 1.3141 % (at most 2), 9.2 mV at clkbuf_6_4__f_core_clk_regs (76.032, 36.99)
    drop/VSS: 1.5096 % (at most 2), 10.6 mV at u_tracker.u_record_host.u_macro_clock_buffer (14.418, 221.94)
    fail pending/*: nothing fails under the pending row ptb:ir: remove the row
    note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 216 points of power.sources

The drop passes on both rails on the first layout routed with the grid
designed from the IR map (run grid_from_ir), and the pending row is
removed. The workload power is 143.5 mW at TT. The command's own figures
split it into register files 64.3 mW, clock network 28.7, combinational
27.5, sequential 23.1, and leakage 2.0 (internal 109.8, switching 31.7).

The project's own checks
------------------------

Run with ``make`` in the same clone on this layout::

  PASS xprop netlist: 600 cycles in 45 s
  SCAN SHIFT PASS: 25 chains, 119468 bits compared
  check_layout: PASS clock insertion: 304.4 ps against at most 350 ps at u_host_ingress.response_select[80]$_DFF_P_/CLK (core_clk at SS in func, 22544 pins, 6_final.spef)
  check_layout: PASS clock skew: 54.8 ps against at most 80 ps, from 249.6 ps at u_tracker.g_entry[63].g_live.u_entry.field[17]$_DFF_P_/CLK to 304.4 ps at u_host_ingress.response_select[80]$_DFF_P_/CLK
  check_layout: NOTE clock targets: mean arrival 267.7 ps; insertion 304.4 ps against the 300 ps target, skew 54.8 ps against the 60 ps target
  check_layout: PASS SLVT share: 9.9% against at most 35%, 17354 SLVT of 174738 standard cells (7668 taps, 689107 fill cells and 11 macros left out)
  check_layout: PASS banned cells: no instance of the 121 banned masters
  check_layout: PASS in mode func
  check_layout: PASS in mode shift

The four-state run reads the synthesis netlist (as ``make check-xprop``
does), not the final one. ``make check-floorplan`` was not run in this
clone, since it would have rebuilt the placement; CI runs it on the placed
database. With this, the clock caps hold on a routed, extracted layout of
the banked RTL for the first time, though that layout still has its
router markers and no post-route repair, and the kit update's wire
capacitance is not applied.

The remaining groups (``--only placement,macros,grid,routing,crossings,
rtl,mutants,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,goals -j 10``), started once the route of run route_fix had
been stopped::

  PASS  placement    4 of 4 items passed, 199 s
  PASS  mutants      2 of 2 items passed, 670 s
  PASS  rtl          7 of 7 items passed, 958 s
  PASS  grid         7 of 7 items passed, 1465 s
  PASS  crossings    7 of 7 items passed, 1875 s
  OPEN  electrical   1 of 13 items passed, 2609 s
    fail slew/func/SS: 3347 pins over; worst _244724_/B2 0.7269 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _216552_/Y 24.52 fF (at most 23.04)
    fail slew/func/TT: 1837 pins over; fail slew/func/FF: 1838 pins over (and the same in shift)
  PASS  parasitics   3 of 3 items passed, 2614 s
  OPEN  slack        39 of 45 items passed, 2618 s
    fail setup/func/SS: -0.13284 ns, u_tracker.g_entry[60].g_live.u_entry.gen[0]$_SDFFE_PN0P_/QN
         to u_tracker.g_entry[60].g_live.u_entry.field[1]$_DFFE_PP_/D; 1811 of 48517 endpoints miss, by 61.37 ns in all
    fail output_setup/func/SS: -0.023365 ns, chi_tx_rsp_hdr[44]$_DFF_P_/QN to chi_tx_rsp_hdr[44]; 1 of 1578 endpoints miss
    fail hold/func/SS: -0.003013 ns, scan_in[22] to u_arbiter.u_out_host_dat.skid[1][421]$_DFF_P_/SI; 1 endpoint
    fail hold/func/FF: -0.007451 ns, host_link_active_ack to u_cfg.u_host_link.link_start$_SDFF_PN0_/D; 88 of 48510 endpoints miss, by 0.1361 ns in all
    fail hold/shift/SS: -0.002537 ns (the same path); fail hold/shift/FF: -0.00744 ns, 88 endpoints
  PASS  corners      11 of 11 items passed, 2618 s
  PASS  macros       7 of 7 items passed, 2651 s

Later lines of the same run::

  PASS  exceptions   3 of 3 items passed, 7672 s
  OPEN  clocks       11 of 13 items passed, 7672 s
    fail slew/func/TT: 73.475 ps (at most 60), u_tracker.check_line_index[6]$_DFF_P_/CLK; 7 of 22611 pins over
    fail slew/shift/TT: 73.475 ps (at most 60), the same pin; 7 of 22611 pins over
  PASS  constrained  19 of 19 items passed, 7672 s
  PASS  sdc          23 of 23 items passed, 7676 s

The port-register skew now passes (4 port registers over on
clean_8023950), and the clock slew at TT is over the limit on 7 clock pins
(126 on clean_8023950). When this record was written, at 04:36, routing
and goals had not reported; the run was stopped at the landing, so they
have no result from it.

Against the congested layout of clean_8023950, setup at SS goes from
-1,027.8 ps (8,906 endpoints) to -132.8 ps (1,811), hold at FF from
-62.0 ps (1,477) to -7.5 ps (88), the shift mode's hold from -125.2 ps to
-7.4 ps, and the pins over the slew limit at SS from 15,913 to 3,347. TT
passes setup and hold. The setup and slew misses are the ones that the
post-route repair was for (run route_fix): weak drivers on long, detoured
nets. No post-route repair is in this layout.

Hand-off views
--------------

``make -j 3 views-frozen`` (with ``-o`` on the final files, so that make
took them as they were) wrote the views of this layout into the clone's
``build/views/frozen/`` in 8 min 45 s: ``ptb.gds``, the abstract
``ptb.lef``, ``ptb_SS.lib``, ``ptb_TT.lib`` and ``ptb_FF.lib`` (one corner
in each session), ``ptb.v`` and ``ptb_physical.v``, ``ptb_SS.spef``,
``ptb_TT.spef`` and ``ptb_FF.spef`` (the one extraction, since one set of
RC rules serves every corner), ``ptb_func.sdc`` and ``ptb_shift.sdc``, and
the pin file ``ptb_pins.csv`` (3,366 ports with edge, layer and order).
They are views of a layout that still holds router markers and has no
post-route repair, so they are not for chip integration; they show that
the views build from a final database of the banked RTL.
