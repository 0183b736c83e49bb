Kit-update ECO on the layout of clean_8023950
=============================================

The first run of ``make eco`` took the final database of run clean_8023950
(commit 8023950, RTL of 91b2693) as the frozen layout. That layout is
congested and not routed clean (35,110 of global-route overflow, 192,071
router violations), so it was never going to sign off. The run was meant to
show that the ECO scripts work on a real database and to measure the kit
update's cost. The frozen files were copied into the build folder as
``build/pnr/`` and taken as they stand, with four threads::

  make eco -o build/pnr/6_final.odb ECO_SETUP_TNS=5 ECO_SETUP_PASSES=300 \
    ECO_CONGESTION_ITERATIONS=3 ECO_ROUTE_ITERATIONS=2
  make -j 2 views-frozen -o build/pnr/6_final.odb -o build/pnr/6_final.gds

Setup repair was bounded to 5% of the failing endpoints, because it makes
about 250 passes a minute on this netlist and cannot close a layout that
misses by a nanosecond. The router's three first passes only route nets
that have no wires, so ``ECO_ROUTE_ITERATIONS=2`` keeps the detailed route
to the ECO's own nets.

The ECO did not reach a routed database within the run. The repair step
ended after 93 minutes, 62 of them in the incremental global route of the
touched nets, and the detailed route was stopped in its first pass when it
outgrew the memory that one session may take. So no ECO GDS, no
ECO views and no sign-off figures of the ECO layout exist yet.

Kit update
----------

``make kit-update`` wrote the updated platform copy in a few seconds::

  kit update: 121 banned cells, listed in build/kit_update/banned_cells.txt
  kit update: dont_use set on 369 Liberty cells in 73 files
  kit update: 2005 capacitance rows scaled in rcx_patterns.rules
  kit update: setRC.tcl layers scaled, signal wire x1.0599, clock wire x1.0500

Banned cells
------------

The frozen database holds no banned cell, since the flow's own dont-use
list already bars every xp33 and xp67 drive and the SLVT full adders and
majority gates. The swap step therefore replaced nothing::

  Banned masters: 121, from build/kit_update/banned_cells.txt
  figure banned_replaced 0
  figure banned_left 0

``make check-eco-swap`` gave five cells of a copy of the same database
banned masters of the same function, and the swap step put allowed ones
back, each at its original size and place:

=========================  =========================  =========
banned master              replacement                instances
=========================  =========================  =========
NAND2xp33_ASAP7_75t_L      NAND2x1_ASAP7_75t_L        1
INVxp33_ASAP7_75t_SL       INVx1_ASAP7_75t_SL         1
NOR2xp67_ASAP7_75t_L       NOR2x1_ASAP7_75t_L         1
AOI21xp33_ASAP7_75t_L      AOI21x1_ASAP7_75t_L        1
MAJx2_ASAP7_75t_SL         MAJx2_ASAP7_75t_L          1
=========================  =========================  =========

The second case adds an AOI31xp33, whose function has no allowed master in
any Vt (its only other drive, xp67, is banned too). The swap step stops on
it, as it must::

  1 banned instances have no allowed cell of the same function, such as case_banned_aoi31 (AOI31xp33_ASAP7_75t_L)

The sign-off command's frozen check, run on the swap case's database with
``--only frozen -D eco_odb=build/eco/cases/swappable/1_swap.odb``, passed
all four items (logic, pins, pin order, outline) with 16 nets rerouted.
To see the table fail, one NAND2x1 of that database was swapped for a NOR2x1
(``build/eco/cases/logic_changed.odb``), and the same run refused it::

  FAIL  frozen       3 of 4 items passed, 366 s
          fail logic: 39 changes: map_write_table (its logic differs from _286572_.GCLK on), ...

The unswappable case's database, with its added AOI31xp33 left
unconnected, passed all four items, since a cell without connections
changes no logic.

Timing on the updated extraction
--------------------------------

The repair step extracts the swapped database with the updated rules
before it changes anything, and times it on the flow SDC. The table sets
that against the final stage of clean_8023950, which timed the same layout
on the kit's rules. Note that the hold rows do not compare like with like:
since c0479a0 the flow SDC also checks hold between the two clocks, and
the worst hold path at FF is now the AHB request toggle's crossing.

=================================  =====================  =====================
figure                             kit's rules (frozen)   updated rules
=================================  =====================  =====================
setup WNS (SS)                     -1,027.8 ps            -1,109.1 ps
setup TNS (SS)                     -1,377.3 ns            -1,694.4 ns
hold WNS (SS)                      -35.3 ps               -99.0 ps
hold WNS (FF)                      -62.0 ps               -132.0 ps
slew violations                    15,913 (sign-off, SS)  18,341
capacitance violations             67 (sign-off, SS)      101
core_clk insertion (SS)            501.1 ps               516.4 ps
core_clk spread (SS)               149.6 ps               156.6 ps
cfg_clk insertion (SS)             313.1 ps               314.8 ps
=================================  =====================  =====================

The sign-off command with the ECO configuration, whose corners name the
updated rules, gave the same setup figure on the swapped database (``--only
slack -j 3 -D eco_odb=build/eco/1_swap.odb``, 38 minutes). It fails 14 of
45 items, the same kinds as in clean_8023950. Like for like, the 8% and 5%
of wire capacitance cost 81 ps of setup at SS and 4 to 9 ps of hold:

=================================  =====================  =====================
sign-off item                      clean_8023950          updated rules
=================================  =====================  =====================
setup, func, SS                    -1,027.8 ps            -1,109.1 ps
hold, func, FF                     -62.0 ps               -66.2 ps
hold, shift, FF                    -125.2 ps              -132.0 ps
hold, shift, SS                    -90.2 ps               -99.0 ps
=================================  =====================  =====================

``make check-layout`` on the swapped database with its extraction on the
updated rules (``LAYOUT_CHECK_DB=build/eco/1_swap.odb``) gives the own
checks' view of the frozen layout after the kit update, since the ECO's own
database was not reached::

  check_layout: FAIL clock insertion: 525.5 ps against at most 350 ps at u_datapath.write_data[350]$_DFF_P_/CLK (core_clk at SS in func, 21970 pins, 1_swap.spef)
  check_layout: FAIL clock skew: 159.9 ps against at most 80 ps, from 365.6 ps at u_tracker.g_entry[55].g_live.u_entry.go_in$_SDFFE_PN0P_/CLK to 525.5 ps at u_datapath.write_data[350]$_DFF_P_/CLK
  check_layout: PASS SLVT share: 6.8% against at most 35%, 13112 SLVT of 192737 standard cells (7668 taps, 662469 fill cells and 11 macros left out)
  check_layout: PASS banned cells: no instance of the 121 banned masters


Repair
------

The repair ran on the updated RC, with the clock nets dont_touch:

==========================  ================================================
repair                      result (placement estimates)
==========================  ================================================
slew and capacitance        2,892 slew and 60 capacitance violations found,
                            1,981 buffers in 2,895 nets, 349 cells resized
setup at SS (344 of 6,892   WNS -608.7 to -178.6 ps, endpoint TNS -912.8 to
endpoints)                  -74.3 ns, 1,737 endpoints left; 376 buffers,
                            4,327 cells resized (3,857 of them Vt swaps),
                            149 pin swaps, 16 clones
hold at SS and FF           3,545 endpoints, all repaired to the 10 ps
                            margin with 1,392 buffers
legalization                12,083 cells placed around 188,470 locked
                            ones, at most 16.8 um from their place
==========================  ================================================

Note that these slacks are the repair's own estimates. Once the repair
starts, it estimates every net from the placement, which does not see the
detours of this layout: setup read -608.7 ps at its start against
-1,109.1 ps on the extraction. Only the final step's extraction would show
how much of the gain is real.

The step then took the wires off 9,179 of the 16,995 touched nets (the
others were new; Vt swaps keep their wires, since their pins do not move)
and ended the incremental global route, which rerouted 14,901 nets. With
the router's default of 50 congestion iterations it was still in maze
routing after 55 minutes and was stopped. With
``ECO_CONGESTION_ITERATIONS=3`` it took 62 minutes. On this layout every
route crosses the overflowing middle of the die, so the router spends its
time on overflow that the ECO did not cause. The step's report::

  Nets to route again: 16995, wires taken off 9179
  Cells added 7816, resized or moved 4267
  Cells removed: 0
  after   setup WNS   -178.6 ps, TNS    -74189.1 ps (SS); hold WNS    25.9 ps (SS),    10.0 ps (FF)
  after   slew violations 1421, capacitance violations 0
  after   core_clk insertion 359.8 to 516.4 ps, spread 156.6 ps (SS)
  figure area_um2 25483.2

The clock figures are unchanged, as the tree was kept.

The detailed route (``make eco-route ECO_ROUTE_ITERATIONS=2``) was started
on this database. Pin access took 16.5 minutes, and the first pass, which
only routes the nets without wires, reached 10% in 5.8 minutes::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:05:47, memory = 14200.18 (MB).

The session had grown to 16.8 GB by then, over the 16 GB that one
OpenROAD session may take on this machine, and it was stopped. A pass at
that rate would take about an hour.

Failures on the way
-------------------

Four versions of the repair step failed before this one, each in its
first minutes of repair:

- ``sta::max_fanout_violation_count`` crashed in OpenSTA (no fanout limit
  is set); the report now counts slew and capacitance only.
- Parasitics from the stored guides (``est::set_parasitics_src
  global_routing``) stopped ``repair_design`` with RSZ-0074: the tree of a
  net built from its guides missed a pin. The repair now estimates from the
  placement.
- dont_touch on the clock cells stopped ``repair_design`` with RSZ-3006 on
  a clock gate's enable. Only the clock nets are dont_touch now.
- Buffer removal during setup repair stopped the global router with
  GRT-0703 while it merged two nets' stored routes. Setup repair now runs
  with ``-skip_buffer_removal``.

Hand-off views
--------------

``make -j 2 views-frozen`` wrote every view of the frozen layout in 10
minutes: the timing models took 4 to 5 minutes each, one corner in each
session. Each corner keeps its own clock-to-output, for example
``host_tx_req_valid`` at the smallest load rises 541.1 ps after core_clk
at SS, 427.0 ps at TT and 365.5 ps at FF. The pin file lists 3,364 signal ports (1,719 on the east edge,
1,503 on the west and 142 on the south) and the two supply ports.

What failed or went unchecked
-----------------------------

- The ECO's detailed route was stopped in its first pass for its memory,
  and its fill,
  final database, SPEF and GDS were not reached, so nothing judges the ECO
  layout yet: the sign-off command on
  ``signoff/ptb_eco.toml`` (beyond the frozen check on the swap case), the
  own checks of ``make check-eco`` (banned cells, core_clk insertion and
  skew on the updated extraction, SLVT share, scan shift, four-state run)
  and ``make views-eco`` did not run on it.
- The slack after the ECO is known only as the repair's placement
  estimate, not from an extraction.
- The frozen layout itself misses the clock caps on the updated
  extraction (516.4 ps insertion and 156.6 ps spread against 350 and
  80 ps), and an ECO that keeps the tree cannot mend that. The tree's
  detours come from the same congestion.
