Timing-driven global placement of the pipelined RTL
===================================================

The netlist of commit b57f768 (141,908 cells at synthesis) was placed from
the same power-grid database as run place_1058 by ``make place
PNR_DIR=build/pnr_td2 PNR_TIMING_DRIVEN=1 PNR_THREADS=2``, with the
placement-stage repair as usual. The only difference from place_1058 is the
timing-driven global placement. It took 47 minutes, against about 3 minutes
without it, and the repair after detailed placement took 16.

.. image:: place_td.png
   :width: 300

The picture shows the lane stack in the middle of the southern data band and
the three control macros in the north.

=========================================  ===========  ===========
figure                                     place_1058   place_td
=========================================  ===========  ===========
worst setup slack at SS (ps)               -438.4       -225.8
total negative slack at SS (ns)            -1,004       -506
buffers inserted in placement              9,092        37,163
instances after placement                  179,036      193,315
SLVT cells                                 22,547       12,067
utilization after placement                56%          58%
overflow of the global-route probe         375,105      237,827
=========================================  ===========  ===========

Both overflow figures are from ``make route-probe`` on the placed database
(layer adjustment 0.25, three congestion iterations, no clock tree). The
timing-driven placer raised its own target density to 0.67 and buffered
19,918 more gcells. The buffering shortens the long nets that the placer
would otherwise stretch across the die, which also lowered the routing
demand from 4.93 to 4.64 million track segments.

The worst path after placement runs from the CHI beat register
``beat_chi_hdr[15]`` to ``u_tracker.slot_count[1][4]``: 1,115 ps of arrival
against 889 ps required, through 15 logic cells and 11 buffers.

::

  worst slack max -225.8
  tns max -505552.2
  Design area 26490 um^2 58% utilization.
  inserted buffers     37163

The flow now places timing-driven by default (``PNR_TIMING_DRIVEN`` = 1). CI
still places without it, to stay near its time budget.
