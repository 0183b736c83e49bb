Synthesis at 96 entries
=======================

The RTL of commit 79090f6 (``TRACKER_ENTRIES`` = 96, picks registered and
committed a cycle later) was synthesized by ``make synth`` in a clean checkout,
as CI runs it: flat, slow corner, LVT with SLVT allowed, no
adder map, the ABC speed script at 943 ps, without the per-unit area pass.

Correction: ``flow/config.mk`` set ``SYNTH_ARGS`` to ``-noabc -nofsm``, but the
synthesis script of that commit passed it only to the per-unit area pass. The
netlist of this run therefore went through Yosys's own ABC step and FSM
recoding inside ``synth`` (run synth_names, run synth_noabc).

==========================================  ===========  ============
figure                                      synth_first  synth_96
==========================================  ===========  ============
tracker entries                             128          96
all cells                                   169,519      133,718
logic cells (buffers, ties, macros aside)   152,234      119,732
buffers                                     17,272       13,973
flip-flops                                  24,736       19,179
clock gates                                 552          542
area with macros (um2)                      24,420.5     19,737.4
SLVT share of standard cells                15.7%        15.1%
run time                                    41 min 26 s  17 min 14 s
==========================================  ===========  ============

The size check's ceiling is 150,000 logic cells, so the netlist now has 20%
margin. It is still 2.4 times the planned 50,000 cells, as the plan's section
Sizing records. The run time dropped because the per-unit pass is now optional
(``SYNTH_UNIT_REPORT=1``) and the netlist is smaller.

Report lines (``build/orfs/reports/asap7/ptb/base/synth_stat.txt``)::

    Chip area for module '\ptb': 19737.380960
      of which used for sequential elements: 5592.946320 (28.34%)
    19175  5591.43   DFFHQNx1_ASAP7_75t_L
      542  142.242   ICGx1_ASAP7_75t_L
    Elapsed time: 17:13.71[h:]min:sec. CPU time: user 1075.75 sys 3.91 (104%).

Not run here: the sign-off size check itself (the figure above counts the
same classes from the statistics), equivalence and gate-level simulation.
