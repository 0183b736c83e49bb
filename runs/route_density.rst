Port-edge congestion of the RTL with the requester IDs in the entries
=====================================================================

These runs take the RTL of 16d5baa on from the repair of
repair_origin_sized (record ``place_origin.rst``) to the global route, find
why that route did not remove its overflow, and place the RTL again with a
lower target density. They also carry the scan chains' new ends (9f9b70e).

=======================  ========  =================================================  ====================
run                      threads   settings                                           stages
=======================  ========  =================================================  ====================
route_origin_sized       8         repair_origin_sized's repair, scripts of a2fbf50   slew stage, global
                                                                                      route (stopped)
probe_origin             7         ``make route-probe`` of that slew stage's          global route probe
                                   database (3 extra iterations, no clock rule)
probe_guide24            5         the same probe of route_guide24's slew stage       global route probe
                                   (RTL 60062ec)
spread_origin            2         scratch script: padding on the cells near the      legalization, probe
                                   probe's overflow, then legalization
place_density_55         7         PNR_PLACE_DENSITY=0.55, scripts of 0fe4549         placement
place_density_58         7, 8      PNR_PLACE_DENSITY=0.58, scripts of 0fe4549 for     placement, tree,
                                   placement and of 490f4a5 after it                  repair, global route
=======================  ========  =================================================  ====================

The global route of repair_origin_sized
---------------------------------------

The slew stage of repair_origin_sized read -43.4 ps (TNS -0.61 ns) on the
platform's wire load and -198.9 ps on the scaled one before its repair,
added 1,186 cells, and ended at -174.8 ps on the scaled load with no slew
violation (``8_1_slew.rpt``).
Its global route ran all 30 extra iterations without removing the
overflow, and then began to take the clock rule off congested clock nets
(28 GRT-0273 warnings, among them ``clknet_2_3_0_core_clk_regs``) and to
start its iterations again. It was stopped there, as route_origin's had
been the session before.

The congestion probe (``make route-probe``, three extra iterations, no
clock rule) of the same database, against the probe of route_guide24's
slew stage, whose full global route ended with no overflow after 13 extra
iterations:

==================  ==============  ==============  ==============
figure              probe_origin    probe_guide24   spread_origin
==================  ==============  ==============  ==============
overflow, total     2,477           651             61,785
M2 / M4 / M6        734 / 429 /     7 / 4 / 597     (M6 8,723)
                    1,232
marked gcells       917             24              12,635
wirelength          3,169,113 um    2,918,793 um    3,476,530 um
==================  ==============  ==============  ==============

The overflow of probe_origin lies in two places (``congestion_map.py``,
10 um bins): x = 0 to 40 um at the south-west, 496 of horizontal overflow
in the bin at x = 10 um, and x = 170 to 180 um, y = 40 to 110 um on the
east edge, 732 in the bin at x = 170 um. The nets named in the report are
the host data ports (``host_rx_dat_data``, ``host_tx_dat`` skid outputs)
in the west and the fabric data ports (``chi_rx_dat_data``,
``chi_tx_dat`` skid outputs) in the east, with hold buffers' nets among
them. ``probe_origin.png`` is the probe's overflow map.

Cell area over box area (taps left out), from a scratch script on each
stage's database:

===========================  ==================  ==================
box                          16d5baa             60062ec
                             (place_origin)      (route_guide24)
===========================  ==================  ==================
west (0, 0) to (35, 70) um   70.4% placed,       62.4% placed,
                             75.4% after slew    68.7% after slew
east (160, 50) to            68.4% placed,       61.1% placed,
(189.5, 115) um              74.7% after slew    65.2% after slew
middle (60, 120) to          46.5% placed        44.4% placed
(130, 200) um
===========================  ==================  ==================

The repair and the slew stage add five to six points in both layouts, so
the new congestion comes from the placement. The east box holds 192 of the
768 new ``origin_high`` flops, which placement drew towards the fabric
ports that both feed and read them, and 240 more tracker flops than
before; the west box holds 110 flops of the tracker's check queue that
were elsewhere before.

spread_origin tried to cure the congestion after the repair: each cell
within 3 um of a marked gcell (19,337 cells) was given one site of padding
on both sides, the clock tree's cells were locked, and the database was
legalized with a reach of 60 um by 20 um. Legalization moved cells up to
63.9 um (HPWL +6%), setup fell from -42.3 to -130.0 ps, and the probe's
overflow rose to 61,785. With two sites of padding legalization failed
(DPL-0036, 26 cells). Spreading after the tree is not kept.

Placement at a lower target density
-----------------------------------

The placements of place_origin ran at a target density of 0.62. Both new
placements started from the same synthesized netlist and floorplan. From
``placed.rpt`` and the same scratch script:

=================  ===========  ==============  =============  =============
run                density      setup WNS, TNS  west box       east box
=================  ===========  ==============  =============  =============
place_origin       0.62         -111.7 ps,      70.4%          68.4%
                                -13.54 ns
place_density_55   0.55         -116.6 ps,      69.2%          64.2%
                                -24.11 ns
place_density_58   0.58         -101.9 ps,      68.2%          64.2%
                                -11.54 ns
=================  ===========  ==============  =============  =============

The placed design stands at 57% of the core by the report, with the
placement's buffers, so a target below that binds nowhere, and 0.55 took
the west box down by only 1.2 points for 5 ps of setup. 0.58 is now the
default (490f4a5). The worst path of both new placements ends at lane 7's
read address (``u_line_buffer.u_lane[7].u_regfile.u_macro/raddr_in``):
in place_density_58 from the host data picker's held flag
(``u_tracker.u_pick_host_data.u_first.bank_held[1]``), through the read
address select, whose last two buffers drive 34.0 and 31.2 fF::

     4   34.0   18.3   46.6  802.5 v place10322/Y (BUFx12f_ASAP7_75t_SL)
     4   31.2   58.8  124.6  927.1 v place10318/Y (BUFx6f_ASAP7_75t_SL)
                83.8   32.9  959.9 v u_line_buffer.u_lane[7].u_regfile.u_macro/raddr_in[3] (fakeregfile_128x64)
                            -101.9   slack (VIOLATED)

and in place_density_55 from the host data output's ``room`` flag.

place_density_58 was taken on with the scripts of 490f4a5, which also end
each scan chain on a flop that the synchronous reset clears (9f9b70e).
Its clock tree changed 92 branches and built 55,652 um of scan chain wire
(mean insertion 286.7 ps on cfg_clk and 282.1 ps on core_clk, 3,246 clock
nets on the rule). Its repair had reached about -99.9 ps when the
session's runs ended, so neither its slew stage nor its global route has
figures. The next session's machine held no build, and the run was started
again from 490f4a5 as route_density_58 (record ``place_pickers.rst``).
