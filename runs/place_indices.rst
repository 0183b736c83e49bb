Tracker picks and beat selects as indices
=========================================

With the lanes in one row (run place_lane_row), the overflow that was left
lay in the middle of the die, where the tracker's entries meet their
pickers and reads. The placed database showed why. Each picker held its
pick as a 128-bit one-hot grant, and every grant bit reached its entry and
every field read of that picker as an AND-OR term. The ingress data queues
carried each beat's entry as a one-hot select as well, beside the 7-bit
index that the beat's header already holds. A one-hot vector brings 96 wires
to the one spot where the picker or the reading stage sits, where an index
brings seven.

Change
------

Three RTL changes, each compared with the previous RTL by the ``+trace``
logs of all twelve bench runs, which were identical:

* The data queues of ``host_rx_dat`` and ``chi_rx_dat`` and the head of the
  RwD order keep the entry index only, and R1 reads the entry's flags and
  generation through muxes on that index (commit 134c691).
* Every picker holds its pick as a 7-bit index with a held flag, the
  picked entry's fields are read through index muxes, and the prefix trees
  that made the one-hot grant are gone (commit f235110).
* Each entry keeps five one-hot kind flags (HREQ read, HREQ write, FREQ
  read, FREQ write, host snoop), set at allocation and cleared with valid,
  which the want, expect and free terms read in place of valid, the class
  and the write bit (commit e6c625a).

The mutant draw of the new RTL found one survivor that no earlier phase
could catch: the host issue picker always taking the lowest waiting entry.
The backpressure run gained a phase with fabric writes behind a slow
``host_tx_req``, in which that mutant starves a write (193 overtakes
against the bench's limit of 192, the design 74) (commit 2464013).

Runs
----

``make synth place`` (4 threads) of this RTL, then ``make route-probe`` on
the placed database, against run place_lane_row (the same floorplan and
flow, the synthesis of b42e181)::

  Total          6932212       4017107           57.95%            20 / 19 / 41573
  [INFO GRT-0018] Total wirelength: 2714632 um
  congestion_map: 17632 markers, overflow 41573 in all, at most 1957 in a 10 um bin

=====================================  ==============  ==============
figure                                 place_lane_row  this run
=====================================  ==============  ==============
flip-flops at synthesis                22,768          22,007
all cells at synthesis                 149,355         158,512
logic cells (buffers and ties aside)   135,095         143,233
synthesized area with macros           22,221 um2      22,499 um2
die                                    188.6 x 264.1   189.5 x 265.4
placed cells                           194,364         199,548
setup WNS and TNS after placement      -21.4, -0.35    -106.4, -6.46 ns
probe overflow                         129,601         41,573
probe usage (M2 to M7)                 64.0%           58.0%
probe wirelength                       2.94 m          2.71 m
=====================================  ==============  ==============

The overflow falls by 68% and the demand by 8%. The worst remaining
10 um column holds 4,589 of horizontal overflow, against 10,349 before.
The index muxes cost cells: ABC maps a 96-input mux per bit column into
more cells than the AND-OR over a one-hot grant, so the netlist has 6%
more cells and 1.3% more area, within the size ceiling of 150,000 logic
cells. The placed timing is worse, because a field read now passes seven
mux levels behind the held index. The worst path runs from
``u_tracker.u_pick_host_data.index[1]`` through the read of the picked
entry into ``u_arbiter.u_out_chi_dat.room`` (-106.4 ps), the data-commit
path that the change was expected to lengthen.

.. image:: place_indices.png
   :width: 260

.. image:: place_indices_congestion.png
   :width: 150

Bench, mutants and coverage were run with the sign-off command on the RTL
of 2464013 (``--only bench`` and ``--only mutants,coverage``): all 16 bench
items pass with unchanged figures, 28 of 30 and 19 of 20 mutants are
caught, and coverage is 99.56% of lines and 99.32% of branches. The branch
into ``chi_data_line``'s first arm is no longer reached: the bench reached
it only from the random state before a reset, and a CHI data pick never
holds a snoop entry.
