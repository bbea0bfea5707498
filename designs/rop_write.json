{
  "top": "rop_write",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_base_table.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_combine.sv",
    "rtl/rop_combine_age.sv",
    "rtl/rop_combine_data.sv",
    "rtl/rop_combine_free.sv",
    "rtl/rop_crossbar.sv",
    "rtl/rop_csr_slave.sv",
    "rtl/rop_drain.sv",
    "rtl/rop_egress.sv",
    "rtl/rop_evict.sv",
    "rtl/rop_evict_bank.sv",
    "rtl/rop_fill.sv",
    "rtl/rop_l2.sv",
    "rtl/rop_lookup.sv",
    "rtl/rop_lookup_residency.sv",
    "rtl/rop_lookup_translation.sv",
    "rtl/rop_perf.sv",
    "rtl/rop_queue_input.sv",
    "rtl/rop_range_table.sv",
    "rtl/rop_regfile.sv",
    "rtl/rop_reset_register.sv",
    "rtl/rop_slice.sv",
    "rtl/rop_slice_fence.sv",
    "rtl/rop_sram_128x64.sv",
    "rtl/rop_sram_256x32.sv",
    "rtl/rop_sram_256x34.sv",
    "rtl/rop_sram_256x64.sv",
    "rtl/rop_west.sv",
    "rtl/rop_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rop_write_tb",
    "files": [
      "tb/rop_model.sv",
      "tb/rop_tb_pkg.sv",
      "tb/rop_tb_quad.sv",
      "tb/rop_tb_sink.sv",
      "tb/rop_tb_fill.sv",
      "tb/rop_tb_csr.sv",
      "tb/rop_write_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drain",
      "+test=merge",
      "+test=miss",
      "+test=drops",
      "+test=order",
      "+test=fence",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=backpressure",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rop_model.sv",
  "macros": [
    "rop_slice",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_write/config.mk",
    "sdc": [
      "constraints/rop_write.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
