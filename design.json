{
  "top": "demod",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x48.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/const_rom.sv",
    "rtl/sine_rom.sv",
    "rtl/point_multiplier.sv",
    "rtl/hyp_rf.sv",
    "rtl/metric_lane.sv",
    "rtl/maxlog.sv",
    "rtl/hyp_gen.sv",
    "rtl/tracker.sv",
    "rtl/slot_seq.sv",
    "rtl/align.sv",
    "rtl/llr_out.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demod_tb",
    "files": ["tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=psk8",
      "+test=bursts +seed=3",
      "+test=llr_stall",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=frames +seed=5",
      "+test=memtest",
      "+test=offsets",
      "+test=pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/constraints/demod_func.sdc", "flow/constraints/demod_scan.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
