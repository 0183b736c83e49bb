Placement of the pipelined tracker and arbiter
==============================================

The tracker's and arbiter's long paths (run place_repair_trial) were cut in
the RTL: commits are registered and applied by the entries one cycle later,
with pending entries masked from the pickers, out-queue room is a
registered flag, picks are one-hot grants read by AND-OR, response entries
are decoded to one-hot in the port registers, and the output ports' ready
inputs reach entry state a cycle late. Two states were synthesized (ORFS,
speed script) and placed with the placement-stage setup repair
(``PNR_PLACE_REPAIR``), not timing-driven.

==========================  ============  ============  ============
figure (SS)                 3b04262       state 0846    fecbc1c
==========================  ============  ============  ============
cells after synthesis       143,956       134,605       141,908
worst setup slack           -778 ps (1)   -669 ps (2)   -438 ps (2)
total negative slack        -3,400 ns     -1,813 ns     -1,004 ns
yosys ltp depth, ptb        33            33            28
==========================  ============  ============  ============

(1) func.sdc; (2) the flow SDC, as ``reports/placed.rpt`` gives it (func.sdc
read -667 ps on state 0846).

The same 0846 RTL with the ABC area script read -837 ps, so the speed script
stays. Report lines of fecbc1c::

    worst slack max -438.4
    tns max -1003981.8
    Design area 25506 um^2 56% utilization.

What remains on 0846 (func.sdc): the beat path from host_beat_valid into
the stale-event count and beat_line, the read-data fast path, the entries'
class and pair fields into the arbiter's credit counters and record
addresses, the copy-back checker's line index into the entries, and the
host ingress allocation search (28 levels on fecbc1c). The goal of -47 ps
is not met. Not run on fecbc1c: mutants, coverage, the unit tests, the
Murphi models and the worst-path list.
