Clock tree with split clock gates
=================================

The clock tree was rebuilt on the placed database of the landed RTL (commit
3b04262, 96 entries, 19,534 core_clk registers, die 181.5 x 254.1 um,
placement not timing-driven) in eleven scratch runs of ``make cts``, each
from the same stitched database (``6_scan_stitch.odb``), to find why the
first tree (run cts_first) came out at 596 ps.

Cause
-----

Synthesis gives one clock gate to each enable. Twelve gates drive about 600
registers each (the data queues), and 482 drive 16 or fewer. The builder
treats the gates' clock pins as a tree of their own, grows a tree of two or
three levels below each gate, and then delays the plain registers to match.
The clock path of a gated register on the first attempt of this netlist
read: port 61 ps, six trunk levels of BUFx12 at about 35 ps, the gate
23 ps, two buffers below the gate 52 ps, and two delay buffers on the other
branch.

Fix
---

``flow/scripts/cts.tcl`` now splits every gate by location, by bisection,
until each part drives at most 24 registers within 25 um, gives each part a
gate of its own on the same enable (ICGx3, SLVT), and builds the tree only
from the clock ports (``-clk_nets``), so that a gate drives its registers
directly and takes the place of a leaf buffer. The tree buffers are SLVT
BUFx16f. A buffer beside the clock pin (runs f2 to f4) added about 35 ps
and was dropped.

================  ================================================  ==========  ========  =======
run               settings                                           insertion   skew      clock
                                                                     (ps, max)   (ps)      buffers
================  ================================================  ==========  ========  =======
cts_first         first netlist, no split, BUFx12 LVT                596         111       n/a
e0 (build/pnr)    split at 32, trees below gates, BUFx12 LVT         463         88.6      5,295
e1                e0 with -balance_levels                            463         88.6      n/a
e2                split at 16 within 30 um, trees below gates        474         80.8      n/a
e3                split at 24 within 25 um, no trees below, ICGx3    412         69.3      n/a
e4                split at 16 within 20 um, ICGx2, -balance_levels   418         75.9      n/a
f1                e3 with SLVT BUFx12                                366         62.9      1,728
f2                f1 with a BUFx24 at the clock pin                  401         61.6      1,728
g1                f1 with SLVT ICGx3                                 357         54.0      1,728
g2                g1 with clusters of 30 within 80 um                362         66.4      843
g3                g1 with SLVT BUFx16f                               324         52.0      1,317
g4                g1 with 32 within 30 um, SLVT ICGx4                347         59.3      1,605
h1                g1 with SLVT BUFx24                                356         52.2      1,310
h2                g3 with 32 within 30 um, SLVT ICGx4                325         66.7      1,194
h3                g3 with clusters of 30 within 80 um                330         58.1      843
================  ================================================  ==========  ========  =======

Insertion and skew are the nominal arrivals at SS over the core_clk
registers, with placement parasitics and clock wires estimated on M5, from
each run's ``reports/7_cts.rpt``. Run g3 is now the default. Its lines::

    Clock gates split by location: 92, into 1265 more gates of at most 24 registers within 25 um
    core_clk  19534 registers, insertion mean 300.9 ps, 271.7 to 323.7 ps, spread 52.0 ps

With the register files the spread is 56 ps (272 to 328 ps). That meets the
limits after the kit update (350 ps and 80 ps) and the skew target (60 ps),
and misses the insertion target of 300 ps by 24 ps at the latest register.
About 110 ps of the insertion is the port's own driver and the wire from the
south edge to the middle of the die.

Not checked in these runs: the tree after routing (extracted parasitics),
the fast corner, and hold repair, which cannot finish on this netlist while
setup misses by over a nanosecond (repair will not add delay on a path
without setup slack). At TT no clock-path pin of run g3 is above 60 ps (an
OpenSTA report with ``set_max_transition 60 -clock_path``).
