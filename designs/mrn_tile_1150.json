{
  "top": "mrn_tile",
  "files": [
    "rtl/mrn_pkg.sv",
    "rtl/mrn_clock_gate.sv",
    "rtl/mrn_sram_128x64.sv",
    "rtl/mrn_mask_split.sv",
    "rtl/mrn_input_link.sv",
    "rtl/mrn_ack_tracker.sv",
    "rtl/mrn_branch_fifo.sv",
    "rtl/mrn_output_link.sv",
    "rtl/mrn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrn_tb",
    "files": [
      "rtl/mrn_sync.sv",
      "rtl/mrn_target_queue.sv",
      "rtl/mrn_allocator.sv",
      "rtl/mrn_crossbar.sv",
      "rtl/mrn_switch.sv",
      "rtl/mrn_reset_tree.sv",
      "rtl/mrn_up_stage.sv",
      "rtl/mrn_br_stage.sv",
      "rtl/mrn_apb_port.sv",
      "rtl/mrn_regs.sv",
      "rtl/mrn_node.sv",
      "tb/mrn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
      "+test=backpressure +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrn_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mrn_tile_1150.tcl",
    "sdc": [
      "constraints/mrn_tile_1150.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
