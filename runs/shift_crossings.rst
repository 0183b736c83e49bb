Hold between the two clocks in shift mode
=========================================

The complete sign-off run of clean_8023950 failed hold in shift mode by
-125.2 ps at FF and -90.2 ps at SS, worst from cfg_clk registers (the AHB
request toggle and request registers) into core_clk registers. In shift
mode both clock ports carry scan_clk, so sign-off times these paths for
hold from one edge. The flow SDC sources the crossing constraints of
functional mode, where the clocks are unrelated and the hold checks
between them are false paths, so the repair never saw them.

The flow SDC now removes those two hold exceptions and gives the paths
between the clocks a minimum delay of 0 each way. OpenSTA then adds both
clock latencies, the uncertainty and the library hold time, which is the
same check as a hold check on one edge::

   0.00    0.00   min_delay
 207.31  207.31   clock network delay (propagated)
   8.00  215.31   clock uncertainty
   4.11  219.42   library hold time
         -20.87   slack (VIOLATED)   request_toggle to u_request_sync.sync_first/D (FF)

The change was tried on the repaired database of route_routability (RTL of
91b2693, placement parasitics, four threads): the flow SDC read with the
change, ``repair_timing -hold`` as ``repair.tcl`` runs it, and then a
session with ``constraints/shift.sdc`` alone to read shift-mode hold.

=====================================  ========================  ========================
figure                                 before                    after
=====================================  ========================  ========================
flow hold WNS with the change (FF)     -20.9 ps, 22 endpoints    +10.0 ps
hold buffers added                     n/a                       22
setup WNS (SS)                         -80.5 ps                  -80.5 ps
shift-mode hold WNS (shift.sdc)        -20.9 ps                  +10.0 ps
=====================================  ========================  ========================

Before the change the flow had met its own hold (+9.8 ps) while the
shift-mode view of the same database failed on the AHB request toggle's
synchronizer. After it, both read +10.0 ps, the hold margin.

Note that the 1,656 endpoints at -125.2 ps of the routed layout come mostly
from the clock trees' detours on a route that overflows (core_clk skew
152.9 ps there, against 60.1 ps after the tree). This change covers what
the repair can see before routing. It has not yet run in a full flow, so
no routed or sign-off figure comes from it.
