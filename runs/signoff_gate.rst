``make signoff`` past the route gate
====================================

These runs try ``make signoff`` as af4fb06 has it: the layouts are built
past the gate of detailed routing (``PNR_ROUTE_GATE=0``), the sign-off
command and every own check run even where a layout was not built, and
``make check-route-gate`` reports the gate's figures.

===============  ========  ================================================  ============================
run              threads   what ran                                          stages
===============  ========  ================================================  ============================
signoff_gate     4         a clean clone of 4d56acf, ``make global-route``   synthesis to the repair
                           with the flow's defaults and an empty HOME        after the tree (stopped)
signoff_unbuilt  8 jobs    a clean clone of af4fb06 with signoff_gate's      ``make signoff`` to its end
                           synthesis copied in, ``make signoff
                           OPENROAD=false``, so that the layout build stops
                           at its first stage
record_bench     8 jobs    ``signoff run signoff/ptb.toml --only             bench and size, recorded
                           bench,size --record`` in the clone of af4fb06
===============  ========  ================================================  ============================

The RTL of all three is that of b95d604; the commits after 4d56acf change
no file that a stage before detailed routing reads.

signoff_gate
------------

The build went through the flow's stages with their defaults (four
threads). Times are wall clock on this machine, beside the other two runs
and a CI dry run.

==============================  ========  ======================================================
stage                           minutes   figures
==============================  ========  ======================================================
synthesis                       7
floorplan to power grid         1
global placement                80        -426.47 ps, TNS -193.30 ns (the placement's estimate)
detailed placement              22        -241.31 ps, TNS -102.14 ns
scan stitching                  under 1   23,381 scan flops in 25 chains
clock tree                      10        core_clk: 23,296 registers, insertion 258.8 to
                                          316.7 ps, spread 57.9 ps; cfg_clk 273.7 to 289.9 ps
repair after the tree           117       before: setup -941.1 ps (TNS -459.1 ns), hold
                                          -67.6 ps (SS) and -62.9 ps (FF); 1,808 endpoints
                                          failing setup; stopped after its iteration 2180
==============================  ========  ======================================================

Every figure up to the tree equals run place_boxes (record
``place_boxes.rst``), which ran the same RTL and density boxes on seven
threads, so the placement repeats across these thread counts; its picture
is ``place_boxes.png``. The repair's worst endpoint moves between a clock
gate's enable, the data pickers, the data output's DBID register, the
byte-valid register file's read address and the allocator, and from
iteration 1430 on stays at one tracker entry's issue_pend register (every 25th row of the
repair's table, and its last full row)::

    iter |  WNS (ps) |  StTNS (ps) |  EnTNS (ps) | fail. | worst endpoint
      0* |    -345.8 |   -400999.5 |   -173521.5 |    1808  | _295612__part24/ENA
    240* |    -232.5 |   -391410.2 |   -158146.2 |    1808  | u_line_buffer.u_byte_valid.u_macro/raddr_in[0]
    490* |    -219.0 |   -385276.3 |   -145629.5 |    1808  | u_tracker.u_allocator.single_ready\[3\]$_DFF_P_/D
    740* |    -207.2 |   -376819.2 |   -140806.9 |    1808  | u_line_buffer.u_byte_valid.u_macro/raddr_in[0]
    990* |    -198.4 |   -368617.6 |   -135406.1 |    1808  | u_line_buffer.u_byte_valid.u_macro/raddr_in[0]
   1240* |    -195.4 |   -358964.9 |   -131661.9 |    1808  | u_tracker.u_pick_chi_data.g_view\[0\].g_bank\[2\].last\[1\]$_SDFF_PN0_/D
   1430* |    -189.3 |   -356730.2 |   -127699.2 |    1808  | u_tracker.g_entry\[41\].g_live.u_entry.issue_pend$_SDFFE_PN0P_/D
   1620* |    -189.3 |   -354869.5 |   -126726.7 |    1808  | u_tracker.g_entry\[41\].g_live.u_entry.issue_pend$_SDFFE_PN0P_/D
   1860* |    -189.3 |   -353958.9 |   -125650.1 |    1808  | u_tracker.g_entry\[41\].g_live.u_entry.issue_pend$_SDFFE_PN0P_/D
   2090* |    -189.3 |   -349369.9 |   -124644.5 |    1808  | u_tracker.g_entry\[41\].g_live.u_entry.issue_pend$_SDFFE_PN0P_/D
   2180* |    -189.3 |   -348514.5 |   -124207.9 |    1808  | u_tracker.g_entry\[41\].g_live.u_entry.issue_pend$_SDFFE_PN0P_/D

When it was stopped after 117 minutes, the last full row of its
table (iteration 2180) read setup -189.3 ps (endpoint TNS -124.2 ns)
with all 1,808 endpoints still failing.

The setup repair works through the 1,808 failing endpoints in repeated
passes, and had not ended, so this run gives no global-route figure and
no detailed route. On two other machines, a clean-checkout ``make signoff``
of 4d56acf reached the global route with no overflow and setup at
-203.5 ps, and stopped at the gate (their log; not reproduced here). That
figure and the repair's above are why ``ROUTE_GATE_LISTED`` lists setup.

signoff_unbuilt
---------------

With ``OPENROAD=false`` the floorplan stage fails at once, so ``make
signoff`` had no layout. It printed ``make signoff: the frozen layout was
not built, nor the ECO on it`` and went on:

- ``signoff run signoff/ptb.toml --record``: SIGNOFF FAIL. design, size,
  bench, coverage and mutants pass; the checks that read a layout or the
  final netlist fail for the missing file (``error run: files.odb: there
  is no file build/pnr/6_final.odb``), and those with a pending row are
  OPEN (rtl, routing, drc, lvs, slack, clocks, electrical). The record
  check is not compared under ``--record``, which wrote 10 figures
  (bench and synthesis) to ``runs/signoff.csv``.
- ``signoff run signoff/ptb_eco.toml``: SIGNOFF FAIL, every check but
  frozen, slack and electrical (OPEN) failing for the missing ECO layout.
- The own checks, each run: check-route-gate ran its ten cases and then
  failed with ``FAIL: cannot run: cannot read
  build/pnr/reports/9_global_route.rpt``; check-floorplan failed on the
  placement it could not build; check-layout and check-scan failed on the
  missing final database and netlist; check-xprop passed on the
  synthesized netlist (26 control outputs known for 600 cycles);
  check-eco failed.

It took 20 min 53 s and exited with make's status 2 after the line
``make signoff: check-eco failed``.

record_bench
------------

The bench (16 of 16 items, the twelve runs taking 42 s) and size checks
passed and wrote their figures to ``runs/signoff.csv``: header rates
1.0463 and 1.04, buffer rates 1 and 1, header latency 7, read data
latency 5 (4 to the host, 5 to the fabric), and 164,129 synthesized
cells. The file's other figures stay those of the complete sign-off run
of clean_8023950 (RTL of 91b2693).

The route gate check
--------------------

``tests/check_route_gate.py`` was seen to fail on each bad case of
``make check-route-gate-cases``, and ten edited copies of it (a changed
comparison or limit on either figure, the number test, the repeated and
absent figure tests, the listing's name test, a listed miss or a passing
listed item counted the wrong way, and the final verdict) each failed
the cases.
