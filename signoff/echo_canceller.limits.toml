kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# 150 MHz speed grade for 300 MS/s converters. It also serves the 140 MHz
# parts, whose targets are otherwise the same.
[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func", "capture", "shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# CONVERTER PORTS
[[timing.port]]
name = ["dn_adc_data*", "up_adc_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["dn_dac_data*", "up_dac_data*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.9]

# AGC
[[timing.port]]
name = ["agc_gain*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.6]

# CONFIGURATION STREAMS
[[timing.port]]
name = ["cfg_rx_*", "cfg_tx_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# EVERY PORT
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

# LATENCY AND THROUGHPUT
[[goal]]
figure = "bench_max_adc_to_dac_cycles"
max = 4

[[goal]]
figure = "bench_max_reference_to_estimate_cycles"
max = 8

[[goal]]
figure = "bench_samples_per_cycle"
min = 2

[[goal]]
figure = "bench_min_update_interval_cycles"
min = 4096

# POWER
# Release 1.2 recovers a tenth of the 59.97 mW that release 1.1 takes on the
# sustained workload at 6.666 ns.
[[goal]]
figure = "power_mw"
max = 54.0

# OUTLINE
# Fixed at RTL freeze: 2,134 x 1,334 um, from the routed cell and SRAM area at
# the specification's utilization. Every revision keeps it.
[[goal]]
figure = "die_area_um2"
min = 2846756
max = 2846756

[[goal]]
figure = "die_width_um"
min = 2134
max = 2134
