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

[[mode]]
name = "func"
sdc = ["flow/constraints/eis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/eis_shift.sdc"]

# The specification gives the scan pins no functional budget. The flow's SDC gives them half a
# core period, held here so that a looser one shows.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc/commit_req", "u_config_cdc/resend_ack", "u_config_cdc/snap_ack"]
reason = "ring to core handshake levels, each through u_config_cdc/u_sync_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc/commit_ack", "u_config_cdc/resend_req", "u_config_cdc/resent", "u_config_cdc/snap_req"]
reason = "core to ring handshake levels, each through u_config_cdc/u_sync_ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc/held_cfg"]
reason = "held configuration, loaded into cfg_pending through u_pending_gate after the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc/held_frames_started", "u_config_cdc/held_frames_skipped", "u_config_cdc/held_latency", "u_config_cdc/held_corr0", "u_config_cdc/held_corr1", "u_config_cdc/held_errors"]
reason = "held snapshot, loaded into the ring registers through u_snap_gate after the synchronized snapshot request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through eis_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released in shift mode, so the raw resets reach only the unscanned synchronizer flops"
