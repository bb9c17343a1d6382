{
  "top": "batken_rdo",
  "files": [
    "rtl/rdo_cabac_pkg.sv",
    "rtl/rdo_sram_64x256.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_sync_bit.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_desc.sv",
    "rtl/rdo_seq.sv",
    "rtl/rdo_bit_est.sv",
    "rtl/rdo_ctx_file.sv",
    "rtl/rdo_snapshot.sv",
    "rtl/rdo_intake.sv",
    "rtl/rdo_satd_lane.sv",
    "rtl/rdo_accum.sv",
    "rtl/rdo_decide.sv",
    "rtl/rdo_readout.sv",
    "rtl/rdo_status.sv",
    "rtl/rdo_apb_regs.sv",
    "rtl/batken_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batken_rdo_tb",
    "files": [
      "tb/batken_rdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +ready_pct=60 +gap_pct=30 +seed=1",
      "+test=backpressure +ready_pct=30 +gap_pct=10 +seed=2",
      "+test=size32",
      "+test=contexts",
      "+test=states",
      "+test=extremes",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=snapshot_init",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/batken_rdo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.265, subclause 9.3.4.3.2.2",
      "VLSI Oriented Fast Multiple Reference Frame Motion Estimation Algorithm for H.264/AVC, section 2"
    ]
  }
}
