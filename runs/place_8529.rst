Placement of the picker, bypass and allocation changes
======================================================

The RTL of commit 8529a13 was synthesized and placed by ``make synth`` and
``make place PNR_THREADS=4``, the flow's defaults: timing-driven global
placement, then detailed placement with the placement-stage repair. It is the
first placement within the goal of -47 ps at SS.

.. image:: place_8529.png
   :width: 300

::

  Yenisei-PTB after detailed placement: SS corner, placement parasitics, ideal clocks
  worst slack max -46.8
  tns max -1454.8
  Design area 26893 um^2 56% utilization.
  SLVT cells           12632
  cells               195590
  Banned cell instances: 0

Cause and fix
-------------

The placement of 8c4b6c3 was run again from a clean build and gave the same
-67.7 ps and -5,634.6 ps of TNS, so the flow repeats exactly at four threads.
Its failing endpoints were grouped by start and end register:

======  =========  ==================================================================
slack   endpoints  family
======  =========  ==================================================================
-67.7   63         ``u_arbiter.form_host_req_valid`` into ``u_tracker.host_issue_grant``
-60.3   6          ``hsnp_ready`` into ``pair_ready`` (allocation search)
-54.9   2          an entry's ``write`` into an entry's ``link_host_value``
-52.6   7          ``hsnp_ready`` into ``single_ready``
-47.4   1          ``hreq_ready`` into ``pair_ready_ok``
======  =========  ==================================================================

Three changes took them out:

* The six pickers that serve one channel search their wants without the
  channel's open and keep their pick while the channel is closed, so the
  arbiter's late open gates only the offer. The ``chi_tx_dat`` data picker
  does the same with the channel that both of its sets share.
* The allocation search ranks a search result against a candidate by asking
  whether a searched entry lies below the candidate, an AND-OR over the free
  vector and the candidate's decode, so the 128-entry encoder leaves the
  one-cycle loop of the ``*_ready`` registers.
* The lane bypass registers load in every cycle, so they need no clock gate on
  the late read enable.

After them the worst endpoint is one flop, ``u_arbiter.room_chi_dat`` from an
entry's class (-46.8 ps). The allocation registers are at -33.2 ps and better,
the host issue picker's grants at -15.8 ps and better (from an entry's class,
no longer from the arbiter), and no endpoint is below -47 ps (148 endpoints
fail, against 376).

======================================  ===========  ===========
figure                                  place_8c4b   place_8529
======================================  ===========  ===========
RTL                                     8c4b6c3      8529a13
worst slack after global placement      -230.3       -204.5
worst setup slack at SS, repaired (ps)  -67.7        -46.8
total negative slack at SS (ns)         -5.6         -1.45
failing endpoints                       376          148
cells after placement                   194,726      195,590
cells at synthesis (all)                146,362      147,819
======================================  ===========  ===========

Rounds that were not kept
-------------------------

Four other placements of RTL changes toward this one were measured the same
way and not kept. Families that no change touched moved by 20 to 30 ps
between them, so a single placement judges a change only roughly.

===============================================================  ========  =========
RTL on top of 43f22e8 or 6145e54                                  WNS (ps)  TNS (ns)
===============================================================  ========  =========
pickers, snoop links registered apart, bypass                     -72.7     -8.0
the same, with header-queue room flags registered                 -94.8     -8.9
allocation ranking alone                                          -62.4     -13.8
pickers, bypass, room flags and allocation ranking                -120.7    -6.9
===============================================================  ========  =========

Registering the header queues' room flags moved the arbiter's record waits
onto ``room_chi_req`` (-120.7 ps) and the host data picker (-75.9 ps over 95
endpoints), so that change was dropped. Registering the snoop's hold and
check links apart put a mux on the broadcast to every entry, and the entries'
``dbid_pend`` flags then failed at -65.9 ps, so that change was dropped too.
On 8529a13, without that change, no path into ``link_host_value`` fails
(the family was at -54.9 ps on 8c4b6c3).

Checks
------

On 8529a13, ``signoff run --only design,bench,mutants,coverage`` passed: all
twelve bench runs, header rates 1.046 and 1.039, buffer rates 1 and 1, header
latency 7 and read data latency 4 cycles, mutants 27 of 30 and 16 of 20,
lines 99.57% and branches 99.46%. The allocation ranking was compared with
the previous ranking logic in a scratch simulation that ran both side by side
over about 330,000 cycles of the bench's tests without a mismatch; that is a
simulation, not a proof. The bench does not check which pair a 128-byte
request takes while a host header claims a shared entry, so one term of the
new claim test can be broken without a bench failure.

Not run on this database: the clock tree, the repair after it, and routing.
