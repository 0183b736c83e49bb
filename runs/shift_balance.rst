Shift-mode hold: cfg_clk tree and reset timing
==============================================

The sign-off run of route_first_pass failed hold in shift mode by 244 ps at
SS on 709 endpoints, output hold on ``ahb_hrdata`` by 180 ps, and the
removal check of ``core_rst_n`` at its synchronizer by 45 ps. The flow did
not see any of them, because its SDC is the functional one with the test
controls left free.

Cause
-----

In shift mode both clock ports carry the tester's clock (``scan_clk`` in
``constraints/clocks_shift.sdc``), so every path between the cfg_clk and
core_clk trees, and the AHB outputs against the tester, are timed as one
clock. The cfg_clk tree drives 89 registers and arrived at a mean of
81.9 ps, against 309.7 ps for core_clk (run route_8529). A register on
cfg_clk therefore launched about 230 ps before the core_clk register that
captures it. In the functional SDC the two clocks are unrelated and the
hold checks between them are cut, which is right for that mode.

The reset synchronizers' flops are clocked about 40 ps after the mean of
their clock, and the reset pins arrive at the mean in shift mode, so their
removal check failed. The functional SDC cuts hold from the reset ports,
and the flow gave them no input delay at all.

Fix
---

* ``flow/scripts/cts.tcl`` delays the cfg_clk tree to the core_clk mean
  with a line of ``BUFx2_ASAP7_75t_L`` behind the cfg_clk port
  (``PNR_CLOCK_DELAY_BUFFER``). Buffers are added one at a time until the
  next one would overshoot the mean. The functional AHB budgets are taken
  from the cfg_clk registers' mean arrival, so they follow the tree.
* ``constraints/flow.sdc`` times both resets from their clock's mean
  arrival for hold, as the tester drives them, so that the repair stage
  meets the synchronizers' removal checks. The hold cut for the resets has
  moved from ``constraints/crossings.sdc`` to ``constraints/func.sdc``, so
  the functional mode judged by the sign-off command is unchanged.

Runs
----

Both stages ran in a scratch folder from the stitched database of run
route_8529 (RTL of 8529a13), ``make cts`` and ``make repair`` at three
threads. The shift-mode hold was read with OpenSTA in OpenROAD on each
database: the SS libraries, ``constraints/shift.sdc`` read after the tree,
clocks propagated, placement parasitics and the M5 clock-wire estimate.
This is not the sign-off command's judgement, which needs the routed
layout.

::

  cfg_clk delayed by 12 buffers to a mean of 297.4 ps, core_clk mean 303.2 ps
  core_clk  22701 registers, insertion mean 309.7 ps, 287.5 to 344.8 ps, spread 57.3 ps
  cfg_clk      89 registers, insertion mean 303.8 ps, 298.4 to 310.8 ps, spread 12.4 ps

=========================================  ==============  ==============  ==============
figure (SS, placement parasitics)          route_8529      after the tree  after repair
=========================================  ==============  ==============  ==============
cfg_clk mean insertion                     81.9 ps         303.8 ps        n/a
shift hold WNS                             -186.3 ps       -48.3 ps        +20.6 ps
shift hold TNS                             -3,923 ps       -214 ps         0
worst shift removal (core_rst_n)           -50.9 ps        -48.3 ps        +50.9 ps
func setup WNS and TNS after repair        -81.2, -13.0 ns n/a             -81.2, -13.0 ns
func hold WNS after repair (FF)            -14.2 ps        n/a             -14.2 ps
cell area after repair                     24,984.0 um2    n/a             24,990.4 um2
=========================================  ==============  ==============  ==============

The route_8529 column for shift hold was read on its tree database with the
same script. After the tree alone, the remaining misses were the four
synchronizer flops (removal, -48.3 ps for core_rst_n and -40.4 ps for
cfg_rst_n, whose tree is now later) and a few scan inputs that the repair
meets anyway. After the repair the worst shift hold endpoint is
``u_cfg.u_registers.u_request_sync.sync_first`` at +20.6 ps.

Not checked here: shift mode at FF, and the routed layout. The next full
run takes both changes, and its sign-off run judges them.
