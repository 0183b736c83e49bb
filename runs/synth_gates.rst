Clock gates only on enables from flops
======================================

After the clock tree, 1,154 of the 10,936 failing endpoints of run route_r1
were clock-gate enables, because a gate's clock arrives about 80 ps before
its registers' and its enable meets a 48 ps setup there. The plan asks for
enables that come directly from flops. A variant of ``flow/synth.tcl`` kept a
gate only where that holds, and gave every other enabled register its enable
mux (``dffunmap -ce-only`` on them ahead of ``clockgate``). It synthesized the
RTL of commit b57f768 into ``build/orfs_cg``.

::

  Enabled registers: 19796, 520 of them with an enable from a flop
  Clock gates: 4, 4 of them inferred

=========================  ==========  ===========
figure                     flow        variant
=========================  ==========  ===========
clock gates                558         4
cells at synthesis         141,908     166,251
area at synthesis (um2)    21,269      23,553
=========================  ==========  ===========

Nearly every enable in the RTL is decoded in the cycle it is used, so the
variant removed clock gating almost entirely and added 24,343 cells. The
requirements ask for clock gating throughout, so the variant was dropped and
placement was not run on it. The enables stay a task for the RTL: the worst
gated groups are listed in route_r1.rst.
