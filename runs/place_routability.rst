Placement for routability
=========================

After the tracker's index change the probe's overflow lay in one region in
the middle of the die, at 57.7% usage over M2 to M7 (run
place_index_copies). Earlier probes of spread placements (route_probes)
were made while the whole die was short of tracks, so the two placer
settings that address a local hot region were tried again on the netlist
of 91b2693, from the power-grid database of place_index_copies, each with
four threads::

  make place PNR_PLACE_DENSITY=0.56      (run place_density)
  make place PNR_ROUTABILITY_DRIVEN=1    (run place_routability)

The placer raised the target density of the first to 0.58, the least that
the placed cells allow. In the second it inflated the cells under its
congestion estimate over 18 rounds and kept the round with the least
estimate (target density 0.68)::

  [INFO GPL-0056] Minimum observed routing congestion: 1.1496
  [INFO GPL-0057] Target density at minimum routing congestion: 0.6823

Each placement was probed with ``make route-probe`` (three iterations,
adjustment 0.25, three threads).

Results
-------

=====================================  ====================  ===============  ===================
figure                                 place_index_copies    place_density    place_routability
=====================================  ====================  ===============  ===================
target density                         0.62                  0.58             0.62, inflated
setup WNS, TNS after placement (SS)    -48.0 ps, -0.70 ns    -31.0, -0.32     -46.6, -0.84
placed cells                           198,948               199,983          202,944
buffers from placement                 25,150                26,187           29,146
probe usage (M2 to M7)                 57.7%                 59.8%            61.5%
probe wirelength                       2.70 m                2.79 m           2.85 m
probe overflow                         54,847                41,085           10,299
overflow on M2, M3                     16,265, 16,923        11,935, 11,667   1,791, 3,343
=====================================  ====================  ===============  ===================

::

  Total          6932074       4266247           61.54%            14 / 12 / 10299

Spreading the whole die helps timing but moves little of the overflow,
because the tracker's cells spread with everything else. Inflating only
the congested cells takes the overflow down by a factor of five for 5%
more wire, and the placed WNS stays within the goal of -47 ps. The flow
now places for routability by default (``PNR_ROUTABILITY_DRIVEN=1``).

.. image:: place_index_copies_congestion.png
   :width: 150

.. image:: place_routability_congestion.png
   :width: 150

The maps show place_index_copies (first) and place_routability (second). What
is left of the overflow lies in one band that runs from the west edge to
the middle at the height of the north-west register file. It was not
analysed further in this run.

Not run: the combination of both settings, and the tree, repair and
routing of these placements. A probe of three iterations is sensitive to
the placement, as place_index_copies showed, so the factor of five is one
measurement per setting.
