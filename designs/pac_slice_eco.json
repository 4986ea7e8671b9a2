{
  "top": "pac_slice",
  "files": [
    "build/eco/src/rtl/pac_pkg.sv",
    "build/eco/src/rtl/pac_clock_gate.sv",
    "build/eco/src/rtl/pac_sram_256x128.sv",
    "build/eco/src/rtl/pac_sram_256x64.sv",
    "build/eco/src/rtl/pac_slice_ingress.sv",
    "build/eco/src/rtl/pac_slice_table.sv",
    "build/eco/src/rtl/pac_slice_directory.sv",
    "build/eco/src/rtl/pac_slice_issue.sv",
    "build/eco/src/rtl/pac_slice_execute.sv",
    "build/eco/src/rtl/pac_slice_write_buffer.sv",
    "build/eco/src/rtl/pac_slice_filldrain.sv",
    "build/eco/src/rtl/pac_slice_flush.sv",
    "build/eco/src/rtl/pac_slice_undo_log.sv",
    "build/eco/src/rtl/pac_slice_cpl_queue.sv",
    "build/eco/src/rtl/pac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pac_tb",
    "files": [
      "build/eco/src/rtl/pac_sync.sv",
      "build/eco/src/rtl/pac_reset_sync.sv",
      "build/eco/src/rtl/pac_top_req_port.sv",
      "build/eco/src/rtl/pac_top_cpl_column.sv",
      "build/eco/src/rtl/pac_top_slice_column.sv",
      "build/eco/src/rtl/pac_top_cpl_output.sv",
      "build/eco/src/rtl/pac_top_flush_seq.sv",
      "build/eco/src/rtl/pac_top_regfile.sv",
      "build/eco/src/rtl/pac_top_ahb_slave.sv",
      "build/eco/src/rtl/pac_top.sv",
      "build/eco/src/tb/pac_ref_model.sv",
      "build/eco/src/tb/pac_ahb_master.sv",
      "build/eco/src/tb/pac_mem_ctrl.sv",
      "build/eco/src/tb/pac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency,same_line,held_same_line",
      "+test=random,random_flush +seed=1",
      "+test=backpressure,random_flush,held_stall +seed=2",
      "+test=flush,evict_clean,drain_epoch,held_replay,starve_trace",
      "+test=held_order,held_wait,held_rebuild,held_full",
      "+test=reset_core,reset_edges +seed=3",
      "+test=reset_fabric,fabric_reset_log,starve_held +seed=4",
      "+test=reset_min,powerfail_held,held_chain,held_open",
      "+test=ahb,log_epoch,starve_stream",
      "+test=slot,flush_one_slice,workload_flush",
      "+test=powerfail +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/pac_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pac_slice/config.mk",
    "sdc": [
      "constraints/pac_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
