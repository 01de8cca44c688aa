{
  "top": "hpt_top",
  "files": [
    "build/r14/src/rtl/hpt_pkg.sv",
    "build/r14/src/rtl/hpt_sync.sv",
    "build/r14/src/rtl/hpt_reset_sync.sv",
    "build/r14/src/rtl/hpt_reset_ctrl.sv",
    "build/r14/src/rtl/hpt_clock_gate.sv",
    "build/r14/src/rtl/hpt_sram_128x64.sv",
    "build/r14/src/rtl/hpt_async_fifo.sv",
    "build/r14/src/rtl/hpt_ingress.sv",
    "build/r14/src/rtl/hpt_slice.sv",
    "build/r14/src/rtl/hpt_merge.sv",
    "build/r14/src/rtl/hpt_regs.sv",
    "build/r14/src/rtl/hpt_mbist.sv",
    "build/r14/src/rtl/hpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/r14/src/tb/hpt_model.sv",
      "build/r14/src/tb/hpt_tb.sv"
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
      "+test=registers,bist,report_len_values,report_len_few,report_len_busy,report_len_ahead,report_len_readback,report_len_double,report_len_bist,bist_end,bist_edges,bist_timer_end +seed=8",
      "+test=bist_fault +seed=9 +stuck=2,1,120,45,1",
      "+test=epoch,workload_64,workload_16 +seed=10",
      "+test=handshake,backlog,spaced_reads,slice_drop,epoch_edge,walk_pace,new_head +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/r14/src/tb/hpt_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "release14/config.mk",
    "sdc": [
      "constraints/hpt_top_1g_eco2.func.sdc"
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
