{
  "top": "dia",
  "files": [
    "build/eco_outputs/rtl/dia_pkg.sv",
    "build/eco_outputs/rtl/dia_hash.sv",
    "build/eco_outputs/rtl/dia_sync.sv",
    "build/eco_outputs/rtl/dia_reset_sync.sv",
    "build/eco_outputs/rtl/dia_clock_gate.sv",
    "build/eco_outputs/rtl/dia_sram_256x128.sv",
    "build/eco_outputs/rtl/dia_rf_128x64.sv",
    "build/eco_outputs/rtl/dia_mbist.sv",
    "build/eco_outputs/rtl/dia_clamp.sv",
    "build/eco_outputs/rtl/dia_bank.sv",
    "build/eco_outputs/rtl/dia_dir.sv",
    "build/eco_outputs/rtl/dia_bank_fifo.sv",
    "build/eco_outputs/rtl/dia_ingress.sv",
    "build/eco_outputs/rtl/dia_count_filter.sv",
    "build/eco_outputs/rtl/dia_victim_queue.sv",
    "build/eco_outputs/rtl/dia_tracker.sv",
    "build/eco_outputs/rtl/dia_egress.sv",
    "build/eco_outputs/rtl/dia_pwr_seq.sv",
    "build/eco_outputs/rtl/dia_apb.sv",
    "build/eco_outputs/rtl/dia.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dia_tb",
    "files": [
      "build/eco_outputs/tb/dia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=latency",
      "+test=order",
      "+test=filter",
      "+test=backpressure",
      "+test=power",
      "+test=bist",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_outputs/model/dia_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dia/setup.tcl",
    "sdc": [
      "constraints/dia_func_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
