include = ["signoff/eis_b.limits.toml", "signoff/eis_common.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eis_b/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_b/results/asap7/kaituna_eis/base/6_final.odb"
gds = "build/eis_b/results/asap7/kaituna_eis/base/6_final.gds"
