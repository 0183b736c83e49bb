Input registers clocked early: a trial
======================================

About 6,322 of the hold buffers of run hold_passes sat behind input ports.
The port budgets count from the mean clock arrival at the registers, with a
minimum input delay of 0, and the specification's hold uncertainty is 8 ps.
A path from a pin through its input buffer to a register takes about 15 ps
at FF, so an input register clocked at the mean or after it fails hold by a
few picoseconds, and the repair adds a buffer or two to each such bit. The
registers on port paths may lie anywhere within 5% of the period (47.15 ps)
of the mean at every corner, so they could be clocked up to that much early,
at the cost of the same amount of setup on the port paths.

Trial
-----

The trial used the clock-tree database of run route_routability (RTL of
91b2693) in a scratch OpenROAD session with both corners and the flow SDC.
An input register is a core_clk register whose D pin is reached from an
input port (clocks, resets, scan ports aside) through at most four cells.
There are 3,258 of them, and 3,120 sit behind a clock gate. Every gate or
leaf buffer whose input registers arrive later than 20 ps before the mean at
SS was hung one stage up the tree, on the net that drives its clock buffer:
503 gates and 138 ungated registers moved.

========================================  ===================  ===================
figure (before repair)                    tree as built        gates moved up
========================================  ===================  ===================
input registers at SS, from the mean      -16.0 to +29.0 ps    -45.2 to +36.6 ps
input registers after the mean at SS      2,181                1,200
input registers at FF, from the mean      -12.3 to +24.6 ps    -31.4 to +40.9 ps
hold at FF from inputs, failing           2,903                2,634
hold at FF from inputs, worst             -59.7 ps             -77.6 ps
hold at FF from inputs, total             -82.2 ns             -64.5 ns
hold at SS from inputs, failing           2,592                1,953
hold at SS from inputs, worst             -73.8 ps             -77.8 ps
hold at SS from inputs, total             -77.4 ns             -48.2 ns
setup at SS from inputs, failing          480                  508
setup at SS from inputs, worst            -798.6 ps            -818.0 ps
setup at SS from inputs, total            -202.7 ns            -213.5 ns
========================================  ===================  ===================

The worst hold paths from inputs are the reset pins' removal checks, which
the move does not touch.

Decision
--------

The move is not taken into the flow. One stage up moves a branch by 20 to
30 ps, but the gates then load the upper nets, and the other branches of
those nets arrive up to 8 ps later, so the spread of the input registers
grew on both sides and the earliest came within 2 ps of the window's edge
at SS. Hold from the inputs improved by a fifth to two fifths in total slack
and in failing endpoints, not enough to remove the buffers, while setup from
the inputs lost 28 endpoints and 11 ns. Input hold stays with the repair,
whose buffers are counted by class in each layout record. A branch of its
own for the input registers, built with the tree at a lower insertion
target, would give the shift without loading other nets. It was not tried.

Not run
-------

The repair and the legalization were not run on the trial database, so the
count of buffers saved is not measured. The trial's script was not kept in
the repository.
