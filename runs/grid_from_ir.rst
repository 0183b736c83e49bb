Power grid from the IR map
==========================

The sign-off command's IR check of clean_8023950 read 2.56% on VDD and
3.05% on VSS at 190.0 mW, a figure that counted each register file twice.
At the workload's own power of 146.0 mW (no macro power added) the first
grid still fails both rails. The analysis was repeated outside the command
on a copy of the final database, with the command's per-layer resistances,
each instance at its power from the command's power table, and the feed
points under the bumps as the command gives them. The solved network was
then written out and every node's voltage computed again, which matches
the solver's instance voltages within 0.01 mV.

Cause
-----

The worst cells are a macro clock buffer at the edge of lane 7 (VDD) and a
repair buffer in the channel between lanes 1 and 2 (VSS). Neither lies in a
dense cluster. About half of the drop lies between the bump and the M8 and
M9 straps above the cell, because the bumps over the lane row carry 2 to 3
times the mean current and the 1.6 um straps at 8 um spread it poorly. A
third lies in the M1 and M2 rails, which end at the macros' halos and reach
both cells from one side only, 3.5 and 3.1 um from the nearest M5 strap.
The command's feed list also dates from the earlier 181.5 x 254.1 um
outline and misses the east column of VDD bumps, which costs VDD 0.22
points.

::

    before, command's feed list     VDD  Percentage drop  : 2.24 %
                                    VSS  Percentage drop  : 2.38 %
    VSS: worst instance place15787 at (58.75, 27.00) um, 16.69 mV (2.38%)
    layer   nodes mean drop max drop   under the worst instance
    M9      13570     2.57     8.60     7.57 mV at (59.42, 27.42), 0.79 um away
    M8      14190     2.68     8.62     7.66 mV at (58.39, 27.38), 0.52 um away
    M5      19247     4.22    11.71     9.77 mV at (55.81, 26.83), 2.94 um away
    M3      15238     3.25    12.03    11.98 mV at (61.86, 27.00), 3.11 um away
    M1     380208     3.29    16.68    16.68 mV at (58.73, 27.00), 0.03 um away

Fix
---

M8 and M9 now carry the kit's widest strap, 2.0 um at a 6.0 um pitch,
which costs no signal track and took 4.9 mV off VSS. The M5 pairs moved to
an 8.304 um pitch at an offset that puts a pair in every lane channel and
near every row end beside a macro, which removes a third of the M2 to M5
via stacks that cut M3 and M4. M7 went down to 0.288 um. M6 stayed, since
narrowing it with M7 cost 2.6 mV. Each trial rebuilt the grid with
``pdngen`` on a copy of the final database after removing its supply wires
and pins, regenerated the feed points with ``bump_sources.py``, and ran the
same analysis. Rebuilding the first grid this way gave exactly the routed
layout's figures (2.24%, 1,572,594 resistors).

=================================  ==========  =====  =====  =====================
grid                               VDD         VSS    M7     note
=================================  ==========  =====  =====  =====================
first, command's feed list         2.24%       2.38%  11.4%  routed layout
first, this outline's feed list    2.02%       2.38%  11.4%
M8 and M9 2.0 um at 6.0 um         1.66%       1.68%  11.4%
and M6 0.16 um, M7 0.288 um        2.05%       2.05%  6.7%   not taken
and M5 at 5.664 um in channels     1.28%       1.55%  11.4%  not taken
and M5 at 8.304 um                 1.51%       1.56%  11.4%
and M7 0.288 um (new grid)         1.70%       1.63%  6.8%   taken
=================================  ==========  =====  =====  =====================

The M5 pitch of 5.664 um centred a pair in each lane channel but left 4.7
um of one-sided rail beside the north macros, so a search over pitch and
offset picked 8.304 um.

=================================  ==========  ==========
figure                             first grid  new grid
=================================  ==========  ==========
VDD drop (this outline's feeds)    2.02%       1.70%
VSS drop                           2.38%       1.63%
M2 to M5 via stacks                30,502      20,713
M3 track length taken              0.8%        0.5%
M4 track length taken              1.3%        0.9%
M5 track length taken              7.6%        5.3%
M6 track length taken              14.3%       14.2%
M7 track length taken              11.4%       6.8%
=================================  ==========  ==========

The flow's ``pdn.tcl`` with the new grid builds ``3_pdn.odb`` from the
tapcell database of clean_8023950, and its ``check_power_grid`` passes on
both nets. ``make check-floorplan`` passes on the placed database of
place_routability with the new grid, and still refuses the turned macro. The early estimate now takes the measured 146 mW with each
register file at its Liberty figure (5.8 mW). On the placed database of
place_routability it reads 3.78% on VDD and 3.21% on VSS with the first
grid, and with the new grid (built on a copy the same way)::

    Power: cells 81.8 mW, register files 11 x 5.8 mW, leakage 1.63 mW, at 0.70 V
    net   bumps  drop (mV) drop (%) limit (%)
    VDD      30      27.20     3.88     2.00  over the limit
    VSS      24      21.60     3.08     2.00  over the limit

The estimate spreads the cells' 81.8 mW by cell area on another placement
and feeds the bumps from its own source file, so it cannot be set against
the routed analysis. Its VDD figure rose by 0.7 mV with the new grid, and
where that comes from was not traced. The estimate's new check stopped, as
it must, on a run with an SDC that defines no clock, where a register file
showed only its 0.13 mW of leakage.

What was not run
----------------

No layout was placed or routed with the new grid, so the router's use of
the freed tracks, DRC on the 2.0 um M8 and M9 straps and their vias, and
the sign-off command's own IR check on the new grid are all unchecked. The
sign-off configuration's feed list was generated again from the new grid's
``3_pdn.odb`` (the same points as in the analysis above), but no sign-off
run has read it. The analysis used the instance powers of clean_8023950,
placed where that layout has them. The scripts that ran the analysis, solved
the node voltages and counted the tracks were run from the build folder and
are not in the repository.
