Placements and repairs of the RTL with the requester IDs in the entries
=======================================================================

These runs take the RTL of 16d5baa, in which CompData from its picker takes
the requester's IDs from its entry, through synthesis and placement, and one
of the placements on through the tree and the repair. They used the scripts
of 16d5baa, except where a row names a change.

======================  ========  ===============================================  ==============================
run                     threads   settings                                         stages
======================  ========  ===============================================  ==============================
place_origin            8         the data picker guide (78, 136) to (102, 154)    synthesis, placement, tree,
                                  um, as committed                                 repair (stopped, see below)
place_origin_alloc      8         the same guide and a second one holding the      placement
                                  allocator's 31 candidate registers in (17,
                                  170) to (31, 182) um
repair_origin           7         place_origin's tree, scan flops at their size,   repair
                                  a2fbf50's second legalization
repair_origin_sized     7         place_origin's tree, with the SDFH scan flops    repair
                                  sizable by the repair (a2fbf50's dont-use list)
======================  ========  ===============================================  ==============================

Placement
---------

The figures are at SS with placement parasitics and ideal clocks, from
``placed.rpt``.

=====================  ================  ===============  ================
run                    global placement  detailed place.  legalized HPWL
                       WNS, TNS          WNS, TNS
=====================  ================  ===============  ================
place_origin           -257.0 ps,        -111.7 ps,       2,156,651 um
                       -68.0 ns          -13.54 ns
place_origin_alloc     -641.6 ps,        -170.0 ps,       1,843,029 um
                       -165.2 ns         -42.12 ns
=====================  ================  ===============  ================

The synthesized netlist has 792 more flops (23,347) and 96 more clock gates
(697) than that of 60062ec, the eight ID bits of each entry and their
gates, and 405 um2 more cell area (23,052 um2 by the synthesis statistics).
The start utilization is 51.32% (``make check-floorplan`` in the
clean-clone CI dry run of 16d5baa), which the floorplan check now lists as
a known miss.

The worst path of place_origin runs from the allocator's candidate register
``hreq_ready[6]`` through the candidate compares and the ranking to
``single_ready[0]``, as in the global route of route_guide24. Its first
stage is the flop itself, an SDFHx1 whose QN drives 17.1 fF with a slew of
224 ps in 139 ps::

  6   17.1  223.6  139.3  139.3 ^ u_tracker.u_allocator.hreq_ready[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  ...
                            -111.7   slack (VIOLATED)

The second guide of place_origin_alloc pulled the allocator's registers
together, and global placement came out with 15% less wire, but at
-170.0 ps. Its worst path runs from a CompData bank's held flag in the
data picker to ``u_arbiter.form_data_memdata``, whose last net (24 fF) is
the long one, so the allocator guide is not kept.

``place_origin.png`` is the detailed placement of place_origin by unit
(``make picture``).

Repair after the tree
---------------------

The scan swap maps every flop to SDFHx1, and ``SDF*`` was in the repair's
dont-use list, so no repair could size a flop whose QN drives a long net.
repair_origin_sized ran the repair on place_origin's tree with ``SDFL*`` in
its place (a2fbf50). The setup repair's last line of each run, before the
hold repair and legalization, from ``8_repair.log``::

  place_origin         final | 94 | 4648 | 590 | 27 | 433 | +0.4% | -65.555 | -116690.4 | -1710.8 | 74 | u_tracker.link_host_copy[15]
  repair_origin_sized  final | 70 | 3051 | 181 | 16 | 237 | +0.2% | -26.356 | -116170.0 |  -175.7 | 20 | u_tracker.link_host_copy[15]

Sizing the flops took the repair's setup estimate from -65.6 to -26.4 ps
and its endpoint TNS from -1.71 to -0.18 ns, with fewer cells resized and
buffers inserted. The hold repair then inserted 11,831 and 11,855 hold
buffers.

Both runs then stopped in the legalization after the repair::

  Total Placement Failures:         40
  [ERROR DPL-0036] Detailed placement failed.

The 40 cells that found no site within the default reach (about 27 um) are
host ingress skid registers (``u_host_ingress.u_dat_queue.skid_data``),
tracker cells and a clock buffer, in both runs, so flop sizing is not the
cause. Since a2fbf50 the repair tries legalization once more with a reach of
``PNR_REPAIR_REACH`` (80 um) and notes it in its report. Both repairs were
started again from the tree with that change, and both needed the second
try. ``8_repair.rpt``:

=====================  ===========  ==========  =========  ============
run                    setup WNS    setup TNS   hold (FF)  hold buffers
=====================  ===========  ==========  =========  ============
repair_origin          -65.5 ps     -2.25 ns    +8.3 ps    11,831
repair_origin_sized    -43.9 ps     -0.63 ns    +8.4 ps    11,855
=====================  ===========  ==========  =========  ============

Flop sizing is kept as the default (a2fbf50). In repair_origin_sized the
repair script was replaced by a copy with a changed comment while the run
was reading it, and the session ended with a Tcl error (``invalid command
name "te_stage"``) after the report had been written and the database had
been saved; the database was taken on as it was.

The global route of repair_origin (flops at their size) had run all 30 of
its extra iterations without removing the overflow, and had begun to drop
the clock rule on clock nets to ease congestion (GRT-0273, 15 nets), when
the session's runs ended. The global route of repair_origin_sized had just
started. Neither has figures.
