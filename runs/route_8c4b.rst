Clock tree, repair and routing probes on the placement of 8c4b6c3
=================================================================

The database of run place_8c4b (RTL of commit 8c4b6c3, -67.7 ps after
placement) was taken through ``make repair PNR_THREADS=6``: scan
stitching, the clock tree with split clock gates, then repair_design, setup
repair at SS and hold repair at both corners. Scan stitching and the tree
took 3 minutes, the repair 69 minutes.

.. image:: route_8c4b_congestion.png
   :width: 150

::

  core_clk  22699 registers, insertion mean 309.0 ps, 279.3 to 340.7 ps, spread 61.4 ps
  cfg_clk      89 registers, insertion mean 76.4 ps, 69.8 to 84.6 ps, spread 14.8 ps
  Clock gates split by location: 172, into 1561 more gates of at most 24 registers within 25 um
  before  setup WNS   -905.4 ps, TNS  -360269.9 ps (SS); hold WNS   -70.6 ps (SS),   -59.5 ps (FF)
  after   setup WNS    -68.6 ps, TNS   -18437.7 ps (SS); hold WNS     7.2 ps (SS),   -14.7 ps (FF)
  [INFO RSZ-0032] Inserted 19241 hold buffers.

===========================================  ==========  ==========
figure                                       route_r2    route_8c4b
===========================================  ==========  ==========
RTL                                          b57f768     8c4b6c3
worst setup slack at SS after repair (ps)    -345.5      -68.6
total negative slack at SS (ns)              -864        -18.4
failing setup endpoints at SS                n/a         1,144
worst hold slack at FF (ps)                  -4.9        -14.7
hold buffers                                 19,138      19,241
core_clk insertion, largest (ps)             337.5       340.7
core_clk skew over the registers (ps)        54.7        61.4
instances after repair                       n/a         194,893
===========================================  ==========  ==========

The tree and repair now cost 0.9 ps against the placed slack (-67.7 ps),
where they cost 120 ps on b57f768: the enables of the stage A registers and
the formation fields are gone, so the worst paths after the tree are the
placement's families again (an entry's valid into its host link value,
-68.6 ps; an entry's write flag into the host issue picker, -60.6 ps; the
host snoop head into the allocation search, -46.6 ps; the fast-path indices
into the entries' DBID flags, -42.4 ps; the CHI data header input into
``chi_beat_select``, -40.9 ps over 76 endpoints). The skew of 61.4 ps is
within the cap of 80 ps but above the aim of 60 ps.

Routing probes
--------------

Each probe routes the repaired database globally with the clock rules off.
FastRoute runs are ``make route-probe`` with three congestion iterations.
CUGR runs are the same script with ``global_route -use_cugr``; CUGR reports
its overflow in its own units, so only CUGR runs compare with each other.

=============  ========  ==========  ===================  ================
router         layers    adjustment  usage                overflow
=============  ========  ==========  ===================  ================
FastRoute      M2-M7     0.25        69.3%                206,115
FastRoute      M1-M7     0.25        68.6%                205,313
CUGR           M2-M7     0.25        n/a                  779,209
CUGR           M2-M7     0.10        n/a                  426,197
CUGR           M2-M7     0           n/a                  272,108
CUGR           M1-M7     0           n/a                  19,590
=============  ========  ==========  ===================  ================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1133160        773654           68.27%            12 /  2 / 52100
  M3             1598219       1214047           75.96%             2 / 11 / 57965
  M4             1225366        875499           71.45%             9 /  1 / 40429
  M5             1204839        846123           70.23%             2 /  7 / 24635
  M6              803757        539647           67.14%             7 /  1 / 19869
  M7              810319        447211           55.19%             1 /  7 / 11117
  Total          6775660       4696181           69.31%            33 / 29 / 206115

Even with the whole capacity (adjustment 0) CUGR leaves 96,762 of 190,261
nets with overflow. M1, which the specification allows for signals, adds
99,375 resources in FastRoute's count (under a tenth of M3's), because the
cells' own M1 shapes block it, and it leaves the FastRoute overflow where it
was. CUGR counts M1 as far freer than FastRoute does, which is why its
overflow falls with M1; that figure is not taken as evidence that M1 would
route. The hot region sits north of the lane stack's top end, between the
tracker and the data path, and reaches overflows of about 2,000 in a 10 um
bin.

Not run: global routing in the flow's stage (its clock-rule retries take
hours on a database that overflows), detailed routing, fill and GDS.
