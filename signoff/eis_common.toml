[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["enc_tdata[48]", "enc_tdata[49]", "enc_tdata[50]", "enc_tdata[51]", "enc_tdata[52]", "enc_tdata[53]", "enc_tdata[54]", "enc_tdata[55]", "enc_tdata[56]", "enc_tdata[57]", "enc_tdata[58]", "enc_tdata[59]", "enc_tdata[60]", "enc_tdata[61]", "enc_tdata[62]", "enc_tdata[63]"]
reason = "bits 63:48 of an encoder beat are zero by the interface"

[[allow]]
what = "constant_output"
names = ["noc_araddr[0]", "noc_araddr[1]", "noc_araddr[2]", "noc_araddr[3]"]
reason = "every burst address is a multiple of 16 bytes"

[[allow]]
what = "constant_output"
names = ["noc_arlen[5]", "noc_arlen[6]", "noc_arlen[7]"]
reason = "a burst has at most 20 beats, so arlen never exceeds 19"

[[allow]]
what = "unread_input"
names = ["isp_tlast", "noc_rlast"]
reason = "lines and bursts are counted in beats from the geometry and arlen, so the last-beat flags carry nothing new"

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
