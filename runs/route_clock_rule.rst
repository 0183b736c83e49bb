Global and detailed route with the clock rule at the default width
==================================================================

At double width on M5 the detailed router left 37,691 Rect Only markers on
M5 after its first pass, and that class fell by only 14% in the second
(run route_final). With the width taken off M5 the class was gone there
(run route_rule_m5). The flow's clock rule now doubles the spacing on the
clock layers (M5 to M7) and the width only on the layers of
``PNR_CLOCK_WIDE_LAYERS``, through one procedure (``clock_rule``) that the
tree stage calls.

Both attempts below start from the repaired database of run route_banks
(RTL efacdca). A scratch OpenROAD session set that database's
``clock_double`` rule with the same procedure, then ``make`` ran the flow's
global route and detailed route (twelve router threads). The tree and the
repair were not run again. The tree stage makes the rule after the tree is
built, so the tree itself does not change. Whether the repair's placement
estimate reads the rule's widths was not checked, so a clean rebuild can
differ from these runs in the repair.

First attempt: double width on M6 and M7
----------------------------------------

With ``PNR_CLOCK_WIDE_LAYERS=M6-M7`` (scripts of 2c3b6e5)::

  after M5 width 24 spacing 48 (default 24 24)
  after M6 width 64 spacing 64 (default 32 32)
  after M7 width 64 spacing 64 (default 32 32)

The first detailed-route pass left 148,207 markers, with Rect Only at
7,159 on M6 and 1,502 on M7, against 4,576 and 873 in run route_rule_m5::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing      123      0   3498      0   6624      0   1429      0   2301      0   3270      0   1916
  Rect Only            0      0      0      0      0      0      0      0      0      0   7159      0   1502
  Short                0      2  13645    888   7029    103   2318    160   1653    103   2073     86   1231

The kit's tech LEF gives M4 to M7 a width table, and it explains the
class::

  LAYER M5  WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 ...
  LAYER M6  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544
  LAYER M7  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544

A wire on these layers is either of the default width or five times it and
more, so a double-width wire is illegal on every clock layer. The route was
stopped at the start of its second pass, and the flow's rule became double
spacing with the default width on M5 to M7 (``PNR_CLOCK_WIDE_LAYERS=none``,
9609b16). A width of five times the default would take five tracks for each
of the 3,180 clock nets, so it was not tried.

Second attempt: double spacing only
-----------------------------------

With ``PNR_CLOCK_WIDE_LAYERS=none`` (scripts of 9609b16)::

  after M5 width 24 spacing 48 (default 24 24)
  after M6 width 32 spacing 64 (default 32 32)
  after M7 width 32 spacing 64 (default 32 32)

===========================================  ================  ==============  ==============
global route                                 route_resistance  first attempt   second attempt
===========================================  ================  ==============  ==============
clock rule width on M5 / M6 / M7             2x / 2x / 2x      1x / 2x / 2x    1x / 1x / 1x
overflow                                     0                 0               0
clock nets whose rule was dropped            0                 0               0
wire length (um)                             2,647,452         2,649,778       2,648,200
usage of M5 / M6 / M7                        47.0 / 40.3 /     46.4 / 41.5 /   46.1 / 41.1 /
                                             34.3%             34.4%           35.0%
setup WNS at SS, routed estimate (ps)        -24.1             -22.8           -27.8
setup TNS at SS (ns)                         -0.70             -0.76           -0.72
hold WNS at SS / FF (ps)                     -3.9 / +1.6       -3.7 / +1.5     +6.8 / -0.1
route time                                   18 min 46 s       17 min 7 s      15 min 23 s
===========================================  ================  ==============  ==============

The router keeps no usage map once it ends, and with no overflow its
congestion report is empty, so ``make usage-map`` rebuilds one from the
guides that it stored: each net counts once in each gcell and layer that
its guides cover, against the tracks that cross the gcell on M2 to M7.
Guides are bloated around pins and blockages are not taken off, so this
reads lower than the router's 50.62% on average and higher in dense pin
areas. For the second attempt::

  usage_map: 332 x 465 gcells, mean usage 43.3%, median 43.7%, highest 116.1%
  usage_map: 3460 gcells (2.2%) at 80% or more
  usage_map: 553 gcells (0.4%) at 90% or more
  usage_map: 46 gcells (0.0%) at 100% or more

.. image:: route_clock_rule_usage.png
   :width: 332
   :alt: Usage of the global route by gcell: green over most of the core, yellow to red in the middle of the tracker, dark over the eight lane macros in the south and the record and byte-valid macros in the north

The busiest gcells are in the middle of the core, inside the tracker,
and in two patches near the west and east edges. No region stands
out as a band.

Detailed route
--------------

The detailed route of the second attempt runs on twelve threads, with the
database written after each pass.
The first pass took 35 min 46 s (peak 29.2 GB) and left 131,400 markers,
none of them Rect Only::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      1      0      2      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0      0   1726      0   1555      0    412      0    934      0
  EOL                  0      0   7388      0   3397      0   1285      0    315      0    212      0     64
  Metal Spacing      128      0   3493      0   6467      0   1396      0   1944      0   1633      0   1105
  Recheck             38      0   7114      0   5341      0   2425      0    916      0    311      0     68
  Short                0      1  13414    914   6866    129   2187    154   1594     71   1359     37    851
  eolKeepOut           0      0  34356      0  10736      0   6387      0   1587      0    877      0    210

===============================  ============  =============  =============  ==============
after the first pass             route_final   route_rule_m5  first attempt  second attempt
===============================  ============  =============  =============  ==============
clock rule width M5 / M6 / M7    2x / 2x / 2x  1x / 2x / 2x   1x / 2x / 2x   1x / 1x / 1x
markers                          194,142       143,247        148,207        131,400
Rect Only on M5 / M6 / M7        37,691 /      0 / 4,576 /    0 / 7,159 /    0 / 0 / 0
                                 4,414 / 854   873            1,502
time of the pass                 40 min 23 s   35 min 26 s    36 min 53 s    35 min 46 s
===============================  ============  =============  =============  ==============

A scratch OpenROAD session timed the snapshot after the first pass on the
kit's extraction (``rcx_patterns.rules``), with its shorts and markers
still in it, so the figures are an early read and not a sign-off::

  snapshot setup WNS   -125.2 ps, TNS    -55082.7 ps (SS); hold WNS     6.8 ps (SS),    -1.6 ps (FF)
  snapshot slew violations 3053, capacitance violations 1
  core_clk slow   22522 pins, insertion 242.3 to 293.2 ps, spread 51.0 ps
  core_clk fast   22522 pins, insertion 171.2 to 206.1 ps, spread 34.8 ps
  cfg_clk  slow      89 pins, insertion 269.0 to 285.7 ps, spread 16.7 ps

With the default width and double spacing on M5 to M7, the routed tree
reads 293.2 ps of insertion and 51.0 ps of skew at SS, inside the aims of
300 ps and 60 ps (319.9 ps and 59.6 ps on the placement estimate, run
route_banks). The worst setup path runs through a NOR3x1 and an AOI21x1
of 163 ps and 204 ps inside a tracker entry, with its capture clock 38 ps
earlier than its launch clock. The post-route repair has not run on it.

The second pass took 47 min 41 s (peak 31.6 GB) and left 44,781 markers,
against 91,211 after the second pass of run route_final::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0   1148      0    774      0    116      0    252      0
  EOL                  0   2500      0   1657      0    851      0    222      0     21      0     10
  Metal Spacing      119   1011      0   3965      0    654      0    602      0    251      0    151
  Recheck             14    423      0    311      0     40      0      2      0      1      0      0
  Short                0   3238    275   2902     38   1333     44    425      1     78      7     22
  eolKeepOut           0  10464      0   5257      0   4344      0   1113      0    111      0     33

The same read of the snapshot after the second pass::

  snapshot setup WNS   -148.8 ps, TNS    -59979.9 ps (SS); hold WNS     4.9 ps (SS),    -1.1 ps (FF)
  snapshot slew violations 3283, capacitance violations 1
  core_clk slow   22522 pins, insertion 242.7 to 293.2 ps, spread 50.6 ps
  core_clk fast   22522 pins, insertion 169.4 to 206.4 ps, spread 37.0 ps

The tree holds its figures, but setup on the routed wires is worse than
the routed estimate's -27.8 ps. The worst path is the enable of a split
clock gate, broadcast from ``u_tracker.s1_fabric_valid`` through seven
buffers, where the flop's QN takes 169.8 ps and a BUFx2 in the chain
154.9 ps on their routed loads. This is the kind of path that the
post-route repair (resizing on the extraction) is for; it has not run.

The third pass, the last of the router's full passes, left 41,176. From
the fourth pass on the router reroutes only around its markers, and the
count fell quickly:

======  =========  ==========  ======  =========  ==========
pass    markers    time        pass    markers    time
======  =========  ==========  ======  =========  ==========
1       131,400    35 min 46   9       508        3 min 39
2       44,781     47 min 41   10      354        3 min 57
3       41,176     41 min 46   11      278        3 min 52
4       5,613      24 min 21   12      175        3 min 58
5       2,000      6 min 49    13      153        5 min 26
6       1,101      3 min 39    14      128        6 min 12
7       794        2 min 48    15      126        7 min 43
8       596        2 min 47    16      117        8 min 19
======  =========  ==========  ======  =========  ==========

After the ninth pass the markers lay in a few 10 um squares, 348 of 508
in one of them near (105, 155) um inside the tracker, where the usage map
also peaks. The 400 cells placed in that square are mostly flattened
logic (OA22x2, AND4x1, OA33x2) with registers of tracker entries 40 to 47.
After the sixteenth pass 106 of the 117 markers lay in that same square.
By class and layer they were::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      3      0      2      0
  EOL                  0      3      0      6      0      2      0      2
  Metal Spacing        4      0      0     16      0      0      0      5
  Short                0     13      3      9      0      2      0      2
  eolKeepOut           0      9      0     18      0      9      0      9

The route was stopped at the landing, 3 h 36 min after it started, during
its seventeenth pass and before the router's next full pass (its
eighteenth), which would have taken about 40 minutes. The newest snapshot
(``drt_iter15.odb``, 117 markers) is kept for ``make detail-route-resume``.
No ``10_detail_route.odb`` was written.

What it does not settle
-----------------------

* The route is not finished. Whether the last markers clear, in the
  continuation or in the router's next full pass, was not run.
* The post-route repair, fill, the final stage and the sign-off command
  have not run on this layout. The timing figures above are read from
  snapshots with markers in them, on the kit's extraction, by a scratch
  session and not by the sign-off command.
* The kit update's +5% on M4 to M7 was not applied to the tree's figures.
* The continuation was started once on this layout from
  ``drt_iter15.odb``: it read the snapshot and took about 6 minutes for
  pin access and track assignment, and its first incremental pass had
  covered half of the die in 12 min 28 s, with 54 markers found there,
  when it was stopped at the landing. Whether the continued route clears
  the markers was not seen.
