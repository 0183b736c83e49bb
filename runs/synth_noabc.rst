Synthesis without the ABC step inside synth
===========================================

The flow's settings give ``SYNTH_ARGS = -noabc -nofsm`` (``flow/config.mk``),
so that the logic is mapped once, by the final ABC run with the speed script
and the 943 ps target. ``flow/synth.tcl`` built the argument list of the main
pass from ``-nofsm`` alone and passed ``SYNTH_ARGS`` only to the per-unit area
pass, so Yosys's own ABC step still ran inside ``synth`` (run synth_names).
The log of a synthesis of 39bdfd6 shows two ABC passes, the one inside
``synth -run fine:`` and the final one.

Change
------

The main pass now starts its argument list from ``SYNTH_ARGS``. The log of
the same RTL then shows one ABC pass, the final one
(``17. Executing ABC pass (technology mapping using ABC)``). The records of
synth_first and synth_96, which named ``-noabc -nofsm`` as applied, carry a
correction.

Results
-------

Both netlists are ``make synth`` of the RTL of 39bdfd6 from an empty
synthesis folder. The first column is the synthesis of the clean-clone CI dry
run of c0479a0. Logic cells are counted as the size check counts them, without
buffers, ties and macros.

================================  ================  ==================
figure                            ABC inside synth  SYNTH_ARGS applied
================================  ================  ==================
cells                             158,372           159,376
logic cells                       143,036           143,847
buffers                           15,323            15,516
flops                             22,038            22,051
cell area (um2)                   22,503.3          22,552.6
synthesis time                    about 7 min       6 min 2 s
================================  ================  ==================

The netlist is 0.2% larger. The start utilization of the freeze outline moves
by about 0.1 point.

Placement
---------

Both netlists were then placed by ``make place`` at the same commit
(f272231, the frozen RTL and the routability placement), once with the
synthesis script of this change (run route_chains) and once with the script
before it in the working tree (run place_abc). Each ran on four threads
beside other runs.

================================  ================  ==================
figure after detailed placement   ABC inside synth  SYNTH_ARGS applied
================================  ================  ==================
setup WNS at SS                   -101.7 ps         -146.5 ps
setup TNS at SS                   -5.86 ns          -4.12 ns
================================  ================  ==================

Neither figure decides. The worst path of the second placement runs from a
credit counter through a repair buffer into a gate with 145 ps of delay on a
long wire, which is placement rather than mapping, and TNS moves the other
way. The placement of the RTL of 91b2693 in run place_routability read
-46.6 ps with ABC inside synth, so two placements of nearly the same netlist
differ by more than the change makes. ``-noabc`` stays, as the settings
say.

Not run
-------

No placement was repeated with another seed, so the spread of placed slack
between runs is known only from these three placements.
