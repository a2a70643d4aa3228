include = ["signoff/wacke_dpd.limits.toml", "signoff/wacke_dpd_common.toml"]
design = "design.json"

# About 90,000 cells after routing, so every tool gets three times its time.
patience = 3

[files]
synth = "build/flow/results/asap7/wacke_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wacke_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/wacke_dpd/base/6_final.gds"
