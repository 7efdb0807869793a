# Sign-off settings of the 1.2 GHz grade and its compact derivative
include = ["signoff/creek_mse_shared.toml"]


[[mode]]
name = "func"
sdc = ["constraints/creek_mse_g12_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creek_mse_g12_shift.sdc"]

# Shift mode keeps the grade's functional port budgets
[[timing.port]]
name = ["lane0_valid", "lane0_data*", "lane1_valid", "lane1_data*"]
modes = ["shift"]
input_ns = [0.092, 0.741]

[[timing.port]]
name = ["lane0_credit", "lane1_credit"]
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["wr_valid", "wr_data*", "wr_cmd*"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "wr_ready"
modes = ["shift"]
input_ns = [0.0, 0.458]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "sched_occupancy*"
modes = ["shift"]
input_ns = [0.0, 0.417]

# Scan ports, on the clock of their chain
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]

# Idle run with the clock gate watch bound into the kit's gate cell, on the grade's sources and clocks
[[extra_bench]]
top = "creek_mse_tb"
files = ["build/eco/src/model/creek_mse_model.sv", "build/eco/src/tb/creek_mse_scoreboard.sv",
         "build/eco/src/tb/creek_mse_gate_watch.sv", "build/eco/src/tb/creek_mse_tb_if.sv",
         "build/eco/src/tb/creek_mse_tests.sv", "build/eco/src/tb/creek_mse_lane_driver.sv",
         "build/eco/src/tb/creek_mse_write_monitor.sv", "build/eco/src/tb/creek_mse_tb.sv",
         "build/eco/src/tests/gates/creek_mse_gate_bind.sv"]
inc = ["build/eco/src/tests/cases"]
plusargs = ["+test=idle +clock_gates=39 +hclk_period_ns=2.0"]

# Release 1.1 hysteresis field
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.throttle_hysteresis_q*"]
reason = "the hysteresis field is held on hclk for the whole transfer, and the mc side takes the release level worked out from it only on the synchronized request"
