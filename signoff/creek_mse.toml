include = ["signoff/creek_mse.limits.toml", "signoff/creek_mse_common.toml"]
design = "design.json"

# Idle run with the clock gate watch bound into the kit's gate cell
[[extra_bench]]
top = "creek_mse_tb"
files = ["model/creek_mse_model.sv", "tb/creek_mse_scoreboard.sv", "tb/creek_mse_gate_watch.sv", "tb/creek_mse_tb_if.sv",
         "tb/creek_mse_tests.sv", "tb/creek_mse_lane_driver.sv", "tb/creek_mse_write_monitor.sv", "tb/creek_mse_tb.sv",
         "tests/gates/creek_mse_gate_bind.sv"]
inc = ["tests/cases"]
plusargs = ["+test=idle +clock_gates=39"]

# Layout folder and stage, build/flow and 15_eco unless given with -D flow=FOLDER or -D layout=14_final
[vars]
flow = "build/flow"
layout = "15_eco"

[files]
synth = "build/flow/synth/creek_mse.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"
