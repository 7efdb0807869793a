include = ["signoff/creek_mse_g12.limits.toml", "signoff/creek_mse_g12_common.toml"]
design = "build/g12/design.json"

# Layout folder and stage, build/g12/flow and 15_eco unless given with -D flow=FOLDER or -D layout=14_final
[vars]
flow = "build/g12/flow"
layout = "15_eco"

[files]
synth = "build/g12/synth/creek_mse.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"
