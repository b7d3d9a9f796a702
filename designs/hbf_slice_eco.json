{
  "top": "hbf_slice",
  "files": [
    "build/eco/round_half_even/rtl/hbf_pkg.sv",
    "build/eco/round_half_even/rtl/hbf_clock_gate.sv",
    "build/eco/round_half_even/rtl/hbf_sram_256x128.sv",
    "build/eco/round_half_even/rtl/hbf_apply_col.sv",
    "build/eco/round_half_even/rtl/hbf_coef.sv",
    "build/eco/round_half_even/rtl/hbf_store.sv",
    "build/eco/round_half_even/rtl/hbf_slice_ctrl.sv",
    "build/eco/round_half_even/rtl/hbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hbf_tb",
    "files": [
      "build/eco/round_half_even/rtl/hbf_sram_256x256.sv",
      "build/eco/round_half_even/rtl/hbf_qr_booth.sv",
      "build/eco/round_half_even/rtl/hbf_qr_multiplier.sv",
      "build/eco/round_half_even/rtl/hbf_qr_rsqrt.sv",
      "build/eco/round_half_even/rtl/hbf_qr_product.sv",
      "build/eco/round_half_even/rtl/hbf_qr_pick.sv",
      "build/eco/round_half_even/rtl/hbf_qr_engine.sv",
      "build/eco/round_half_even/rtl/hbf_qr.sv",
      "build/eco/round_half_even/rtl/hbf_reset.sv",
      "build/eco/round_half_even/rtl/hbf_regs.sv",
      "build/eco/round_half_even/rtl/hbf_store_arb.sv",
      "build/eco/round_half_even/rtl/hbf_ingest.sv",
      "build/eco/round_half_even/rtl/hbf_beam.sv",
      "build/eco/round_half_even/rtl/hbf_top.sv",
      "build/eco/round_half_even/model/hbf_model_pkg.sv",
      "build/eco/round_half_even/tb/hbf_tb_pkg.sv",
      "build/eco/round_half_even/tb/hbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=reset",
      "+test=flip",
      "+test=config",
      "+test=beam",
      "+test=qr",
      "+test=backlog",
      "+test=ingest",
      "+test=store",
      "+test=random +seed=1",
      "+test=rounding"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/round_half_even/model/hbf_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbf_slice/config.mk",
    "sdc": [
      "constraints/hbf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_apply_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
