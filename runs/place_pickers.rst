Placements of the data pickers' single order
============================================

These runs place the RTL whose data pickers serve both sets in one
circular order (388ff2b), and its change that selects the offer by the
channel opens at the end (b95d604). route_density_58 repeats the placement
of 490f4a5 at a target density of 0.58 on a new machine, to take it on to
the global route.

==================  ========  ===========================================  ======================
run                 threads   settings                                     stages
==================  ========  ===========================================  ======================
route_density_58    8         490f4a5, ``make build/pnr/8_1_slew.odb``     placement, tree,
                                                                           repair, slew (stopped)
place_pickers       7         388ff2b, the same target                     placement, tree,
                                                                           repair
place_views         7         b95d604, the same target                     synthesis, placement
==================  ========  ===========================================  ======================

route_density_58
----------------

The new machine held no build. The run repeated place_density_58 of the
record ``route_density.rst`` figure for figure (detailed placement -101.95
ps, TNS -11.54 ns; the tree's 92 branch changes and 55,652 um of chain
wire), so the flow repeats exactly at a fixed thread count. Its repair
after the tree read:

::

    before  setup WNS   -749.7 ps, TNS  -400781.7 ps (SS); hold WNS   -61.2 ps (SS),   -64.9 ps (FF)
    after   setup WNS    -58.9 ps, TNS    -1837.3 ps (SS); hold WNS    15.7 ps (SS),     7.9 ps (FF)
    Hold buffers: 11026
      data input from input port                     5473

It was stopped in its slew stage, to leave the cores to the placements
below, so it has no global route.

place_pickers
-------------

The new pickers add 705 um2 of synthesized area (23,757 against 23,052
um2) and about 6,900 cells. The global placement's guide region for the
data pickers converged (GPL-1016 at iteration 303). A scratch variant of
the same picker with a 128-bit range check per pick, which was not
committed, had stopped on GPL-0307 in the global placement.

The detailed placement read -259.1 ps (TNS -95.97 ns), against -101.9 ps
for 490f4a5. The worst path runs from the host data output's vc 0 credit
through the picker's choice to a field of the picked entry:

::

    u_arbiter.u_credit_host_dat0.available$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   89.3
    ...
    place11842/Y (BUFx5_ASAP7_75t_L)                                       610.0
    ...
    u_arbiter.form_data_bogus$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)           1148.4
                                                                   -259.1   slack (VIOLATED)

The picker put the channel opens in front of its choice among the banks,
where the picker before it had read only held flags. b95d604 makes the
choice for each state of the two channels from flops alone and lets the
opens select among the three at the end. In a synthesis of the picker
alone at SS, without wires, the opens reach the offered index in 325 ps
against 482 ps, and the offers are the same cycle for cycle over 600,000
random cycles at 96 and 128 entries.

The tree of place_pickers read insertion 320.5 ps and spread 63.0 ps on
core_clk (112 branch changes, 56,331 um of chain wire). Its repair after
the tree, run at a lower priority beside place_views, stood at about
-200 ps when the runs ended at the landing.

place_views
-----------

The global placement of b95d604 ended at -486.3 ps (TNS -227.6 ns) on the
placement's estimate, against -484.4 ps (TNS -173.1 ns) for 388ff2b at
the same point, whose detailed placement with its repair then read -259.1
ps. The detailed placement of place_views was in its timing repair when
the session's runs ended at the landing, so it has no placed figure, and
the effect of b95d604 on the placed worst path is not measured.
