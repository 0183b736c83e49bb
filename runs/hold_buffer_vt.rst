Hold buffers in RVT
===================

The flow leaves every RVT cell out (``PNR_DONT_USE`` holds
``*_ASAP7_75t_R``), so the hold repair delayed paths with the LVT
``BUFx2``. The repair picks its buffer by delay per area among the cells it
may use, and prefers the least leaky Vt, so with the RVT ``BUFx2`` allowed it
takes that one, which is slower for the same footprint.

Trial
-----

Both repairs ran ``flow/scripts/repair.tcl`` on the clock-tree database of
run route_routability (RTL of 91b2693) in a scratch folder with two threads.
They are identical up to the hold repair. The second one allowed
``BUFx2_ASAP7_75t_R`` for the hold repair alone. The classes come from the
repair's new report (``flow/scripts/hold_classes.tcl``), which follows each
series of hold buffers through logic to the endpoints that it delays and back
through plain buffers to where its path starts.

=========================================  ==============  ==============
figure after the repair                    LVT BUFx2       RVT BUFx2
=========================================  ==============  ==============
hold buffers                               20,935          18,074
hold buffer area (um2)                     1,526.2         1,317.6
setup WNS at SS (ps)                       -80.5           -80.5
setup TNS at SS (ps)                       -7,216.4        -7,277.6
hold WNS at SS and FF (ps)                 +13.4, +9.8     +14.1, +8.8
scan inputs, from registers                8,758           7,913
data inputs, from input ports              7,769           6,514
several endpoint classes, from registers   2,991           2,454
register-file pins, from registers         832             689
data inputs, from registers or logic       455             393
other classes                              130             111
=========================================  ==============  ==============

The RVT buffer removes 14% of the hold buffers and of their area with no
change to setup, and hold ends 1.2 ps short of the 10 ps margin at FF, as
the LVT repair ends 0.2 ps short.

Change
------

``flow/scripts/repair.tcl`` and the repair in
``flow/scripts/global_route.tcl`` allow ``PNR_HOLD_BUFFER``
(``BUFx2_ASAP7_75t_R``) for the hold repair and leave it out again after.
The kit update bans no RVT buffer, and the SLVT share does not change.

Not run
-------

The trial database predates the chain order of run chain_branches, which
removes most of the scan-input buffers. Both changes meet first in the next
layout.
