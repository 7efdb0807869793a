include = ["signoff/creek_mse_g12_compact.limits.toml", "signoff/creek_mse_g12_common.toml"]
name = "creek_mse_g12_spares"
design = "build/g12_spares/design.json"

# Layout folder and stage, build/g12_spares/flow and 15_eco unless given with -D flow=FOLDER or -D layout=14_final
[vars]
flow = "build/g12_spares/flow"
layout = "15_eco"

[files]
synth = "build/g12_spares/synth/creek_mse.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"
