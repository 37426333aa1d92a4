include = ["signoff/eis_a.limits.toml", "signoff/eis_common.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_a/results/asap7/kaituna_eis/eco/6_final.odb"
gds = "build/eis_a/results/asap7/kaituna_eis/eco/6_final.gds"
