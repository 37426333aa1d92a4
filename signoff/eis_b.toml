include = ["signoff/eis_b.limits.toml", "signoff/eis_common.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

# Revision B is built from revision A's synthesized netlist, so equiv compares with that.
[files]
synth = "build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_b/results/asap7/kaituna_eis/eco/6_final.odb"
gds = "build/eis_b/results/asap7/kaituna_eis/eco/6_final.gds"

# Note that the scan chains are stitched by location in each outline, so every flop whose scan
# input comes from another flop than in revision A counts as a logic change here.
[frozen]
start = "build/eis_a/results/asap7/kaituna_eis/eco/6_final.odb"
keep = ["logic", "pin_order"]
