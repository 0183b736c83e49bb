# Yenisei-PTB implementation flow

# Functional constraints with the test controls left free, so that the flow
# also repairs the shift paths. Sign-off holds them by case analysis.
source constraints/clocks_func.sdc
source constraints/ports.sdc
source constraints/derate.sdc

# Measure each clock once, since every call walks all registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

source constraints/host.sdc
source constraints/chi.sdc
source constraints/ahb.sdc
source constraints/scan.sdc

# Give the test controls the shift budget. They change only while the
# tester runs scan_clk at 10 ns, with 3 ns outside (shift mode), and
# functional mode holds them at 0, so their trees need not settle within
# a core_clk period.
set_input_delay {*}$core_outside -max 470 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_max_delay 7000 -from [get_ports {scan_en scan_mode}]

source constraints/crossings.sdc

# Give the paths between the two clocks a hold check from one edge. In
# shift mode both clock ports carry scan_clk, so sign-off times these paths
# for hold, and the repair must see them. Outside shift the clocks are
# unrelated, and the check only adds a few buffers on the crossings.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_min_delay 0 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_min_delay 0 -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Time the resets from each clock's mean arrival, as the tester drives them
# in shift mode, so that hold repair also meets the removal checks of the
# reset synchronizers there. The maximum delays below still bound every
# path from the resets.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Give the resets' test bypass the shift budget as well. Past the
# synchronizers the reset pins reach the registers only while scan_mode
# selects the bypass, which functional mode never does. Their path to the
# synchronizers keeps one core_clk period.
set_max_delay 7000 -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] \
  -to [get_cells {u_core_reset.release_first* u_core_reset.release_second* u_cfg_reset.release_first* u_cfg_reset.release_second*}]
