Clock tree and repair on the placement of 8529a13
=================================================

The database of run place_8529 (-46.8 ps after placement) was taken through
``make repair PNR_THREADS=8``: scan stitching, the clock tree with split
clock gates, then repair_design, setup repair at SS and hold repair at both
corners. The tree and the repair took about 30 minutes at eight threads.

::

  core_clk  22701 registers, insertion mean 309.7 ps, 287.5 to 344.8 ps, spread 57.3 ps
  cfg_clk      89 registers, insertion mean 81.9 ps, 76.4 to 88.9 ps, spread 12.4 ps
  Clock gates split by location: 164, into 1437 more gates of at most 24 registers within 25 um
  before  setup WNS   -816.1 ps, TNS  -280840.9 ps (SS); hold WNS   -73.5 ps (SS),   -57.2 ps (FF)
  after   setup WNS    -81.2 ps, TNS   -13041.6 ps (SS); hold WNS    10.6 ps (SS),   -14.2 ps (FF)
  [INFO RSZ-0032] Inserted 19111 hold buffers.
  figure area_um2 24984.0

===========================================  ==========  ==========
figure                                       route_8c4b  route_8529
===========================================  ==========  ==========
RTL                                          8c4b6c3     8529a13
slack after placement (ps)                   -67.7       -46.8
worst setup slack at SS after repair (ps)    -68.6       -81.2
total negative slack at SS (ns)              -18.4       -13.0
worst hold slack at FF (ps)                  -14.7       -14.2
hold buffers                                 19,241      19,111
core_clk insertion, largest (ps)             340.7       344.8
core_clk skew over the registers (ps)        61.4        57.3
repair report's cell area (um2)              24,945      24,984
===========================================  ==========  ==========

The tree met the aim for skew (57.3 ps against 60 ps) and stayed within the
insertion cap of 350 ps, but the setup slack after the tree is 34 ps worse
than after placement, where on 8c4b6c3 the two were within 1 ps. The
failing endpoints were grouped by start and end with a separate script that
reads the repaired database at SS alone, with the SDC sourced again after
the tree. That script reads -108.1 ps where the repair stage, with both
corners loaded and its own clock wire model, reads -81.2 ps; the cause of the
difference was not looked into, so only the order of its families is used
here:

* the host snoop head (``u_host_ingress.snp_head``) into the allocation
  registers ``single_ready``, ``pair_ready`` and their flags;
* the ``chi_rx_dat`` inputs into the beat select, the clock-gate enables
  behind ``chi_rx_dat_valid`` (133 endpoints) and the data queue's skid
  register;
* ``chi_beat_select`` into ``fast_data_valid``, an entry's class into
  ``u_arbiter.room_chi_dat``, and ``host_rx_dat_valid`` into
  ``host_rx_dat_ready``.

The input families probably follow the port budgets, which move with the tree
(``at_mean_arrival``), and the allocation family starts at the ingress
heads, so the next RTL step is to take the allocation's take signals and
the beat select off the input ports' paths.

Not run: routing, on this database or any other, for the reason in
route_probes.
