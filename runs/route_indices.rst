Second pass to GDS, with the lanes in one row and the tracker's indices
=======================================================================

The placed database of run place_indices (RTL of 2464013, before the data
pickers' index copies) was taken through scan stitching, the clock tree,
the repair at both corners, global and detailed routing, fill and the final
stage with the flow of 0b8b1ec, which delays the cfg_clk tree to the
core_clk mean and reconnects any split clock gate that the tree builder
leaves without a clock::

  make route ROUTE_DIR=build/pnr PNR_THREADS=8 PNR_ROUTE_THREADS=12 \
    PNR_ROUTE_GATE=0 PNR_ROUTE_ITERATIONS=2 PNR_CLOCK_NDR_NETS=none \
    PNR_GLOBAL_ROUTE_REPAIR=0 PNR_CONGESTION_ITERATIONS=5

As in route_first_pass, the detailed router ran over the global-route gate
and the clock nets carry no non-default rule, so that the layout can be
judged by class of violation. The run did not include the index copies of
91b2693, which came later.

Stages
------

===========================  ==============================  ==============================
figure                       clean_a6d25e4 (lane stack)      this run
===========================  ==============================  ==============================
core_clk insertion, skew     355.5 ps, 68.8 ps               334.0 ps, 56.6 ps
repair: setup WNS, TNS       -104.0 ps, -7.74 ns             -55.4 ps, -2.70 ns
repair: hold WNS (SS, FF)    -0.1 ps, -19.4 ps               -39.7 ps, -38.1 ps
cell area after repair       25,046.1 um2                    24,390.8 um2
global-route iterations      3                               5
global-route overflow        194,662                         25,490
global-route usage           69.0%                           63.0%
global-route setup WNS       -340.1 ps                       -566.5 ps
router violations, pass 0    675,707                         235,187
router violations, pass 1    551,093                         163,676
router violations, pass 2    not run                         177,947
shorts after the last pass   about 207,000                   about 45,800
===========================  ==============================  ==============================

::

  Routed over the gate: global route left overflow 25490 and setup WNS -566.5 ps, against 0 and -50 ps
  [INFO DRT-0199]   Number of violations = 235187.
  [INFO DRT-0199]   Number of violations = 163676.
  [INFO DRT-0199]   Number of violations = 177947.
  Total wire length = 2568407 um.
  Unrouted nets: 0
  Scan chains: 22007 flops in 25 chains, polarity in reports/scan_chains.txt

The overflow is an eighth of the stack's and the shorts a fifth, but the
layout is not routed: the violations still number 177,947, the third pass
added some back, and they lie in the same middle region (the global
route's map below). The global route's detours cost 511 ps of setup
against the repaired database.

The hold repair after the tree inserted 14,862 buffers and stopped with
``RSZ-0064 Unable to repair all hold checks within margin`` at -39.7 ps
(SS) and -38.1 ps (FF); earlier runs ended near -14 ps. This was not
investigated further in this run.

Final stage
-----------

The final stage extracted the layout itself and timed both corners on that
extraction::

  Setup WNS -780.4 ps, TNS -1132182.9 ps (SS); hold WNS -75.4 ps (SS), -77.4 ps (FF)
  core_clk insertion 348.2 to 470.2 ps, spread 122.0 ps (SS)
  cfg_clk  insertion 296.3 to 308.9 ps, spread 12.5 ps (SS)
  Cells 188348, SLVT 15767 (8.4%)

These figures are those of a layout with 177,947 router violations, whose
nets and clock nets detour around the middle region (route_first_pass gave
-805.0 ps and 434.5 ps of insertion the same way), so they say little about
the design until it routes. The cfg_clk tree sits at the core_clk mean as
intended.

.. image:: route_indices_congestion.png
   :width: 150

Sign-off checks
---------------

Only the decks were run on this layout, in the worktree of the run
(``signoff run signoff/ptb.toml --only lvs`` and ``--only drc``, each with
its own output folder). The LVS check found 1,892 shorts (route_first_pass:
1,734)::

  fail shorts: 1892 shorts: VDD to VSS to _000424_ to _001102_, chi_rx_dat_data[139] to net40078, ...
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The check counts groups of nets that the metal joins, not router markers,
so a fifth as many router shorts need not give fewer LVS shorts. Why the
count rose slightly was not examined.

The DRC check ran the deck on 103 of the die's 513 windows of 10 um and
found 8,262 markers in 16 rules that stock blocks do not break, against
20,326 in 19 rules on route_first_pass, mostly spacing and bends on M4 to
M6 and via spacing on V3::

  fail rule/M4.S.2: 2937 of 'Min. horizontal spacing between M4 : 40nm' ...
  fail rule/M5.S.2: 1326 of 'Min. vertical spacing between M5 : 40nm' ...
  note: the deck ran on 103 of the die's 513 windows; --seed draws others
  note: 130522 markers lie in 18 rules that stock blocks break too, and are not judged

No other sign-off check was run on this layout.
