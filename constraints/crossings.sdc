# Clock domain crossings and asynchronous inputs

# The AHB request and acknowledge toggles pass through two-flop synchronizers,
# and the address, data and read data they qualify are held stable until the
# toggle returns. Every path between the two clocks is bounded by one core_clk
# period, so the qualified data settles before its toggle is seen.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# A hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Both resets are asserted asynchronously at the pins and released through a
# reset synchronizer in their own domain, so they have no clock. One core_clk
# period bounds their path to the synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
