{
  "top": "steatite_pcl",
  "files": [
    "rtl/steatite_bist.sv",
    "rtl/steatite_clock_mux.sv",
    "rtl/steatite_clock_gate.sv",
    "rtl/steatite_sync.sv",
    "rtl/steatite_clock_switch.sv",
    "rtl/steatite_fifo_ram.sv",
    "rtl/steatite_cmd_fifo.sv",
    "rtl/steatite_core_control.sv",
    "rtl/steatite_key_pipeline.sv",
    "rtl/steatite_priority_select.sv",
    "rtl/steatite_rule_match.sv",
    "rtl/steatite_sram_256x256.sv",
    "rtl/steatite_leaf_match.sv",
    "rtl/steatite_merge.sv",
    "rtl/steatite_slot_control.sv",
    "rtl/steatite_ternary_entry.sv",
    "rtl/steatite_ternary_order.sv",
    "rtl/steatite_ternary_select.sv",
    "rtl/steatite_ternary_array.sv",
    "rtl/steatite_node_select.sv",
    "rtl/steatite_sram_256x64.sv",
    "rtl/steatite_tree_engine.sv",
    "rtl/steatite_lookup.sv",
    "rtl/steatite_reset_sync.sv",
    "rtl/steatite_ring_node.sv",
    "rtl/steatite_ring_regs.sv",
    "rtl/steatite_status_mirror.sv",
    "rtl/steatite_clock_buffer.sv",
    "rtl/steatite_test_clocks.sv",
    "rtl/steatite_update_engine.sv",
    "rtl/steatite_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "steatite_pcl_tb",
    "files": [
      "model/steatite_reference_pkg.sv",
      "tb/steatite_stimulus_pkg.sv",
      "tb/steatite_pcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=ring",
      "+test=fifo",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_busy",
      "+test=bist_fault +stuck_macro=u_lookup.u_tree_engine.g_level[2].u_memory.u_macro",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/steatite_reference_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
