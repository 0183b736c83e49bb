First synthesis
===============

The first complete RTL was synthesized flat with ``make synth`` (OpenROAD-flow-scripts
through ``1_synth.odb``, Yosys 0.69, slow corner, LVT with SLVT allowed, no adder map, ABC speed script, 943 ps target). Every enabled register
group of four or more got an ICGx1 clock gate with its test enable on ``scan_en``, and
flip-flops map to DFFHQNx1 because DFFHQx4, which has no scan twin, is not used. A second
run with ``ABC_AREA=1`` (``FLOW_VARIANT=abc_area``) was made for comparison.

Correction: ``flow/config.mk`` set ``SYNTH_ARGS`` to ``-noabc -nofsm``, but the
synthesis script of that commit passed it only to the per-unit area pass. The
netlist of this run therefore went through Yosys's own ABC step and FSM
recoding inside ``synth`` (run synth_names, run synth_noabc).

Results
-------

The netlist is ``build/orfs/results/asap7/ptb/base/1_2_yosys.v``. Areas are Liberty cell
areas in um2.

================================  ===========  ========  ==============
figure                            cells        area      report
================================  ===========  ========  ==============
size check (logic cells)          152,230                signoff size
all cells                         169,519      24,420.5  synth_stat.txt
flip-flops (DFFHQNx1)             24,732       7,211.9   synth_stat.txt
reset synchronizer flops          4            1.5       synth_stat.txt
clock gates (ICGx1)               552          144.9     synth_stat.txt
logic                             114,512      12,226.2  synth_stat.txt
inverters                         12,434       544.5     synth_stat.txt
buffers                           17,272       1,264.5   synth_stat.txt
ties                              2            0.1       synth_stat.txt
register files                    11           3,027.1   synth_stat.txt
================================  ===========  ========  ==============

The register files take 3,089.7 um2 by their LEF outline (11 x 8.36 x 33.6 um). Of the
standard cells, 84.3% are LVT and 15.7% SLVT (11.2% of their area). 17,427 of the
flip-flops sit behind the 552 clock gates, all of which synthesis inferred.
Synthesis took 41 min 26 s: 29 min in the final ABC run and 12 min in the rest, the unit
estimate below included. Reading the RTL and writing ``1_synth.odb`` took 11 s and 12 s.

Report lines::

    Chip area for module '\ptb': 24420.535280
      of which used for sequential elements: 7213.367520 (29.54%)
    24732 7.21E+03   DFFHQNx1_ASAP7_75t_L
      552  144.867   ICGx1_ASAP7_75t_L
    Elapsed time: 41:25.63[h:]min:sec. CPU time: user 2563.46 sys 8.59 (103%). Peak memory: 1505004KB.
    FAIL  size         1 of 2 items passed, 42 s
            fail cells: 1.5223e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=1.6951e+05

Top-level units
---------------

Each unit was mapped on its own before the flat run, without clock gating, so its figures
are an estimate (``synth_units.txt``). The line buffer and the tracker include their register
files (9 and 2).

=================  ========  ========
unit               cells     area
=================  ========  ========
u_tracker          123,638   15,471.0
u_arbiter          20,519    2,911.3
u_line_buffer      3,488     2,890.9
u_host_ingress     11,861    1,730.2
u_chi_ingress      10,118    1,486.1
u_map_to_fabric    1,585     196.6
u_map_to_host      1,581     196.4
u_cfg              1,072     146.2
u_datapath         1,420     124.4
u_core_reset       5         1.0
u_cfg_reset        5         1.0
=================  ========  ========

The tracker holds 13,166 of the flip-flops and about 70% of the cells.

ABC scripts
-----------

=============================  =============  =============
figure                         speed script   ABC_AREA=1
=============================  =============  =============
size check (logic cells)       152,230        172,680
all cells                      169,519        188,170
area                           24,420.5       25,206.4
SLVT share of cells            15.7%          10.9%
worst setup slack, func, SS    -381.8 ps      -495.7 ps
synthesis time                 41 min 26 s    21 min 48 s
=============================  =============  =============

The slack was read in OpenROAD on ``1_synth.odb`` with ``constraints/func.sdc``, ideal
clocks and no wires, before any repair. Its worst paths are unbuffered nets of high fanout,
which placement repairs, so it ranks the two netlists and predicts nothing else. The speed
script stays the default until placed timing says otherwise.

Problems and fixes
------------------

A trial run on an earlier, partial RTL was stopped after 35 minutes in Yosys's FSM
extraction of the flat design. FSM extraction is now off (``-nofsm``), and state registers keep
their RTL encoding.

The RTL's clock gate wrapper names ``ICGx1_ASAP7_75t_R``, an RVT cell that the LVT and
SLVT libraries lack. ``flow/kit_cells.v`` gives its ports, and synthesis retypes it to
``ICGx1_ASAP7_75t_L``.

Checks on the synthesized netlist
---------------------------------

``signoff run signoff/ptb.toml --early`` on the netlist passed lock, sdc (23 items),
constrained (19) and exceptions (3) in both modes, with 56,454 timed endpoints. The
crossings check passed (9 items) on ``1_synth.odb`` with the clocks kept ideal. Run as
sign-off runs it, with ``clock_tree_built`` set on a netlist that has no clock tree,
OpenROAD grew past 16 GB and was killed after 18 minutes. The structure check passed
except for the 25 ``scan_in`` bits, which are read only once the chains are stitched.

Resynthesis after the first RTL fixes
-------------------------------------

The RTL changed while the testbench was brought up, and the same flow was run again on it
(``FLOW_VARIANT=current``, 41 min 35 s).

=============================  ==========  ==========
figure                         first RTL   later RTL
=============================  ==========  ==========
size check (logic cells)       152,230     149,601
all cells                      169,519     167,442
flip-flops                     24,736      22,363
clock gates                    552         532
area                           24,420.5    23,595.7
SLVT share of cells            15.7%       12.9%
u_tracker cells (estimate)     123,638     116,456
=============================  ==========  ==========

The later netlist passes the size check with 0.3% to spare::

    PASS  size         2 of 2 items passed, 39 s

Not met or not checked
----------------------

The first netlist fails the size check (152,230 logic cells against 150,000), and the later
one meets it by a margin that any growth of the RTL will use up. Equivalence, gate-level
simulation and timing after placement were not run on either netlist. The netlists hold 4 and 7
MAJx2 SLVT cells, which the kit update bans (``flow/scripts/count_banned.tcl``).
