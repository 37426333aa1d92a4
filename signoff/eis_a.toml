include = "signoff/eis_a.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_a/results/asap7/kaituna_eis/base/6_final.odb"
gds = "build/eis_a/results/asap7/kaituna_eis/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
