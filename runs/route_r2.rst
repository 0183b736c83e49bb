Clock tree and full repair of the timing-driven placement
=========================================================

The database of run place_td (commit b57f768, -225.8 ps after placement)
was taken through ``make repair ROUTE_DIR=build/route_r2 PNR_THREADS=4``
with the flow's defaults: scan stitching, the split clock gates and the tree
of run cts_split, then repair_design, setup repair at SS and hold repair at
both corners. ``make route-probe`` then measured its congestion. The run took
53 minutes to the repaired database.

.. image:: route_r2_congestion.png
   :width: 150

::

  core_clk  21339 registers, insertion mean 307.0 ps, 282.7 to 337.5 ps, spread 54.7 ps
  before  setup WNS  -1206.6 ps, TNS -1449836.7 ps (SS); hold WNS   -73.2 ps (SS),   -60.0 ps (FF)
  after   setup WNS   -345.5 ps, TNS  -863700.5 ps (SS); hold WNS    10.2 ps (SS),    -4.9 ps (FF)
  [INFO RSZ-0032] Inserted 19138 hold buffers.
  Total          6548943       4788803           73.12%            37 / 33 / 257979

===========================================  ==========  ==========
figure                                       route_r1    route_r2
===========================================  ==========  ==========
placement                                    place_1058  place_td
setup repair after the tree                  no          yes
worst setup slack at SS after repair (ps)    -585.7      -345.5
total negative slack at SS (ns)              -1,532      -864
worst hold slack at FF (ps)                  -20.7       -4.9
hold buffers                                 16,639      19,138
overflow of the global-route probe           401,080     257,979
===========================================  ==========  ==========

The tree costs about 120 ps against the placed slack. Setup repair stopped at
-344 ps on the enables of clock gates (``_251355__part5``, the gate of the
data queue's ``form_data_index``, and before that ``_251208_``, the gate of
``host_fast_address`` on ``host_go``), because a gate's clock comes about
80 ps before its registers' clock. Commit 79d576a takes the stage A registers
off their enable, and the arbiter's formation fields lose the commit from
their enables in the next RTL round.

Not run: global routing beyond the probe and detailed routing, because the
probe still overflows by 257,979.
