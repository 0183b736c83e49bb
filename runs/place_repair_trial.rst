Setup repair on the placed database
===================================

To learn how much of the placed slack of run place_pipelined (commit
99f6d83 RTL, the same netlist as commit 3b04262) comes from cell sizes and
how much from logic depth, the placed database was timed at SS with the
functional SDC and placement parasitics, and ``repair_timing -setup
-repair_tns 20 -max_passes 6`` was run on it (the flow's allowed cells,
4 threads). This is the repair that the placement stage now runs
(``PNR_PLACE_REPAIR``, off in CI).

===================================  ===========  ============
figure (SS, functional SDC)          placed       repaired
===================================  ===========  ============
worst setup slack                    -1,333 ps    -778 ps
total negative slack                 -5,505 ns    -3,400 ns
failing endpoints                    8,237        8,219
standard-cell area                   24,310 um2   24,409 um2
run time                             n/a          669 s
===================================  ===========  ============

Before repair, the worst path (``u_arbiter.form_data_valid`` to an entry's
``tail``) had 29 cells at 60 to 170 ps each, most of them x1 cells driving
fanouts of 6 to 10 across the die. After repair the worst path runs from
``u_tracker.pick_host_data_index`` into ``u_arbiter.form_data_dbid[10]``::

    u_arbiter.form_data_dbid[10]$_DFF_P_/D   1657 data arrival time
                                              879 data required time
                                             -778 slack (VIOLATED)

Sizing takes off about 550 ps, and the failing endpoints hardly fall, so
about 800 ps must still come off the longest paths in the RTL. The families
are the commit of the arbiter's picks into the 96 entries' state, the
response headers into the entries, the L2 link decision and the host
ingress decode (the per-family lists are in the scratch analysis of this
run, not committed).
