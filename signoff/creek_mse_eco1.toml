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
    "_066749_", "_066750_", "_066751_", "_068281_", "_068282_", "_068283_", "_068284_", "_068285_",
    "_068286_", "_068287_", "_068396_", "_068397_", "_068398_", "_068399_", "_068400_", "_068401_",
    "_068402_", "_068403_", "_068404_", "_068405_", "_068406_", "_068407_", "_068408_", "_068409_",
    "_068410_", "_068411_", "_068412_", "_068413_", "_068414_", "_068415_", "_068416_", "_068417_",
    "_068418_", "_068419_", "_068420_", "_068421_", "_084678_", "_084679_", "_084680_", "_084681_",
    "_084682_", "_084683_", "_084684_", "_084685_", "_084686_", "_084687_", "_084688_", "_084689_",
    "_084690_", "_084691_", "_084692_", "_084693_", "_084694_", "_084695_", "_084696_", "_084697_",
    "_084698_", "_084699_", "_084700_", "_084701_", "_084702_", "_084703_", "_084704_", "_084705_",
    "_084706_", "_084707_", "_084708_", "_084709_", "_084710_", "_084711_", "_084712_", "_084713_",
    "_084714_", "_084715_", "_093887_", "_093888_", "_100364_", "_103185_",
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
