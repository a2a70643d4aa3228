include = "signoff/wacke_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wacke_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wacke_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/wacke_dpd/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
