[[coverage.exclude]]
module = "eis_motion_fit"
text = ["if (todo == 2'b00) begin"]
reason = "a fit starts only at a pair_done, and every pair holds the enabled stream whose tuser opened it, so no fit starts with no stream to do"

[[coverage.exclude]]
module = "eis_tile_sequencer"
text = ["default:"]
reason = "desc_state is only ever assigned its ten named codes, so the six spare codes of the four-bit state never occur"
