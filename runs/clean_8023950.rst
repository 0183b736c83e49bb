Clean-checkout ``make signoff`` to GDS
======================================

A fresh clone of commit 8d30658 (RTL of 91b2693) with an empty build folder
ran synthesis and placement with four threads. Before the layout stages it
was fast-forwarded to 8023950, whose only changes after 8d30658 are the
hold pass limit in ``repair.tcl`` and ``global_route.tcl`` and run records,
so every stage ran from files equal to those of 8023950. The layout stages and the
sign-off ran with the settings of the earlier dirty passes::

  make synth place PNR_THREADS=4
  make route PNR_THREADS=8 PNR_ROUTE_THREADS=12 PNR_ROUTE_GATE=0 \
    PNR_ROUTE_ITERATIONS=1 PNR_CLOCK_NDR_NETS=none PNR_GLOBAL_ROUTE_REPAIR=0 \
    PNR_CONGESTION_ITERATIONS=5
  make signoff (the same settings) SIGNOFF_CORES=12

The route was first started with ``PNR_CLOCK_NDR_NETS=trunk`` and stopped
during the global route's pin access, once run clock_rule_probe had shown
that the router loops on that rule too. Placement for routability became
the flow's default only later (56b3008), so this run places at a target
density of 0.62. It is the first clean-checkout run to reach GDS.

Stages
------

=========================  ========  ===========================================================
stage                      minutes   figures
=========================  ========  ===========================================================
synthesis                  7         the same netlist as run place_index_copies (equal files)
placement                  52        setup WNS -48.0 ps, TNS -0.70 ns (SS), as place_index_copies
scan stitching             2         22,033 flops in 25 chains
clock tree                 7         core_clk insertion 335.0 ps, skew 60.1 ps; cfg_clk mean 294.9 ps
repair at SS and FF        24        setup -94.7 ps, TNS -9.59 ns; hold +13.1 ps (SS), +8.4 ps (FF)
global route               13        overflow 35,110, usage 63.4%, setup -710.2 ps
detailed route             55        255,822 then 192,071 violations, 0 unrouted, peak 34.1 GB
fill and final stage       11        662,469 fillers
GDS                        2         175 cells, the register files as empty cells
=========================  ========  ===========================================================

The hold repair ran to the end with the new pass limit (20,607 buffers) and
met hold at both corners before routing. The final stage timed its own
extraction of a layout that is not routed clean::

  Setup WNS -1027.8 ps, TNS -1377289.3 ps (SS); hold WNS -35.3 ps (SS), -62.0 ps (FF)
  core_clk insertion 351.5 to 501.1 ps, spread 149.6 ps (SS)
  Cells 192737, SLVT 13112 (6.8%)

As in route_indices, the nets and the clock nets detour around the middle
region, so these figures describe the routing failure more than the
design. The global route of the routability placement on the same
netlist (run route_routability) left 8,616 of overflow instead of 35,110.

.. image:: clean_8023950.png
   :width: 300

.. image:: clean_8023950_congestion.png
   :width: 150

The layout picture shows M4 wiring over the whole core. The map is that of
the global route (5 iterations), whose overflow lies in the middle of the
die as in route_indices.

Sign-off command
----------------

``make signoff`` started ``signoff run signoff/ptb.toml --record -j 12`` at
21:53. These lines had been printed when this record was written, two
hours later::

  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  bench        16 of 16 items passed, 126 s
  PASS  design       14 of 14 items passed, 141 s
  PASS  coverage     3 of 3 items passed, 184 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  grid         7 of 7 items passed, 369 s
  PASS  gatesim      24 of 24 items passed, 447 s
  FAIL  crossings    3 of 7 items passed, 469 s
  PASS  mutants      2 of 2 items passed, 798 s
  PASS  placement    4 of 4 items passed, 821 s
  PASS  rtl          7 of 7 items passed, 1179 s
  PASS  macros       7 of 7 items passed, 1896 s
  PASS  parasitics   3 of 3 items passed, 2731 s
  FAIL  electrical   1 of 13 items passed, 2732 s
          fail slew/func/SS: 15913 pins over; worst _273745_/B 1.975 ns (at most 0.32)
          fail capacitance/func/SS: 67 pins over; worst place26139/Y 133.6 fF (at most 92.16)
  OPEN  slack        31 of 45 items passed, 2736 s
          fail setup/func/SS: -1.0278 ns, u_tracker.g_entry[1].g_live.u_entry.pair$_SDFFE_PN0P_/QN
               to u_tracker.g_entry[0].g_live.u_entry.freed$_SDFF_PN0_/D; 8906 of 47131 endpoints miss
          fail hold/func/FF: -0.062017 ns; 1477 of 47124 endpoints miss
          fail hold/shift/SS: -0.09018 ns, u_cfg.u_ahb.request_toggle$_SDFFE_PN0P_/QN
               to u_cfg.u_registers.u_request_sync.sync_first$_DFF_P_/D; 36 of 47129 endpoints miss
  PASS  corners      11 of 11 items passed, 2737 s
  PASS  power        4 of 4 items passed, 2992 s

The lock check printed N/A, because the clone lay outside the project's
folder. It passes in the project's own checkout. The frozen and rebuilt
checks have nothing to judge, and the kit has no antenna rules.

The crossings check failed because the configuration still named the
AHB toggles and held registers as an older synthesis had named them
(``u_cfg.request_toggle``). The synthesis keeps each register's
hierarchical name since run synth_names (``u_cfg.u_ahb.request_toggle``).
Commit be51353 names them so, and ``signoff run --only crossings`` on this
layout then passed 7 of 7.

The slack check fails 14 of 45 items, in the same classes as
route_first_pass. Setup follows the router's detours. Hold in shift mode
improved from -244 ps to -90.2 ps at SS with the cfg_clk tree at the
core_clk mean (run shift_balance). The electrical misses are on nets that
detour around the congested middle.

Three more checks reported about two hours after the start::

  FAIL  clocks       10 of 13 items passed, 7015 s
          fail port_skew/func/SS/core_clk: 0.047293 ns (at most 0.04715), u_chi_ingress.u_dat_queue.head_data[88]$_DFF_P_/CLK at 0.4381, mean 0.3908; 4 of 4862 port registers over
          fail slew/func/TT: 104.51 ps (at most 60), u_datapath.write_data[350]$_DFF_P_/CLK; 126 of 22037 pins over
  FAIL  sdc          21 of 23 items passed, 7017 s
          fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: no [[timing.port]] gives input_ns
          fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 21 more: no [[timing.port]] gives output_ns
  FAIL  ir           0 of 2 items passed, 7344 s
          fail drop/VDD: 2.5621 % (at most 2), 17.9 mV at u_line_buffer.u_lane[7].u_regfile.u_macro_clock_buffer (161.136, 45.09)
          fail drop/VSS: 3.0484 % (at most 2), 21.3 mV at place15787 (58.752, 27)

The static drop is above the early estimate of place_lane_row (0.73% and
1.03%), which fed the planned 100 mW. The clock misses follow the clock
nets' detours. The sdc check asks for a port budget for the scan ports,
which the func SDC constrains. All three are listed in ``signoff/pending``.

When this record was written the run had not reported routing, drc, lvs,
constrained, exceptions, levels, goals, faults and record. Its timing audit of func at SS had run for over an hour on one
thread. The run was stopped at the landing, so those checks have no
result from it, and ``make signoff`` did not reach the project's own
checks.

Complete sign-off run
---------------------

The stopped run above never reported routing, levels, goals, faults and
record. On the next day ``make signoff`` ran again in the same clone on
the same build folder, after a fast-forward to 79a8588. The commits in
between change the flow's default placement, which is not a prerequisite
of any stage, and the sign-off configuration (the crossings' register
names of be51353, and a functional port budget for the scan ports), so
make rebuilt nothing and went straight to the sign-off command
(``signoff run signoff/ptb.toml --record -j 8``, then the own checks). It
ran from 01:42 to 04:17 beside other work::

  PASS  size, structure, design, bench, equiv, coverage, placement,
        crossings (7 of 7), gatesim, grid, rtl, mutants, parasitics,
        corners, macros, exceptions, constrained, power, goals (6 of 6)
  OPEN  lvs          6 of 7 items passed, 1050 s
  OPEN  drc          3 of 19 items passed, 1245 s
  OPEN  electrical   1 of 13 items passed, 3099 s
  OPEN  slack        31 of 45 items passed, 3102 s
  OPEN  clocks       10 of 13 items passed, 7492 s
  FAIL  sdc          23 of 24 items passed, 7495 s
          fail pending/*: nothing fails under the pending row ptb:sdc: remove the row
  OPEN  ir           0 of 2 items passed, 8114 s
  FAIL  routing      4 of 42 items passed, 9300 s
          fail shorts: 45214 shorts: net23522 to net30516 on M2 at 2.889 172.071 um, ...
          fail rules/Lef58EolKeepOut/M2: 12214 ...
          fail rules/Short/M2: 12052 ...
          fail rules/Metal_Spacing/M3: 11221 ...
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ptb (not signed off): 19 passed; failed: routing, sdc; open: ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check ran in both modes and at every corner, and each one reported.
The lock check is N/A because the clone lies outside the project's folder.
It passes in the project's own checkout (``signoff run --only lock``).

=====================  =======================================================
check                  figure
=====================  =======================================================
routing                45,214 shorts and 117,724 rule markers in 37 rules; no
                       open among 194,684 signal nets
lvs                    2,017 shorts
drc                    9,082 markers in 16 rules over the sampled windows
                       (126,739 in the stock block's rules)
slack                  setup -1,027.8 ps in func at SS; hold -62.0 ps in func
                       at FF, -125.2 ps in shift at FF (1,656 endpoints, the
                       AHB request toggle into its synchronizer)
electrical             slew over the limit on 15,913 pins at SS
clocks                 clock slew 104.5 ps at TT against 60 ps; port skew
                       47.3 ps against 47.15 ps
ir                     2.56% on VDD, 3.05% on VSS, at 190.0 mW of workload
                       power (macro power 108.3 mW by the command's figure)
sdc                    all 23 items pass; the command asks to remove the
                       pending row, which 52289e4 did
goals                  header rates 1.046 and 1.039, buffer rates 1 and 1,
                       header latency 7 cycles, read data 4 cycles
=====================  =======================================================

The routing check reads the router's own rules on the routed database, so
its shorts (45,214) are the router's markers, while LVS counts groups of
nets that the metal joins in the GDS (2,017). All routing markers sit in
the layout that the global route left overflowing. The workload power of 190.0 mW
is nearly twice the plan's 100 mW. The command's macro power figure is
108.3 mW, against the 44 mW that the plan assumes for eleven macros at
4 mW each. How that figure is made up was not analysed. The higher power
explains most of the IR drop. The
figures went to ``runs/signoff.csv`` (``--record``).

Decks and own checks run beside it
----------------------------------

The decks ran in a checkout of be51353 on the same build folder, with their
own output folder (``signoff run --only lvs,drc -j 3``)::

  OPEN  lvs          6 of 7 items passed, 375 s
          fail shorts: 2017 shorts: VDD to VSS to _000318_ to _000344_, chi_rx_dat_data[198] to net32113, ...
  OPEN  drc          3 of 19 items passed, 1566 s
          fail rule/M4.S.2: 3112 of 'Min. horizontal spacing between M4 : 40nm' ...
          fail rule/M5.S.2: 1368 of 'Min. vertical spacing between M5 : 40nm' ...
          note: the deck ran on 103 of the die's 513 windows; --seed draws others

The 16 failing rules hold 9,082 markers (route_indices: 8,262 in 16).

The project's own checks ran in the same checkout, with ``make``, on this
run's databases::

  PASS xprop netlist: 600 cycles in 39 s
  SCAN SHIFT PASS: 25 chains, 116442 bits compared
  check_layout: FAIL clock insertion: 510.3 ps against at most 350 ps at u_datapath.write_data[350]$_DFF_P_/CLK
  check_layout: FAIL clock skew: 152.9 ps against at most 80 ps
  check_layout: PASS SLVT share: 6.8% against at most 35%, 13112 SLVT of 192737 standard cells
  check_layout: PASS banned cells: no instance of the 121 banned masters
  check_layout: PASS in mode shift
  check_floorplan: PASS start utilization: 49.99% against 50% in 3_pdn.odb
  check-floorplan: the turned macro was refused

The clock-path slew is N/A in both modes, because neither SDC sets a
clock-path transition limit.
