# frieze_corr: the chip, with its pad ring (top level)
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 3% per rail for the chip, shared: 2% here and 1% inside corr_array
ir_drop_pct = 2.0

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["dl_clk"]
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ul_clk"]
modes = ["func"]
period_ns = 33.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rx_sample"]
modes = ["func"]
input_ns = [1.0, 5.5]
both_edges = true

[[timing.port]]
name = ["ul_data", "ul_valid"]
modes = ["func"]
input_ns = [1.5, 15.0]

[[timing.port]]
name = ["dl_data", "dl_valid"]
modes = ["func"]
output_ns = [-1.0, 7.0]

[[timing.port]]
name = ["fe_ctrl"]
modes = ["func"]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_max_sample_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_readout_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_readout_cycles"
max = 300

[[goal]]
figure = "bench_max_image_cycles"
max = 8192

# outline fixed at RTL freeze: die 3,380 um by 2,800 um, core 2,660 um by 2,075 um at 50% flat utilization
[[goal]]
figure = "die_area_um2"
max = 9464000
