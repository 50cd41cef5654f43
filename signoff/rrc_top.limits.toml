kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["retry_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

# Outline at 50% utilization with four partitions, a row of rounding each allowed
[[goal]]
figure = "die_area_um2"
max = 8750000
