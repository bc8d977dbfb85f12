{
  "top": "mudskipper_cpr",
  "files": [
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram_256x48.sv",
    "rtl/cpr_sram_256x64.sv",
    "rtl/cpr_align_delay.sv",
    "rtl/cpr_rect_to_polar.sv",
    "rtl/cpr_phase_loop.sv",
    "rtl/cpr_centroid.sv",
    "rtl/cpr_lane_ctrl.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_regs.sv",
    "rtl/mudskipper_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_fabric",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mudskipper_cpr_tb",
    "files": [
      "tb/cpr_bench_pkg.sv",
      "tb/mudskipper_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=constellations",
      "+test=loops",
      "+test=core_reset",
      "+test=fabric_reset,transfer_slot_map,transfer_ctrl",
      "+test=disable",
      "+test=mailbox",
      "+test=tags",
      "+test=ahb,shift_stretch",
      "+test=handshake_sweep",
      "+test=capture_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
