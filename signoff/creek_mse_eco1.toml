include = ["signoff/creek_mse.limits.toml", "signoff/creek_mse_common.toml"]
name = "creek_mse-eco1"
design = "build/eco/design.json"

# Idle run with the clock gate watch bound into the kit's gate cell, on the patched sources
[[extra_bench]]
top = "creek_mse_tb"
files = ["build/eco/src/model/creek_mse_model.sv", "build/eco/src/tb/creek_mse_scoreboard.sv",
         "build/eco/src/tb/creek_mse_gate_watch.sv", "build/eco/src/tb/creek_mse_tb_if.sv",
         "build/eco/src/tb/creek_mse_tests.sv", "build/eco/src/tb/creek_mse_lane_driver.sv",
         "build/eco/src/tb/creek_mse_write_monitor.sv", "build/eco/src/tb/creek_mse_tb.sv",
         "build/eco/src/tests/gates/creek_mse_gate_bind.sv"]
inc = ["build/eco/src/tests/cases"]
plusargs = ["+test=idle +clock_gates=39"]

[files]
synth = "build/eco/synth/creek_mse.v"
def = "build/eco/flow/17_eco_route.def"
gds = "build/eco/flow/17_eco_route.gds"

# Release 1.1 hysteresis field
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.throttle_hysteresis_q*"]
reason = "the hysteresis field is held on hclk for the whole transfer, and the mc side takes the release level worked out from it only on the synchronized request"

# The ECO keeps the 1.0 layout
# The new registers are new sinks of the clock tree. The gates listed after them are the 1.0 gates that the change
# leaves without loads, as the patch stage writes them to build/eco/flow/removed_cells.txt.
[frozen]
start = "build/flow/15_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.u_ahb.throttle_hysteresis_q*", "u_regs.u_mc_regs.throttle_release_q*", "u_regs.u_mc_regs.throttle_held_q*",
    "_066110_", "_066111_", "_066112_", "_066113_", "_066114_", "_066115_", "_066117_", "_066118_",
    "_066152_", "_066153_", "_066154_", "_066155_", "_066156_", "_066157_", "_066158_", "_066159_",
    "_066160_", "_066161_", "_066169_", "_066178_", "_070423_", "_075157_", "_075158_", "_075159_",
    "_075160_", "_075161_", "_075368_", "_075369_", "_075370_", "_075371_", "_075372_", "_075373_",
    "_075374_", "_075375_", "_075376_", "_075620_", "_075621_", "_075622_", "_075623_", "_075624_",
    "_075625_", "_078439_", "_078440_", "_078441_", "_078442_", "_078443_", "_082139_", "_082140_",
    "_082141_", "_082142_", "_082246_", "_082247_", "_082248_", "_082249_", "_082250_", "_082251_",
    "_082252_", "_082253_", "_082274_", "_084190_", "_084191_", "_084192_", "_087652_", "_087653_",
    "_087811_", "_087812_", "_088242_", "_088243_", "_088623_", "_088982_", "_088983_", "_089735_",
]
reason = "release 1.1 is a functional ECO on the signed-off 1.0 database: it adds the release level's registers to the clock tree and removes the gates whose only loads were the cones it rebuilt"

# Figures of the change, as the specification gives them
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 700
