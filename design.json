{
  "top": "hj_slice",
  "files": [
    "rtl/hj_sync.v",
    "rtl/hj_reset_sync.v",
    "rtl/hj_clock_gate.v",
    "rtl/hj_sram_256x64.v",
    "rtl/hj_sram_256x32.v",
    "rtl/hj_rf_128x64.v",
    "rtl/hj_ingress.v",
    "rtl/hj_hash.v",
    "rtl/hj_append.v",
    "rtl/hj_desc.v",
    "rtl/hj_relink.v",
    "rtl/hj_probe.v",
    "rtl/hj_pack.v",
    "rtl/hj_egress.v",
    "rtl/hj_ctrl.v",
    "rtl/hj_regs.v",
    "rtl/hj_slice.v"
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
      "build/hj_slice_bench/src/tb/hj_model.sv",
      "build/hj_slice_bench/src/tb/hj_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains +seed=1 +checks",
      "+test=overflow +seed=2 +checks",
      "+test=capacity +seed=3",
      "+test=registers +seed=4 +checks +busy_at_acknowledge",
      "+test=commands +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7 +checks",
      "+test=stall +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hj_model.sv",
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
