{
  "top": "pac_top",
  "files": [
    "rtl/pac_pkg.sv",
    "rtl/pac_clock_gate.sv",
    "rtl/pac_sram_256x128.sv",
    "rtl/pac_sram_256x64.sv",
    "rtl/pac_slice_ingress.sv",
    "rtl/pac_slice_table.sv",
    "rtl/pac_slice_directory.sv",
    "rtl/pac_slice_issue.sv",
    "rtl/pac_slice_execute.sv",
    "rtl/pac_slice_write_buffer.sv",
    "rtl/pac_slice_filldrain.sv",
    "rtl/pac_slice_flush.sv",
    "rtl/pac_slice_undo_log.sv",
    "rtl/pac_slice_cpl_queue.sv",
    "rtl/pac_slice.sv",
    "rtl/pac_sync.sv",
    "rtl/pac_reset_sync.sv",
    "rtl/pac_top_req_port.sv",
    "rtl/pac_top_cpl_column.sv",
    "rtl/pac_top_slice_column.sv",
    "rtl/pac_top_cpl_output.sv",
    "rtl/pac_top_flush_seq.sv",
    "rtl/pac_top_regfile.sv",
    "rtl/pac_top_ahb_slave.sv",
    "rtl/pac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pac_tb",
    "files": [
      "tb/pac_ref_model.sv",
      "tb/pac_ahb_master.sv",
      "tb/pac_mem_ctrl.sv",
      "tb/pac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,same_line,held_same_line",
      "+test=random,random_flush +seed=1",
      "+test=backpressure,random_flush,held_stall +seed=2",
      "+test=flush,evict_clean,drain_epoch,held_replay",
      "+test=held_order,held_wait,held_rebuild,held_full",
      "+test=reset_core,reset_edges +seed=3",
      "+test=reset_fabric,fabric_reset_log +seed=4",
      "+test=reset_min,powerfail_held",
      "+test=ahb,log_epoch",
      "+test=slot,flush_one_slice,workload_flush",
      "+test=powerfail +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pac_ref_model.sv",
  "macros": [
    "pac_slice",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pac_top/config.mk",
    "sdc": [
      "constraints/pac_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
