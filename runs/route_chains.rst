Frozen RTL with the chains in clock order
=========================================

This run took the frozen RTL (commit f272231, the RTL of 39bdfd6) through
``make global-route`` in a clean clone, four threads, beside other runs. It
is the first layout with three changes: the synthesis without Yosys's own ABC
step (run synth_noabc), the scan chains restitched in the order of the clock
tree (run chain_branches), and the hold repair with the LVT ``BUFx2`` as
before. It was stopped in the global route after 30 minutes, once the banked
RTL was ready, so it has no routing figures.

Figures
-------

==========================================  ===================  ===================
figure                                      route_routability    route_chains
==========================================  ===================  ===================
RTL                                         91b2693              39bdfd6
placed setup WNS at SS                      -46.6 ps             -146.5 ps
placed setup TNS at SS                      -0.84 ns             -4.12 ns
core_clk insertion at SS, latest / spread   343.5 / 65.7 ps      334.4 / 55.6 ps
chain wire, flop to flop                    about 37 mm          52.3 mm
setup WNS / TNS at SS after repair          -80.5 ps / -7.2 ns   -95.7 ps / -18.9 ns
hold WNS after repair (FF)                  +9.8 ps              +9.5 ps
hold buffers                                20,935               14,362
cell area after repair                      n/a                  24,657.7 um2
==========================================  ===================  ===================

The route_routability figures of the hold buffers come from the repair of
its tree database in run hold_buffer_vt (LVT column), the same repair as in
that run.

Hold buffers by class, from ``flow/scripts/hold_classes.tcl`` on the repaired
database:

============================================  =====================  ============
class                                         route_routability      route_chains
============================================  =====================  ============
scan inputs, from registers                   8,758                  2,828
data inputs, from input ports                 7,769                  7,561
several endpoint classes, from registers      2,991                  1,960
register-file pins, from registers            832                    992
data inputs, from registers or logic          455                    970
other classes                                 130                    51
total                                         20,935                 14,362
============================================  =====================  ============

The chain order removed 5,930 of the scan-input buffers and about 1,000 of
those that delay several classes, most of which had a scan input among them.
The restitch report reads ``Scan chains restitched by clock branch (2 stages
up): 63 branch changes, flop-to-flop wire 52339 um against 37460 um``. The
input-port class is now the largest, and run input_early records why it
stays with the repair.

Not run
-------

The global route was stopped, so overflow, routed slack and the routed tree
are not known for this netlist. The repair used the LVT hold buffer, so the
RVT buffer of run hold_buffer_vt and the chain order have not met in one
layout here.
