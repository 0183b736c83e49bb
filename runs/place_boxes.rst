Port-edge density boxes and the data pickers' placed paths
==========================================================

These runs place the RTL of b95d604 (the current RTL) again on a machine
with no build, cap the cell density of the two port-edge boxes whose
global routes had overflowed (record ``route_density.rst``), and read the
worst placed paths, which all start in the host data picker.

==================  ========  ===========================================  ======================
run                 threads   settings                                     stages
==================  ========  ===========================================  ======================
place_current       8         22fee8d (RTL of b95d604), the flow's         synthesis, placement
                              defaults                                     (stopped in the tree)
box_probe_none      3         scratch script on place_current's            global placement
                              floorplan: global placement without timing   without timing
box_probe_half      3         the same with partial placement blockages    global placement
                              of 50% over both boxes                       without timing
place_boxes         7         22fee8d with the density boxes of 54c2015    placement, tree,
                              (both boxes at 80%)                          repair (stopped)
place_select        7         54c2015 with a scratch change of the         synthesis, global
                              tracker's data reads (not committed)         placement (diverged)
==================  ========  ===========================================  ======================

The boxes are the west box, (0, 0) to (35, 70) um, and the east box,
(160, 50) to (189.54, 115) um. Densities are cell area over the box's
free area, taps and macros left out, from a scratch script on each
database.

place_current
-------------

Synthesis gave 23,770.6 um2 and 164,140 cells. The global placement
repeated place_views of the record ``place_pickers.rst`` exactly
(-486.29 ps, TNS -227,615.97 ps on the placement's estimate), so it
repeats at a fixed thread count across machines. Its detailed placement,
the first placed figure of b95d604 (``placed.rpt``)::

  worst slack max -251.5
  tns max -63271.8
  Design area 28921 um^2 60% utilization.

against -259.1 ps (TNS -95.97 ns) for 388ff2b (place_pickers). The worst
path now starts at a bank's held pick of the host data picker and ends at
the data output's DBID register, through the picker's choice between the
bank's two sets and then every entry's read decode::

  u_tracker.u_pick_host_data.first_bank_index[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    81.3
  _221619_/Y (XNOR2x2_ASAP7_75t_L)                                                    167.2
  ...
  place15283/Y (BUFx6f_ASAP7_75t_SL)     fanout 25                                    378.8
  ...
  wire41805/Y (BUFx12f_ASAP7_75t_L)                                                   508.6
  wire41804/Y (BUFx12f_ASAP7_75t_L)                                                   567.7
  ...
  u_arbiter.form_data_dbid[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                         1134.4
                                                                      -251.5   slack (VIOLATED)

The compare at its start is the bank's order between its two picks; the
picker's ``second`` output, which says which set the chosen bank offers,
then steers the read decode of all 128 entries (``host_data_select`` in
rtl/ptb_tracker.sv), and the read crosses the core to the arbiter. The
run was stopped in its clock tree to free the cores for place_select.

Box densities: 66.6% (west) and 61.2% (east) after global placement,
66.8% and 61.4% after detailed placement, against 49.6% in the middle
box (60, 120) to (130, 200) um.

Density caps in global placement
--------------------------------

Two scratch global placements without timing, from place_current's
floorplan, measured how the placer takes a cap:

==============  ===========  ===========  =============================
run             west box     east box     note
==============  ===========  ===========  =============================
box_probe_none  55.7%        54.5%        target density raised to 0.62
box_probe_half  29.8%        30.3%        blockages at 50%; target 0.64
==============  ===========  ===========  =============================

The placer counts a partial blockage as fixed area scaled by its target
density, so the cells fill about the cap times the target. A first
timing-driven run with partial blockages at 80% was stopped: the placer
also counted the blockages' area inside the data pickers' guide region
(``GPL-0017 Fixed instances area: 804.524 um^2`` in a region of 432 um2,
utilization -25.989%), and the region's overflow stayed at 2.1153 from
iteration 130 on. The flow therefore caps a box with fixed stand-in cells
(``DECAPx10_ASAP7_75t_L``, 1,240 in the west box and 1,076 in the east)
that take 20% of each row during global placement and are removed before
anything else is placed (``PNR_DENSITY_BOXES``, 54c2015).

place_boxes
-----------

The same netlist and floorplan as place_current, with the boxes at 80%.
The guide region's fixed area stayed 0, and the placement converged.

=====================  ===============  ===============
figure                 place_current    place_boxes
=====================  ===============  ===============
global placement       -486.3 ps,       -426.5 ps,
                       -227.6 ns        -193.3 ns
detailed placement     -251.5 ps,       -241.3 ps,
                       -63.3 ns         -102.1 ns
west box (placed)      66.8%            56.0%
east box (placed)      61.4%            49.9%
middle box (placed)    49.6%            50.3%
design area            28,921 um2       29,001 um2
=====================  ===============  ===============

.. image:: place_boxes.png
   :width: 400

The picture (``make picture`` of the detailed placement) shows the two
boxes thinned at the west and east edges above the lane row; the white
patch in the middle is the data pickers' guide box.

The worst placed path of place_boxes is another path of the same picker,
from a bank's held pick to the flop of its own next offer
(``u_tracker.u_pick_host_data.g_view[0].g_bank[1].eligible[0]``, the
flop that synthesis made of the pick's normal flag), at -241.3 ps. So the
picker has at least two paths near -250 ps after placement: its read of
the picked entry, and its own next-state logic.

A congestion probe (``make route-probe``, three extra iterations, no
clock rule, three threads) of each detailed placement, before the tree
and its hold buffers:

==================  ===============  ===============
figure              place_current    place_boxes
==================  ===============  ===============
overflow, total     680              1,010
M2 / M4 / M6        41 / 27 / 561    66 / 53 / 842
wirelength          2,870,409 um     2,854,105 um
report markers      85 (117)         127 (182)
(overflow)
==================  ===============  ===============

Neither placement overflows at the port edges at this stage: all
markers of both lie in the middle of the core, x = 70 to 130 um, around
the data pickers' guide box, and place_boxes has more of them there. The
port-edge overflow of route_origin_sized was seen after the tree, the
repair and the slew stage, so the probe of a placement does not judge
the boxes; a probe after place_boxes' repair does, and has not run.

The tree changed 92 chain branches and read core_clk insertion 258.8 to
316.7 ps (spread 57.9 ps) and cfg_clk 273.7 to 289.9 ps. The repair after
the tree started at -941.1 ps (TNS -459.1 ns) and hold -62.9 ps at FF,
and stood at -229.8 ps at its 300th iteration and -206.6 ps (TNS -376.2
ns) at its 760th, still on the data pickers' paths and the byte-valid
macro's read address, when it was stopped at the landing. It wrote no
database, so there is no probe after the repair and no global route.

place_select
------------

A scratch change of rtl/ptb_tracker.sv made each bank read both of its
data picks (one OR tree per set) and let the late ``second`` select
between the two reads, instead of steering every entry's decode. It
passed the twelve bench runs with the same figures (header rates 1.046
and 1.040, buffer rates 1.000 and 1.000, latency 7 and 5) and the 26 unit
tests, and a scratch Yosys script proved the changed tracker equal to
b95d604's (``equiv_make`` on both flattened, ``equiv_simple``: 50,710 of
50,710 equivalence cells proven, 51 minutes). It costs 799 um2 of synthesized area (24,570.2 against 23,770.6
um2) and 6,491 cells, and it does nothing for place_boxes' worst path,
which stays inside the picker. Its first global placement, in which a
command-line setting split the box list so that only the west box was
capped, stopped on GPL-0307 (divergence at iteration 280, HPWL +17.8%).
The second, with both boxes as in place_boxes, stopped the same way at
the same iteration (HPWL +18.1%, the guide region's overflow at 0.22).
place_boxes, whose only difference is the RTL, converged. The change is
not committed.
