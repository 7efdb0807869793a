# Creek-MSE compact 1.2 GHz grade sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static IR drop, scaled from 1.0 GHz to 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 2.4
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 1.8

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# memory controller clock and forwarded lane clocks at 1.2 GHz
[[timing.clock]]
name = ["mc_clk", "lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# lane data: valid 92 ps either side of the lane clock edge at the pins
[[timing.port]]
name = ["lane0_valid", "lane0_data*", "lane1_valid", "lane1_data*"]
modes = ["func"]
input_ns = [0.092, 0.741]
against = "pin"

# mc_clk port budgets: the 1.0 GHz budgets as the same share of the period
[[timing.port]]
name = ["lane0_credit", "lane1_credit"]
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["wr_valid", "wr_data*", "wr_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "wr_ready"
modes = ["func"]
input_ns = [0.0, 0.458]

[[timing.port]]
name = "sched_occupancy*"
modes = ["func"]
input_ns = [0.0, 0.417]

# AHB-Lite on hclk, unchanged
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 0.8]

# sustained rate: two records per mc_clk cycle, lanes at the mc_clk rate
[[goal]]
figure = "bench_records_per_kcycle"
min = 1995

# compact outline: die at most 32,000 um2, 1.3:1 tall
[[goal]]
figure = "die_area_um2"
max = 32000
