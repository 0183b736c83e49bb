Clock rule at global route
==========================

The clock nets should be routed on M5 to M7 with double width and spacing.
In route_first_pass and route_indices the global route took the rule off
every clock net (``PNR_CLOCK_NDR_NETS=none``), because with overflow left the
router drops the rule from a few congested clock nets at a time and starts
its extra iterations again. That was seen on the lane stack, with 187,718
of overflow. With the tracker's indices the overflow of route_indices was
25,490, so the rule was tried again on the repaired database of
route_indices (flow of ff354e2, three threads, five congestion iterations,
no repair after the route)::

  make 9_global_route.odb PNR_CLOCK_NDR_NETS=all   (3,053 ruled nets)
  make 9_global_route.odb PNR_CLOCK_NDR_NETS=trunk (159 ruled nets)

Neither finished:

======================  ==========  ==============  =========  ==========
rule kept on            ruled nets  time (minutes)  restarts   rules dropped
======================  ==========  ==============  =========  ==========
every clock net         3,053       50              7          250
trunk nets only         159         43              4          21
======================  ==========  ==============  =========  ==========

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_core_clk
  [INFO GRT-0102] Start extra iteration 1/5

Both were stopped. At about five minutes a round the trunk run would need
some 30 more rounds, so the rule still waits for a global route without
overflow. The clean-checkout run that followed had been started with the
trunk rule. It was stopped during its pin access, before its router had
started, and its global route was run again with ``PNR_CLOCK_NDR_NETS=none``.
