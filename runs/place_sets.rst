Placements of the data picker sets and the hole left by the guide
==================================================================

These runs place the RTL with the earlier data claims (38182fd) and the RTL
with a sticky picker for each set of the two data pickers (95599be, and
60062ec, which decodes both sets' bank indices before the set choice). They
end at detailed placement, except route_claims, which takes place_claims
on through the tree, the repair and the global route. The last two runs
shrink the guide box of the data pickers, whose hole in the middle of the
core the pictures of this record show. Each run used the scripts of its
RTL's commit, except place_sets_seeds and place_sets_free, which used those
of e16e8bd.

=====================  ========  =============================================  ==========================
run                    threads   RTL and placement settings                     stages
=====================  ========  =============================================  ==========================
place_claims           4         38182fd, data picker guide (55, 115) to        synthesis, placement
                                 (125, 175) um
place_claims_free      4         38182fd, ``PNR_PLACE_GUIDES=none``             placement
route_claims           6         place_claims' database                         tree, repair, slew stage,
                                                                                global route (see below)
place_sets             6         95599be, the same guide                        synthesis, placement
place_sets_decode      6         60062ec, the same guide                        synthesis, placement
place_sets_guide16     4         60062ec, guide box (82, 139) to (98, 151) um   placement (failed)
place_sets_guide24     4         60062ec, guide box (78, 136) to (102, 154) um  placement, then tree,
                                                                                repair, global route
                                                                                (8 threads)
place_sets_seeds       6         60062ec, the guide as fixed seeds over         placement
                                 (82, 139) to (98, 151) um
                                 (``PNR_PLACE_GUIDE_MODE=seed``)
place_sets_free        4         60062ec, ``PNR_PLACE_GUIDES=none``             placement
=====================  ========  =============================================  ==========================

Placement figures
-----------------

All figures are at SS with placement parasitics and ideal clocks, from
``placed.rpt`` and the global placement's timing report.

=====================  ==============  ===============  ================
run                    global place.   detailed place.  legalized HPWL
                       WNS, TNS        WNS, TNS
=====================  ==============  ===============  ================
place_claims           -392.2 ps,      -117.7 ps,       2,204,058 um
                       -120.6 ns       -18.53 ns
place_claims_free      -298.7 ps,      -177.1 ps,       1,868,362 um
                       -73.4 ns        -31.37 ns
place_sets             -368.4 ps,      -133.3 ps,       2,159,301 um
                       -108.8 ns       -28.11 ns
place_sets_decode      -400.3 ps,      -174.4 ps,       2,202,941 um
                       -134.6 ns       -27.01 ns
place_sets_guide24     -267.3 ps,      -100.4 ps,       2,060,949 um
                       -63.9 ns        -6.86 ns
place_sets_seeds       -270.4 ps,      -126.2 ps,       2,075,901 um
                       -72.9 ns        -4.64 ns
place_sets_free        -596.1 ps,      -234.0 ps,       1,967,548 um
                       -170.1 ns       -71.89 ns
=====================  ==============  ===============  ================

The worst paths after detailed placement:

* place_claims: from the chi_rx_dat queue's head through the beat lookup
  (the entry reads by the beat's index and the generation compare) to
  ``u_tracker.fast_data_valid``, about twenty levels of logic.
* place_claims_free: from ``late_link_host_valid`` to
  ``link_host_copy[8]``, with one buffer of 161 ps and one AND of 129 ps
  driving long wires.
* place_sets: from a CompData bank's held flag (``u_pick_chi_data.u_first``)
  through the set choice and the mixed bank index into the field read and
  on to the chi_tx_dat credit. 60062ec moves the set choice behind the
  decode of each set's index.
* place_sets_decode: from an entry's snoop lock through ``want_comp`` and
  the requester picker to the chi_tx_rsp credit, again through two buffers
  of 133 ps and 147 ps on long wires.

The worst path changes from run to run, and the long stages are wire. The
pictures show why. The guide's box of 70 by 60 um holds only the guided
instances (265 at 60062ec), because the global placer gives a region to its
group alone, so 4,200 um2 in the middle of the core (8.7% of its 48,359
um2) stay nearly empty, and the tracker is spread around them. The guided
placements have 15% to 18% more wire than the one without a guide. The
guide fixed the data pickers' distance to the lanes, but its box was sized
as if the whole tracker's middle were guided.

The box was then shrunk to about two and four times the guided cells'
area, and a third way holds the guided cells as fixed seeds on a grid over
a small box during global placement, so that they take only their own area,
and releases them before detailed placement:

* place_sets_guide16 (192 um2) failed in global placement on GPL-0307: the
  guide's region reached its density at once while the rest of the core
  was still spreading, and the placer stopped on the divergence.
* place_sets_guide24 (432 um2) placed at -100.4 ps (TNS -6.86 ns) with 6.4%
  less wire than the large box. Its worst path is the beat lookup from the
  chi_rx_dat queue's head to ``fast_data_valid``, with one buffer of 132
  ps. This box is now the default (36887e8).
* place_sets_seeds placed at -126.2 ps with the lowest TNS (-4.64 ns). Its
  worst path runs from the host_tx_req credit to the chi_tx_req credit
  through two gates of 173 and 98 ps. The seed mode stays an option.
* place_sets_free, without the guide, placed at -234.0 ps (TNS -71.9 ns),
  as the earlier RTL did without it, so the guide is kept.

Tree, repair and global route of place_claims (route_claims)
------------------------------------------------------------

* tree: core_clk insertion mean 281.6 ps, 257.8 to 326.3 ps, spread
  68.5 ps (aim 60 ps);
* repair: setup -165.9 ps (TNS -58.0 ns) at SS, hold +13.8 ps at SS and
  +6.2 ps at FF, 11,036 hold buffers (5,703 on data inputs from input
  ports, 2,177 on scan inputs from registers);
* worst path after the repair: from ``u_pick_host_data.bank_index`` through
  the kind read of the pick (``memdata_kind``) and the host record claim
  into the re-issue commit and the chi_tx_req credit, launched at 329.2 ps
  of clock insertion and captured at 254.9 ps. The data picker of 95599be
  names its set from flops, so this kind read is gone;
* global route: after 34 extra iterations in about two hours it had not
  removed its overflow, and it had dropped the clock rule on 21 clock nets
  to ease congestion. It was stopped. That placement holds the large
  box's hole.

Buffer read rate on the sign-off command's bench build
------------------------------------------------------

The sign-off command builds the bench with ``--x-initial unique`` and runs
it with ``+verilator+seed+1``, so its workload traffic differs from a plain
build's. The sign-off command's bench build of the clean-clone CI dry run
was run again with seeds 1 to 8 on the RTL before the data picker sets
(38182fd, from the dry run of that commit) and after them (720bcd7).

=====  ===================  ===================
seed   read rate, 38182fd   read rate, 720bcd7
=====  ===================  ===================
1      0.9797               0.9740
2      0.9827               0.9780
3      0.9773               0.9720
4      0.9820               0.9770
5      0.9860               0.9863
6      0.9817               0.9877
7      0.9800               0.9807
8      0.9790               0.9783
=====  ===================  ===================

The limit is 0.98. The sign-off command's own seed (1) misses it on both
RTLs. A scratch copy of 60062ec with counters in the arbiter and the
tracker, not committed, counted at seed 1 83 cycles in which a data beat
waited and the read port did not read. In 81 of them the chi_tx_dat data
picker held CompData that did not claim the fabric record macro because a
held host issue went first, and in 77 of those the host issue committed,
so the macro was busy and the host data picker held nothing. Giving CompData
every other such cycle (a scratch change, not committed) lowered the read
rate at all eight seeds (0.9707 to 0.9800), as the plan's Pickers section
expects of deferred host issues. A second read of the requester's IDs for
CompData, or a copy of them in the entry, would remove the conflict. It is
not built.

Pictures
--------

``place_sets_decode.png`` is the detailed placement of place_sets_decode by
unit (``make picture``), with the guide's hole in the middle of the core.
``place_sets_guide24.png`` is that of place_sets_guide24, whose box is
partly filled by the guided cells and the logic next to them.

Tree and repair of place_sets_guide24
-------------------------------------

The tree, repair and global route of place_sets_guide24 ran in its
checkout of 60062ec on eight threads:

* tree: core_clk insertion mean 284.9 ps, 263.2 to 321.0 ps, spread
  57.8 ps (aim 60 ps);
* repair: setup -108.8 ps (TNS -9.57 ns) at SS, against -165.9 ps (TNS
  -58.0 ns) for route_claims, hold +13.1 ps at SS and +6.7 ps at FF, 10,978
  hold buffers (4,666 on data inputs from input ports, 2,938 on scan
  inputs from registers);
* worst path after the repair: from the chi_rx_req queue's head to the
  allocator's ``pair_ready[1]``, launched at 301.5 ps of clock insertion
  and captured at 253.8 ps, with two stages of 105 and 101 ps;
* the global route, run again from the slew stage's database in a later
  session on eight threads (36 min), removed its overflow in its extra
  iterations and read setup -97.0 ps (TNS -5.58 ns) at SS and hold +10.0
  ps at SS and -16.9 ps at FF on the routed estimate. Below -50 ps lie only
  15 endpoints, every one an allocator candidate register (``pair_ready``,
  ``single_ready``, ``hreq_ready[2]``); the next worst is -44.7 ps. The
  worst path runs from ``hsnp_ready[4]`` through the candidate compares and
  the ranking to ``pair_ready[1]``, 17 levels, launched at 273.0 ps of clock
  insertion and captured at 236.3 ps. The allocator's 31 candidate
  registers lie 28 by 49 um apart (x 6.6 to 34.7 um, y 162.3 to 211.1 um);
* the repair after the global route (``PNR_GLOBAL_ROUTE_REPAIR=1``, off by
  default) stopped in its setup repair on GRT-0013 (a net missing from the
  router's structures during the incremental route), so it was not used;
* no detailed route was started, since setup was below the -50 ps gate and
  the RTL changed next (16d5baa).
