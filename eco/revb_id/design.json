{
  "top": "mrn_node",
  "files": [
    "build/eco/revb_id/rtl/mrn_pkg.sv",
    "build/eco/revb_id/rtl/mrn_clock_gate.sv",
    "build/eco/revb_id/rtl/mrn_sync.sv",
    "build/eco/revb_id/rtl/mrn_sram_128x64.sv",
    "build/eco/revb_id/rtl/mrn_mask_split.sv",
    "build/eco/revb_id/rtl/mrn_input_link.sv",
    "build/eco/revb_id/rtl/mrn_ack_tracker.sv",
    "build/eco/revb_id/rtl/mrn_branch_fifo.sv",
    "build/eco/revb_id/rtl/mrn_output_link.sv",
    "build/eco/revb_id/rtl/mrn_tile.sv",
    "build/eco/revb_id/rtl/mrn_target_queue.sv",
    "build/eco/revb_id/rtl/mrn_allocator.sv",
    "build/eco/revb_id/rtl/mrn_crossbar.sv",
    "build/eco/revb_id/rtl/mrn_switch.sv",
    "build/eco/revb_id/rtl/mrn_reset_tree.sv",
    "build/eco/revb_id/rtl/mrn_up_stage.sv",
    "build/eco/revb_id/rtl/mrn_br_stage.sv",
    "build/eco/revb_id/rtl/mrn_apb_port.sv",
    "build/eco/revb_id/rtl/mrn_regs.sv",
    "build/eco/revb_id/rtl/mrn_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mrn_tb",
    "files": [
      "build/eco/revb_id/tb/mrn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=broadcast +seed=3",
      "+test=starve +seed=4",
      "+test=drain +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_apb +seed=7",
      "+test=errors +seed=8",
      "+test=registers +seed=9",
      "+test=latency +seed=10",
      "+test=link_rules +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrn_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "mrn_tile",
    "mrn_switch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mrn_node_revb_id.tcl",
    "sdc": [
      "constraints/mrn_node.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
