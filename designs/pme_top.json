{
  "top": "pme_top",
  "files": [
    "rtl/pme_apb_bridge.sv",
    "rtl/pme_apb_target.sv",
    "rtl/pme_bank_arbiter.sv",
    "rtl/pme_buffer.sv",
    "rtl/pme_class_map_ram.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_context_ram.sv",
    "rtl/pme_context_table.sv",
    "rtl/pme_counters.sv",
    "rtl/pme_distributor.sv",
    "rtl/pme_expander.sv",
    "rtl/pme_hit_queue.sv",
    "rtl/pme_ingress_buffer.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_match_ram.sv",
    "rtl/pme_node_bank.sv",
    "rtl/pme_register_block.sv",
    "rtl/pme_report_buffer.sv",
    "rtl/pme_report_fifo.sv",
    "rtl/pme_report_ram.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_root_ram.sv",
    "rtl/pme_round_robin.sv",
    "rtl/pme_slice.sv",
    "rtl/pme_slice_stage.sv",
    "rtl/pme_slot_table.sv",
    "rtl/pme_stage_ram.sv",
    "rtl/pme_startup.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_table_access.sv",
    "rtl/pme_table_port.sv",
    "rtl/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb_pkg.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=offroot",
      "+test=steploop",
      "+test=chain",
      "+test=handover",
      "+test=segments +seed=7",
      "+test=firstbyte",
      "+test=onebyte +seed=3",
      "+test=credits +seed=5",
      "+test=resets +seed=11",
      "+test=violations"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "pme_slice",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top/config.mk",
    "sdc": [
      "flow/pme_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
