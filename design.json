{
  "top": "kaituna_eis",
  "files": [
    "rtl/eis_pkg.sv",
    "rtl/eis_sync.sv",
    "rtl/eis_reset_sync.sv",
    "rtl/eis_clock_gate.sv",
    "rtl/eis_sram_profile.sv",
    "rtl/eis_sram_luma.sv",
    "rtl/eis_sram_chroma.sv",
    "rtl/eis_ring_node.sv",
    "rtl/eis_regs.sv",
    "rtl/eis_config_cdc.sv",
    "rtl/eis_profile.sv",
    "rtl/eis_sad_lane.sv",
    "rtl/eis_correlator.sv",
    "rtl/eis_motion_fit.sv",
    "rtl/eis_tile_sequencer.sv",
    "rtl/eis_strip_fetch.sv",
    "rtl/eis_warp.sv",
    "rtl/kaituna_eis.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.842, "target_ns": 0.842},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kaituna_eis_tb",
    "files": ["tb/eis_tb_pkg.sv", "tb/kaituna_eis_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_commit",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=ring",
      "+test=status",
      "+test=overrun",
      "+test=motion",
      "+test=single"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eis_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/eis_a.mk", "sdc": ["flow/constraints/eis_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
