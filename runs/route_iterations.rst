Global route with thirty congestion iterations
==============================================

The global route of run route_routability ran five congestion iterations,
a setting chosen to keep the run short, and left 8,616 of overflow. This
run repeated the global route on the same repaired database (RTL of
91b2693, routability placement) with the flow's default of thirty, to see
whether the router alone can clear what is left::

  make global-route ROUTE_DIR=... PNR_THREADS=4 PNR_CLOCK_NDR_NETS=none \
    PNR_GLOBAL_ROUTE_REPAIR=0 PNR_CONGESTION_ITERATIONS=30

The router's lines::

  M2             1172631        840868           71.71%             2 /  1 / 430
  M3             1632901       1334898           81.75%             0 /  2 / 447
  M4             1252349        868400           69.34%             3 /  1 / 640
  M5             1226825        880230           71.75%             1 /  2 / 388
  M6              816609        497600           60.93%             3 /  0 / 1015
  M7              828658        369085           44.54%             1 /  2 / 252
  Total          6929973       4791081           69.14%            10 /  8 / 3172
  [INFO GRT-0018] Total wirelength: 3294909 um
  [INFO GRT-0303] Global routing runtime = 02:03:18
  routed        overflow   3172; setup WNS  -1785.9 ps, TNS  -654748.8 ps (SS); hold WNS   -78.9 ps (SS),  -113.9 ps (FF)

=============================  =====================  =====================
figure                         5 iterations           30 iterations
                               (route_routability)    (this run)
=============================  =====================  =====================
overflow                       8,616                  3,172
usage, M2 to M7                65.8%                  69.1%
wirelength                     3.07 m                 3.29 m
setup WNS, TNS (SS)            -275.2 ps, -80.9 ns    -1,785.9 ps, -654.7 ns
hold WNS (FF)                  +9.8 ps after repair   -113.9 ps
run time                       about 28 minutes       2 hours 3 minutes
=============================  =====================  =====================

.. image:: route_iterations_congestion.png
   :width: 150

The further iterations take out about two thirds of the overflow, but only
by detours: 7% more wire, and setup at SS six times worse. The overflow
that is left lies where it was, in the band 135 to 160 um above the south
edge across the west two thirds of the die (run tracker_band traces it to
the tracker's own nets), with a smaller column at x = 80 to 110 um over
the lane row. The router cannot clear the band, so the netlist's wire has
to come down (Tracker entry banks), and thirty iterations are not worth
two hours a run until it has.

No repair ran after this global route, and it was not routed further.
