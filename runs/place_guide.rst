Placement of the fast paths' RTL, a guide for the data pickers and earlier data claims
======================================================================================

The RTL of 2d63246 adds the fast paths' turns to the RTL of route_repairs
(208aa16), which placed at -30.3 ps. It placed at -288 ps. These runs find
why and what mends it. Every run used ``PNR_THREADS=4`` on this machine,
several side by side, and the synthesis of 2d63246 (``make synth``). The
placements of 38182fd (place_claims and place_claims_free) have their own
record, place_sets.rst.

=====================  ===================================================  ===============================
run                    RTL and placement settings                           stages
=====================  ===================================================  ===============================
place_repairs          RTL of 2d63246, no guide                             placement, tree, repair
place_guide            RTL of 2d63246, data picker guide (db443a2, with     placement, tree, repair,
                       the guide dropped before detailed placement as in    global route (first stage)
                       7b2c84d)
place_guide_beat       as place_guide, and a second guide for the beat      placement
                       lookup registers (7b2c84d)
=====================  ===================================================  ===============================

Two more runs gave nothing new: ``PNR_PLACE_OPTIONS=-timing_driven_net_weight_max 5``
with the guide, and without it, reached the global placement of
place_guide and place_repairs to the last digit (-366.86 ps and -455.18 ps),
so the option does not change this placer's result. A timing overflow list
of ``50 30`` also repeated place_guide's global placement exactly. They were
stopped there.

Placement of 2d63246 (place_repairs)
------------------------------------

=====================================  ==============  ==============
figure (SS, placement parasitics)      route_repairs   place_repairs
=====================================  ==============  ==============
global placement, setup WNS            -154.0 ps       -455.2 ps
global placement, setup TNS            -28.9 ns        -110.0 ns
detailed placement and repair, WNS     -30.3 ps        -287.9 ps
violating endpoints after the repair   15              674
tree and repair, setup WNS             -3.6 ps         -294.4 ps
tree and repair, hold WNS at FF        +9.5 ps         +9.3 ps
hold buffers                           11,564          11,302
=====================================  ==============  ==============

The worst path runs from the chi_tx_dat data picker's bank index
(``u_tracker.u_pick_chi_data.bank_index[3]``) through the data field mux,
the read port's mux and four buffers to ``raddr_in[2]`` of lane 7, with 260
ps in the last four buffers. The final mux stood at (142, 237) um and the
lanes' pins at y = 13 to 47 um. The data pickers' registers averaged
y = 243 to 251 um, at the north edge, against 144 to 148 um in
route_repairs. The tree and repair did not move that path.

The logic itself did not get deeper. A scratch OpenSTA session on the two
synthesized netlists, at SS with no wires, read the worst path into the
lanes' read address at +71.6 ps for 2d63246 and +41.5 ps for 208aa16, and
the chi_tx_rsp credit at +293.9 ps and +329.7 ps.

Guide for the data pickers (place_guide)
----------------------------------------

``PNR_PLACE_GUIDES`` holds the registers of the two data pickers and of the
read data's second try (157 instances) in a box from (55, 115) to
(125, 175) um during global placement. The first version left the region in
the database, and the detailed placer failed on 12 buffers inside the box
(DPL-0036), since it keeps every cell outside a group out of a region. The
stage now drops the regions before it writes ``4_global_place.odb``, and
place_guide's database was given the same step by a scratch script before
its detailed placement.

=====================================  ==============  ==============
figure (SS)                            place_guide     place_guide_beat
=====================================  ==============  ==============
global placement, setup WNS            -366.9 ps       -386.8 ps
global placement, setup TNS            -125.8 ns       -211.4 ns
detailed placement and repair, WNS     -207.3 ps       -188.8 ps
detailed placement and repair, TNS     -14.46 ns       -56.54 ns
=====================================  ==============  ==============

With the guide the data pickers stand at y = 163 to 166 um, and no lane's
read address is among the failing endpoints. The worst endpoints after
place_guide's repair were::

  -207.3 u_tracker.fast_data_chi$_DFF_P_/D
  -188.0 u_tracker.fast_data_valid$_SDFF_PN0_/D
  -184.1 u_tracker.beat_write$_SDFF_PN0_/D
  -147.0 u_arbiter.u_credit_chi_snp.available$_SDFF_PN0_/D
  -146.2 u_arbiter.u_credit_chi_rsp.available$_SDFF_PN0_/D
  -118.3 u_arbiter.u_credit_chi_req.available$_SDFF_PN0_/D
   -81.1 u_arbiter.form_data_resp[0]$_DFF_P_/D

The first three are the beat lookup from the chi_rx_dat queue's head at
the east edge, whose placement moved between runs (its registers at
(110, 192) um). The credit paths start at a data picker's bank index and
go through the withdrawal compare of the data claims, the direction, the
record port claim and the re-issue commit to the credit counter of
chi_tx_snp, chi_tx_rsp or chi_tx_req. That compare joined the claims with
the fast paths' change. A second guide for the beat lookup's 38 registers
(place_guide_beat) moved the worst endpoint elsewhere and raised the TNS,
so the default keeps the data picker guide only.

place_guide went on through the tree and repair and the first global route
stage:

* tree: core_clk insertion mean 282.1 ps, 260.3 to 317.8 ps, spread
  57.5 ps;
* repair: setup -178.9 ps (TNS -58.3 ns) at SS, hold +11.4 ps at SS and
  +8.3 ps at FF, 10,801 hold buffers;
* global route: no overflow after 16 extra iterations in 41 min 22 s,
  usage 59.51% on M2 to M7 (48.98% in route_repairs), 3,109,759 um of
  wire (2,543,680 um), setup -116.3 ps (TNS -19.6 ns) and hold -14.0 ps at
  SS and +4.5 ps at FF on its estimate.

The guided placement has 15% more wire than the unguided one (legalized
HPWL 2,114,564 um against 1,857,190 um), which the global route shows as
well.

Earlier data claims (RTL of 38182fd)
------------------------------------

The data claims now leave out the withdrawal compare. With that alone
(6bed469) the workload run read a buffer read rate of 0.9773 and a write
rate of 0.9810, because withdrawn picks of a second try's entry kept their
claim. 38182fd also skips an entry in both data pickers while its second
try is offered, so no bank loads it then, and the fast-commit withdrawal is
gone. The bench built from 38182fd with the merged bench cases passed all
twelve runs (45 s one after the other): header rates 1.0287 to the fabric
and 1.0370 to the host, buffer write rate 0.9920 and read rate 0.9800,
header latency 7 and read data latency 5 (host 4, fabric 5).

The placements of this RTL are in place_sets.rst.

What is not settled
-------------------

* The beat lookup path from chi_rx_dat, which was -186 ps before the repair
  in place_check_derate as well and reached -28.6 ps only in route_repairs.
* The buffer read rate of 0.9800 meets its limit of 0.98 with no margin.

The pictures are ``place_repairs.png`` and ``place_guide.png``, the
detailed placements by unit (``make picture``).
