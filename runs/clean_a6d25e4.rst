Clean-checkout ``make signoff`` of a6d25e4
==========================================

The first ``make signoff`` from a clean checkout ran in a fresh clone of
commit a6d25e4 with an empty build folder, eight threads for the stages and
twelve for detailed routing::

  make signoff PNR_ROUTE_GATE=0 PNR_ROUTE_ITERATIONS=1 PNR_CLOCK_NDR_NETS=none \
    PNR_GLOBAL_ROUTE_REPAIR=0 PNR_CONGESTION_ITERATIONS=3 \
    PNR_THREADS=8 PNR_ROUTE_THREADS=12 SIGNOFF_CORES=8

The settings are those of run route_first_pass, which take a netlist that
does not route to GDS so that every miss is known by class. The lanes were
still stacked on the centre line at that commit. The run stopped in the
final stage, so it made no GDS, and neither the sign-off command nor the
project's own checks ran.

Stages
------

=========================  ========  ==================================================
stage                      end       figures
=========================  ========  ==================================================
synthesis                  8 min     the same netlist as run synth_names (equal files)
placement                  58 min    setup WNS -61.9 ps, TNS -4.07 ns (SS)
scan stitching, tree       2 min     insertion 355.5 ps, skew 68.8 ps (SS)
repair at SS and FF        51 min    setup -104.0 ps, TNS -7.74 ns; hold -19.4 ps (FF)
global route               13 min    overflow 194,662, usage 69.0%, setup -340.1 ps
detailed route             1 h 27    551,093 violations after two passes, 0 unrouted
fill                       1 min     660,975 fillers
final stage                stopped   see below
=========================  ========  ==================================================

The detailed route peaked at 35.4 GB. Its violations by class are those of
route_first_pass (about 207,000 shorts, 217,000 end-of-line keep-outs,
spacing and cut spacing on M2 to M7).

The stop
--------

::

  Wrote build/pnr/6_final.def and build/pnr/6_final.v
  Error: final.tcl, 36 invalid command name "NULL"

The final stage traces the scan chains again. A chain flop's clock led to
``_266791__part18``, one of the 1,364 copies that ``flow/scripts/cts.tcl``
makes when it splits the clock gates by location, and that copy's CLK pin
was unconnected. The tree database (``7_cts.odb``) already showed it: the
original gate ``_266791_`` sat on ``clknet_leaf_4_core_clk`` and its copy on
nothing, so the tree builder had dropped that one sink. Three registers of
``u_arbiter.u_out_host_dat`` were unclocked in this layout.

Commit 0b8b1ec reconnects any gate copy that the builder leaves without a
clock to its original's clock net, stops on any other clock gate without a
clock, and makes the chain trace name the gate instead of failing on it.
Run on the fill database of this run, the trace now reports::

  Scan chain problem: chain 0: u_arbiter.u_out_host_dat.skid\[0\]\[428\]$_DFF_P_ has no clock from a port
  (net _266791__part18_gclk comes from _266791__part18 (ICGx3_ASAP7_75t_SL), whose CLK pin is unconnected)

Not done
--------

The run did not reach GDS, ``signoff run`` or the own checks, so it adds
no sign-off figure to those of route_first_pass. It was not resumed: by
the time it stopped, the lanes had moved into one row and the tracker had
changed (runs place_lane_row and place_indices), so its layout was no
longer the design's.
