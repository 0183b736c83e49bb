# Yenisei-PTB limits

kind = "block"
kit = "asap7"

# planned size, corrected at RTL freeze to the frozen netlist's synthesis
# (143,036 logic cells at TRACKER_ENTRIES = 96) from the first estimate of
# 50,000; the size check allows 1.5 times this
cells = 150000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
load_ff = 5.0

[[timing.port]]
name = ["chi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power

# No macro power is added to the register files: their Liberty's clock-pin
# energy alone gives about 5.8 mW each at full rate, above the 4 mW that the
# specification assumes, and an added figure would count the macro twice.

# Throughput and latency

[[goal]]
figure = "bench_header_rate_to_fabric"
min = 0.98

[[goal]]
figure = "bench_header_rate_to_host"
min = 0.98

[[goal]]
figure = "bench_buffer_write_rate"
min = 0.98

[[goal]]
figure = "bench_buffer_read_rate"
min = 0.98

[[goal]]
figure = "bench_header_latency_cycles"
max = 7

[[goal]]
figure = "bench_read_data_latency_cycles"
max = 5

# Outline at the starting utilization of 50%, fixed at RTL freeze
# (189.540 x 265.410 um)
[[goal]]
figure = "die_area_um2"
max = 50306
