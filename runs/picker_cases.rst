Data pickers formed for each commit
===================================

These runs place the data pickers whose next state is formed for each
commit (a14c5a2), a step of that change without its two new flops, the
data reads that read both picks of each bank (f7b4efe), and the fabric
ingress's copy of the opcode table's enable bits (17ba2d3). The RTL of
b95d604 had placed at -241.3 ps on paths inside the host data picker and
from its picks to the data output (run place_boxes).

==============  ========  ================================================  ============================
run             threads   what ran                                          stages
==============  ========  ================================================  ============================
picker_alone    1         each data picker alone, synthesized at SS with    synthesis, gate-level repair
                          ASAP7 LVT and SLVT and repaired without wires
                          (scratch scripts), against a 650 ps clock so
                          that its paths show
place_cases     8         a scratch step of a14c5a2: its picker without     synthesis to the repair
                          ``first_lower`` and ``start_mask``, with the      after the tree (stopped)
                          tracker and flow of a14c5a2 and the
                          legalization retry of c75b864
place_flops     6         a14c5a2 with the legalization retry of c75b864    synthesis to the repair
                                                                            after the tree (stopped)
place_dual      6         f7b4efe                                           synthesis, placement; scan
                                                                            stitching failed
place_table     5         17ba2d3                                           synthesis to the repair
                                                                            after the tree (running at
                                                                            the landing)
==============  ========  ================================================  ============================

picker_alone
------------

The worst paths of one picker, read after a gate-level repair of its own
synthesized netlist (inputs at 100 ps, the opens at 200 ps and ``advance``
at 550 ps)::

    figure                         b95d604     a14c5a2
    register to register           875.6 ps    722.9 ps
    advance to a register          906.7 ps    701.1 ps
    offered index                  498.9 ps    444.4 ps
    area after repair              598 um2     1,329 um2

The lockstep bench (``tests/unit/tb_ptb_data_picker_lockstep.sv``)
compared the new picker with the picker of 6026b08 at every cycle: seeds 1
and 2 of 300,000 cycles at 96, 100 and 128 entries, and before the two
flops were added 24 runs of 2,000,000 cycles, all without a difference.
Twelve edited copies of the picker were run against it: eleven failed,
one made no change, and one that loads a pick only when a search finds
nothing passed, since nothing reads a pick that is not held.

The two later changes read both data picks of each bank before the
offer's set selects (f7b4efe), and check the fabric request head against a
local copy of the opcode table's enable bits (17ba2d3). ``signoff run
--only bench`` passed 16 of 16 on the tree of each with the same figures
(header rates 1.0463 and 1.04, buffer rates 1 and 1, latency 7 and 5), and
the clean-clone CI dry run of 17ba2d3 passed all seven steps in 43 minutes
57 s: mutants 86.7% (26 of 30) and 85% (17 of 20), coverage 99.59% and
99.48%, start utilization 57.68% (the floorplan check's listed miss). Its
new mutant survivor inverts one bit of one bank's link read in the dual
read, which no bench case reaches.

Placement
---------

==================  ====================  ====================
figure              place_cases           place_flops
==================  ====================  ====================
synthesized area    24,688.3 um2          25,095.3 um2
cells               172,921               176,314
global placement    -374.34 ps,           -421.61 ps,
                    TNS -152.72 ns        TNS -179.78 ns
detailed placement  -144.39 ps,           -193.60 ps,
                    TNS -46.13 ns         TNS -62.28 ns
scan flops          23,381 in 25 chains   23,773 in 25 chains
==================  ====================  ====================

Detailed placement of place_cases first stopped on DPL-0036: global
placement had put 17 flops of the fabric data queue into the south
strip's east corner, near (183, 5) um, where no site lay within the
default reach. c75b864 retries with a reach of 80 um, and the cells moved
39.4 um at most. place_flops needed no retry (11.0 um at most).

The worst placed paths of place_cases are the data output's fields and
the byte-valid macro's read address (-144.4 and -122.4 ps), from a
bank's held pick through the offer to the reads of every entry of the
bank, where about 300 ps went to the buffer tree that carries each bank's
select to its 24 entries. The picker's own next state now ends at -118.0
ps (a deferred flag), and the allocator's candidates from the fabric
request head at -134.5 ps. In place_flops the read address reads -193.6
ps on the same kind of path, which f7b4efe answers by reading both picks
of each bank and selecting after the reads.

.. image:: place_cases.png
   :width: 400

The picture is ``make picture`` of place_cases' detailed placement.

Clock tree and repair
---------------------

==================  ======================================  ======================================
figure              place_cases                             place_flops
==================  ======================================  ======================================
core_clk            23,296 registers, 262.7 to 324.0 ps,    23,688 registers, 262.6 to 332.7 ps,
                    spread 61.3 ps                          spread 70.1 ps
cfg_clk             285.8 to 302.2 ps                       290.5 to 304.1 ps
before the repair   -895.2 ps, TNS -478.9 ns; hold -61.4    -1,241.7 ps, TNS -564.4 ns; hold
                    (SS) and -65.4 ps (FF)                  -73.6 (SS) and -70.4 ps (FF)
repair, when        -134.1 ps at iteration 1,120, 1,925     -201.8 ps at iteration 1,202, 1,922
stopped             endpoints failing                       endpoints failing
==================  ======================================  ======================================

Both repairs were stopped after 16 minutes, without a database, to leave
the cores to place_dual and a CI dry run. Neither was converging. Rows of
place_cases' repair::

    iter |  WNS (ps) |  StTNS (ps) |  EnTNS (ps) | fail. | worst endpoint
      0* |  -263.795 |   -179966.5 |   -115693.5 |   1925 | _313105__part6/ENA
    100* |  -140.202 |   -174240.2 |    -98820.4 |   1925 | u_tracker.u_allocator.hsnp_ready\[6\]$_SDFF_PN0_/D
    500* |  -134.077 |   -172341.5 |    -92324.0 |   1925 | u_tracker.u_allocator.hsnp_ready\[6\]$_SDFF_PN0_/D
   1000* |  -132.762 |   -172134.9 |    -91711.5 |   1925 | u_tracker.u_allocator.hsnp_ready\[6\]$_SDFF_PN0_/D

From iteration 350 on, its worst endpoint stayed at the allocator's host
snoop candidate. That path starts at the fabric request queue's head
opcode, reads the opcode table in the configuration block, and reaches
the allocator through the fabric take (``supported``, then
``request_valid``). The repair cannot shorten it, and it is the next path
to rebuild. place_flops' repair stayed on the line buffer's read address.

place_dual
----------

The dual data read (f7b4efe) converged in global placement, where place_select's
scratch change of the same idea had diverged on the RTL of b95d604.

==================  ====================
figure              place_dual
==================  ====================
synthesized area    26,071.9 um2
cells               184,376
global placement    -272.79 ps,
                    TNS -177.94 ns
detailed placement  -128.00 ps,
                    TNS -30.82 ns
==================  ====================

Its worst endpoints after detailed placement (``report_checks -format
end``, grouped by register name)::

    count   worst (ps)  endpoint
        4     -128.0    u_tracker.u_pick_chi_data.first_lower[]
        7     -109.1    u_tracker.u_allocator.single_ready[]
        8     -108.5    u_tracker.u_pick_chi_data.pick_after[]
       21     -106.7    u_arbiter.form_data_field[]
       83      -93.0    u_tracker.g_entry[].g_live.u_entry.dbid_pend
       63      -90.1    u_tracker.g_entry[].g_live.u_entry.issue_pend
        7      -81.1    u_line_buffer.u_byte_valid.u_macro/raddr_in[]
       56      -76.8    u_line_buffer.u_lane[].u_regfile.u_macro/raddr_in[]

The line buffer's read address went from -193.6 ps in place_flops to
-81.1 ps. The worst endpoint is now the fabric data picker's
``first_lower``, whose next value compares two search results with a
comparator after the searches, where the picker's other flags use
reductions beside them. Behind it come the allocator's candidates and the
entries' updates from the link values, which no change of this session
touches except 17ba2d3's shorter path to the fabric take.

.. image:: place_dual.png
   :width: 400

Scan stitching of place_dual stopped before the tree::

    Error: scan_stitch.tcl, 107 no flop of the chain starting at
    u_arbiter.u_out_chi_dat.skid\[1\]\[151\]$_DFF_P_ may end it (reset, and no synchronizer stage)

The stitcher cuts the core_clk flops into 24 strips by location and ends
each chain on a flop that the synchronous reset clears
(``PNR_CHAIN_END_FLOPS``). In this placement one strip holds none, so
the flow stops there. Which strip holds what depends on the placement, so
any ``make signoff`` can meet this, and the stitcher needs a fallback,
for example an end taken from a neighbouring strip. No fix has been made
yet.

place_table
-----------

17ba2d3 adds the fabric ingress's local copy of the table's enable bits to
place_dual's RTL.

==================  ====================
figure              place_table
==================  ====================
synthesized area    26,094.0 um2
cells               184,664
global placement    -315.08 ps,
                    TNS -165.09 ns
detailed placement  -93.08 ps,
                    TNS -22.21 ns
==================  ====================

::

    count   worst (ps)  endpoint
        4      -93.1    u_tracker.u_pick_chi_data.first_lower[]
       21      -73.1    u_arbiter.form_data_field[]
        8      -72.7    u_tracker.u_pick_chi_data.g_view[].g_bank[].last[]
        7      -71.4    u_tracker.u_allocator.hreq_ready[]
        7      -69.8    u_tracker.check_fabric_index[]
        7      -69.6    u_tracker.link_host_copy[]
        6      -69.2    u_tracker.u_allocator.pair_ready[]

The allocator's fabric candidates went from -109.1 ps in place_dual to
-69.2 ps. The worst endpoint is still the fabric data picker's
``first_lower`` (-93.1 ps), 822 endpoints fail in all, and no endpoint is
worse than -93.1 ps. Global placement reads worse than place_dual's
(-315.1 against -272.8 ps), so the two global placements differ by more
than the one change; one placement of each RTL is no measure of run-to-run
spread.

.. image:: place_table.png
   :width: 400

Its scan stitching passed, and the tree read::

    core_clk  23720 registers, insertion mean 282.5 ps, 262.1 to 312.0 ps, spread 49.8 ps
    cfg_clk      89 registers, insertion mean 285.8 ps, 279.3 to 294.0 ps, spread 14.7 ps
    before  setup WNS   -958.3 ps, TNS  -368084.2 ps (SS); hold WNS   -67.4 ps (SS),   -66.1 ps (FF)

The last line is the repair's report before it starts. The repair was
still running at the landing.

Not run
-------

No run here has a global route, detailed route, sign-off run or ECO. The
repairs of place_cases and place_flops wrote no database, so there is no
congestion probe after them. place_dual has no tree, since its scan
stitching failed, and place_table's repair after the tree had not
finished at the landing.
