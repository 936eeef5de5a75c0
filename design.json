{
  "top": "mgt_top",
  "files": [
    "rtl/mgt_pkg.sv",
    "rtl/mgt_bank_pipe.sv",
    "rtl/mgt_bank_queue.sv",
    "rtl/mgt_bist_control.sv",
    "rtl/mgt_bist_engine.sv",
    "rtl/mgt_clock_gate.sv",
    "rtl/mgt_clock_mux.sv",
    "rtl/mgt_copy_arbiter.sv",
    "rtl/mgt_copy_buffer.sv",
    "rtl/mgt_copy_fifo.sv",
    "rtl/mgt_copy_output.sv",
    "rtl/mgt_copy_pack.sv",
    "rtl/mgt_dispatcher.sv",
    "rtl/mgt_entry_buffer.sv",
    "rtl/mgt_expand.sv",
    "rtl/mgt_regfile.sv",
    "rtl/mgt_reset_control.sv",
    "rtl/mgt_reset_sync.sv",
    "rtl/mgt_ring_node.sv",
    "rtl/mgt_skid_buffer.sv",
    "rtl/mgt_slice.sv",
    "rtl/mgt_sram.sv",
    "rtl/mgt_sync.sv",
    "rtl/mgt_tap.sv",
    "rtl/mgt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mgt_tb",
    "files": [
      "tb/mgt_model.sv",
      "tb/mgt_ring_agent.sv",
      "tb/mgt_tap_agent.sv",
      "tb/mgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_slice",
      "+test=bus_stall",
      "+test=queue_order",
      "+test=update_hazards",
      "+test=empty_groups",
      "+test=reset_each",
      "+test=reset_min",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault0=u_slice5.u_sram_b1_local:42 +sram_fault1=u_slice3.u_sram_b0_local:137 +sram_fault2=u_slice6.u_sram_b0_fabric:100 +sram_fault3=u_sram_b1_fabric:137",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mgt_model.sv",
  "macros": [
    "fakeram_256x64",
    "mgt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgt_top/config.mk",
    "sdc": [
      "flow/constraints/mgt_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
