# Creek-MSE sign-off limits, from the specification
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

# macro power for the static IR drop
[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.5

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

# memory controller clock and forwarded lane clocks
[[timing.clock]]
name = ["mc_clk", "lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# lane data: valid 110 ps either side of the lane clock edge at the pins
[[timing.port]]
name = ["lane0_valid", "lane0_data*", "lane1_valid", "lane1_data*"]
modes = ["func"]
input_ns = [0.11, 0.89]
against = "pin"

[[timing.port]]
name = ["lane0_credit", "lane1_credit"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["wr_valid", "wr_data*", "wr_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wr_ready"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "sched_occupancy*"
modes = ["func"]
input_ns = [0.0, 0.5]

# sustained rate: two records per mc_clk cycle
[[goal]]
figure = "bench_records_per_kcycle"
min = 1995

# outline at RTL freeze: 166.3 x 214.9 um die, 1.3:1 tall, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35800
