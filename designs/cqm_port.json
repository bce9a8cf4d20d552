{
  "top": "cqm_port",
  "files": [
    "rtl/cqm_pkg.sv",
    "rtl/cqm_sram_1p_256x64.sv",
    "rtl/cqm_sram_2p_256x16.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_sync.sv",
    "rtl/cqm_reset_sync.sv",
    "rtl/cqm_bitmap.sv",
    "rtl/cqm_relink.sv",
    "rtl/cqm_shaper.sv",
    "rtl/cqm_release.sv",
    "rtl/cqm_port_bus.sv",
    "rtl/cqm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.466,
      "target_ns": 7.466
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_draba_cqm",
    "files": [
      "rtl/cqm_sram_1p_256x32.sv",
      "rtl/cqm_apb.sv",
      "rtl/cqm_regs.sv",
      "rtl/cqm_timebase.sv",
      "rtl/cqm_ingress.sv",
      "rtl/cqm_lookup.sv",
      "rtl/cqm_egress.sv",
      "rtl/draba_cqm.sv",
      "tb/tb_draba_cqm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=laps",
      "+test=ageing",
      "+test=credit_stall",
      "+test=collisions",
      "+test=order",
      "+test=shaping",
      "+test=registers",
      "+test=resets",
      "+test=apb_reset_sweep",
      "+test=reset_random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cqm_port/config.mk",
    "sdc": [
      "constraints/cqm_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
