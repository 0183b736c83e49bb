Copies of the data pickers' held index
======================================

The worst placed path of run place_indices (-106.4 ps) started at bit 1 of
the host data picker's held index. That bit selects the 96-way reads of
the picked entry's field, kind, link, generation and flags, about 40 bits,
and it reached the read muxes through five levels of buffers and an
inverter::

  83.1   83.1 v u_tracker.u_pick_host_data.index[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  ...
  80.8  336.1 ^ place20845/Y (BUFx4f_ASAP7_75t_SL)
  ...
        982.5 ^ u_arbiter.u_out_chi_dat.room$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)
        -106.4   slack (VIOLATED)

Change
------

``ptb_picker`` takes a parameter ``READ_COPIES`` and gives its held index
as that many copies. Both data pickers keep four, and each copy selects
about a quarter of the read bits (the field's low and high halves, link
and generation, and the kind and flags). The copies reset to different
values, because synthesis merges registers that are written alike, and
they differ from the held index only before the first load after a reset,
when nothing is held (commit 91b2693). The ``+trace`` logs of all twelve
bench runs are identical to those of the RTL before the change, and every
run ends in BENCH PASS.

Runs
----

``make synth place`` (4 threads) and ``make route-probe`` (2 threads), the
same flow as run place_indices::

  worst slack max -48.0
  tns max -697.5
  Total          6932066       3997245           57.66%            23 / 21 / 54847
  [INFO GRT-0018] Total wirelength: 2702372 um

=====================================  ==============  ==============
figure                                 place_indices   this run
=====================================  ==============  ==============
flip-flops at synthesis                22,007          22,033
logic cells (buffers and ties aside)   143,233         143,639
setup WNS and TNS after placement      -106.4, -6.46   -48.0, -0.70 ns
placed cells                           199,548         198,948
probe usage (M2 to M7)                 58.0%           57.7%
probe wirelength                       2.71 m          2.70 m
probe overflow                         41,573          54,847
=====================================  ==============  ==============

The placed WNS is now 5.1% of the period, at the edge of the goal of
about 5% (-47 ps). The worst path has moved to the allocation logic, from
``u_chi_ingress.u_req_queue.head_data[0]`` to ``u_tracker.pair_ready[1]``.

The probe's demand and wirelength are unchanged, but its overflow is 32%
higher. The change adds only 26 flip-flops, so the difference most likely
comes from the timing-driven placement, which packed the hot region
differently, and a probe of three iterations is sensitive to that. This
reading was not checked by a second placement. The copies are kept for the
timing, and the overflow of each placement is listed as it was measured.

.. image:: place_index_copies.png
   :width: 260

.. image:: place_index_copies_congestion.png
   :width: 150

Not run: the tree, repair and routing of this placement, and the sign-off
command's bench, mutants and coverage on this RTL (the CI dry run that
follows this change runs them).
