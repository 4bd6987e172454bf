{
  "top": "hj_slice",
  "files": [
    "build/hj_slice_shipped/src/rtl/hj_sync.v",
    "build/hj_slice_shipped/src/rtl/hj_reset_sync.v",
    "build/hj_slice_shipped/src/rtl/hj_clock_gate.v",
    "build/hj_slice_shipped/src/rtl/hj_sram_256x64.v",
    "build/hj_slice_shipped/src/rtl/hj_sram_256x32.v",
    "build/hj_slice_shipped/src/rtl/hj_rf_128x64.v",
    "build/hj_slice_shipped/src/rtl/hj_ingress.v",
    "build/hj_slice_shipped/src/rtl/hj_hash.v",
    "build/hj_slice_shipped/src/rtl/hj_append.v",
    "build/hj_slice_shipped/src/rtl/hj_desc.v",
    "build/hj_slice_shipped/src/rtl/hj_relink.v",
    "build/hj_slice_shipped/src/rtl/hj_probe.v",
    "build/hj_slice_shipped/src/rtl/hj_pack.v",
    "build/hj_slice_shipped/src/rtl/hj_egress.v",
    "build/hj_slice_shipped/src/rtl/hj_ctrl.v",
    "build/hj_slice_shipped/src/rtl/hj_regs.v",
    "build/hj_slice_shipped/src/rtl/hj_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hj_slice_tb",
    "files": [
      "build/hj_slice_shipped/src/tb/hj_model.sv",
      "build/hj_slice_shipped/src/tb/hj_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains +seed=1 +checks",
      "+test=overflow +seed=2 +checks",
      "+test=capacity +seed=3 +saturate +copies",
      "+test=registers +seed=4 +checks",
      "+test=commands +seed=5 +copies",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7 +checks +reset_checks",
      "+test=stall +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12 +pclk_ns=25 +copies",
      "+test=random +seed=13 +clk_ns=4.73 +copies"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/hj_slice_shipped/src/tb/hj_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hj_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_latency_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
