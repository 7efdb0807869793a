# Sign-off settings of release 1.0 and its ECO
include = ["signoff/creek_mse_shared.toml"]

[[mode]]
name = "func"
sdc = ["constraints/creek_mse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creek_mse_shift.sdc"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["lane0_valid", "lane0_data*", "lane1_valid", "lane1_data*"]
modes = ["shift"]
input_ns = [0.11, 0.89]

[[timing.port]]
name = ["lane0_credit", "lane1_credit"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["wr_valid", "wr_data*", "wr_cmd*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wr_ready"
modes = ["shift"]
input_ns = [0.0, 0.55]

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
input_ns = [0.0, 0.5]

# Scan ports, on the clock of their chain
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]
