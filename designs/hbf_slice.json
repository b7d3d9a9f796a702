{
  "top": "hbf_slice",
  "files": [
    "rtl/hbf_pkg.sv",
    "rtl/hbf_clock_gate.sv",
    "rtl/hbf_sram_256x128.sv",
    "rtl/hbf_apply_col.sv",
    "rtl/hbf_coef.sv",
    "rtl/hbf_store.sv",
    "rtl/hbf_slice_ctrl.sv",
    "rtl/hbf_slice.sv"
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
      "rtl/hbf_sram_256x256.sv",
      "rtl/hbf_qr_booth.sv",
      "rtl/hbf_qr_multiplier.sv",
      "rtl/hbf_qr_rsqrt.sv",
      "rtl/hbf_qr_product.sv",
      "rtl/hbf_qr_pick.sv",
      "rtl/hbf_qr_engine.sv",
      "rtl/hbf_qr.sv",
      "rtl/hbf_reset.sv",
      "rtl/hbf_regs.sv",
      "rtl/hbf_store_arb.sv",
      "rtl/hbf_ingest.sv",
      "rtl/hbf_beam.sv",
      "rtl/hbf_top.sv",
      "model/hbf_model_pkg.sv",
      "tb/hbf_tb_pkg.sv",
      "tb/hbf_tb.sv"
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
  "model": "model/hbf_model_pkg.sv",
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
