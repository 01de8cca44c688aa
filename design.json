{
  "top": "hpt_top",
  "files": [
    "rtl/hpt_pkg.sv",
    "rtl/hpt_sync.sv",
    "rtl/hpt_reset_sync.sv",
    "rtl/hpt_reset_ctrl.sv",
    "rtl/hpt_clock_gate.sv",
    "rtl/hpt_sram_128x64.sv",
    "rtl/hpt_async_fifo.sv",
    "rtl/hpt_ingress.sv",
    "rtl/hpt_slice.sv",
    "rtl/hpt_merge.sv",
    "rtl/hpt_regs.sv",
    "rtl/hpt_mbist.sv",
    "rtl/hpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ing_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpt_tb",
    "files": [
      "tb/hpt_model.sv",
      "tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=random +seed=1 +long",
      "+test=random +seed=2 +long",
      "+test=random +seed=3 +long",
      "+test=repeat,alternate +seed=4",
      "+test=reset +seed=6",
      "+test=reset,release +seed=7",
      "+test=registers,bist +seed=8",
      "+test=bist_fault +seed=9 +stuck=2,1,120,45,1",
      "+test=epoch +seed=10",
      "+test=handshake,backlog,spaced_reads,slice_drop,epoch_edge +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hpt_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hpt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
