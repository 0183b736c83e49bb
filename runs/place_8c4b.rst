Timing-driven placement of the merged timing RTL
================================================

The RTL of commit 8c4b6c3 (the stage A registers without enables of 79d576a,
and the picker, response, beat and allocation changes of 8c4b6c3) was
synthesized (146,362 cells, 133,580 as the size check counts them) and placed
by ``make place PNR_THREADS=4`` with the flow's defaults: timing-driven global
placement, then detailed placement with the placement-stage repair. The run
took about 55 minutes after synthesis.

.. image:: place_8c4b.png
   :width: 300

=========================================  ===========  ===========
figure                                     place_td     place_8c4b
=========================================  ===========  ===========
RTL                                        b57f768      8c4b6c3
worst slack after global placement (ps)    -451.2       -230.3
worst setup slack at SS, repaired (ps)     -225.8       -67.7
total negative slack at SS (ns)            -506         -5.6
buffers inserted in placement              37,163       31,508
instances after placement                  193,315      194,726
utilization after placement                58%          57%
=========================================  ===========  ===========

::

  worst slack max -67.7
  tns max -5634.6
  Design area 26785 um^2 57% utilization.

The repair ended on 325 failing endpoints with
``u_tracker.host_issue_grant[45]`` worst, reached from
``u_arbiter.form_host_req_valid`` through the host issue picker. The goal of
-47 ps is missed by 21 ps.

The global-route probe (``make route-probe``, adjustment 0.25, no clock
tree) on this database:

::

  Total          6778170       4541379           67.00%            32 / 33 / 186037

That is the lowest overflow so far (237,827 on place_td), but still far from
zero. Not run on this database yet: the clock tree and the repair after it.
