Scan chains in the order of the clock tree
==========================================

About 6,490 of the hold buffers of run hold_passes sat between chain
neighbours on different clock branches. The chains were stitched before the
tree, as a serpentine through 24 strips of equal count from west to east, so
neighbours were picked by place alone. A shift path between two flops whose
clock paths part near the root gets no common-path credit, and the 5% derates
on about 300 ps of insertion then leave the short QN-to-SI path short of hold.

Change
------

The clock tree stage now restitches the 24 core_clk chains once the tree is
built and legalized (``flow/scripts/cts.tcl``). Each scan flop is keyed by its
clock ancestor a fixed number of stages up (``PNR_CHAIN_BRANCH_LEVEL``, a clock
gate counts as a stage), the ancestors follow a Hilbert curve over the core,
the flops of one ancestor follow the same curve, and the order is cut into 24
chains of equal length. The chain-length rule and the rule that no chain ends
on a synchronizer's first stage are kept, and the chains are traced again
after the change. The cfg_clk chain stays as stitched.

Trial
-----

The trial restitched the clock-tree database of run route_routability
(``7_cts.odb``, the RTL of 91b2693) in a scratch OpenROAD session and read the
hold slack of every SI pin with both corners loaded and the flow SDC, before
any repair. The flop-to-flop wire is the Manhattan length between chain
neighbours. The wire from the port buffers to the first and last flop is not
counted, and with the new order it is longer, because a chain no longer
starts and ends at the south edge where the scan ports are.

=================================  ==========  ===============  ===============  ===============
figure                             strips      leaf driver      1 stage up       2 stages up
=================================  ==========  ===============  ===============  ===============
branch keys                        n/a         not counted      528              97
branch changes along the chains    13,585      2,354            527              96
SI pins failing hold               2,582       275              58               176
worst SI hold slack (ps)           -60.4       -52.5            -47.0            -47.0
total SI hold slack (ns)           -27.8       -2.7             -0.4             -0.6
flop-to-flop chain wire (mm)       36.9        81.0             68.6             55.5
=================================  ==========  ===============  ===============  ===============

Two stages up is taken. It removes 93% of the failing SI pins for 18.6 mm of
chain wire, against about 3.3 m of signal wire in the routed layouts, and one
stage up adds 13 mm more for 118 fewer failures. The flow's own section, run
on the same database with ``PNR_CHAIN_BRANCH_LEVEL`` = 2, reported the same
96 branch changes and 55,523 um against 36,860 um, and the traced chains held
all 22,033 core_clk scan flops.

Not run
-------

The hold repair was not run on the trial database, so the number of buffers
saved is not measured here. The first full layout with the change gives the
count of hold buffers by class.
