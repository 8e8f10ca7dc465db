{
  "top": "dtc_top",
  "files": [
    "rtl/dtc_allocator.v",
    "rtl/dtc_clock_divider.v",
    "rtl/dtc_clock_gate.v",
    "rtl/dtc_config_register.v",
    "rtl/dtc_converter.v",
    "rtl/dtc_crossing_check.v",
    "rtl/dtc_crossing_ends.v",
    "rtl/dtc_fifo_ram.v",
    "rtl/dtc_head_queue.v",
    "rtl/dtc_input_slice.v",
    "rtl/dtc_lane.v",
    "rtl/dtc_lane_status.v",
    "rtl/dtc_merge.v",
    "rtl/dtc_output_lane.v",
    "rtl/dtc_part.v",
    "rtl/dtc_part_config.v",
    "rtl/dtc_part_fifo.v",
    "rtl/dtc_part_return.v",
    "rtl/dtc_pull_arbiter.v",
    "rtl/dtc_queue_ram_rf64.v",
    "rtl/dtc_reg_bus.v",
    "rtl/dtc_regfile.v",
    "rtl/dtc_reset_sync.v",
    "rtl/dtc_rotating_priority.v",
    "rtl/dtc_table_lookup.v",
    "rtl/dtc_table_ram.v",
    "rtl/dtc_top.v",
    "rtl/dtc_transport.v",
    "rtl/dtc_window_test.v",
    "macros/fakeregfile_32x46.v",
    "macros/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtc_tb",
    "files": [
      "model/dtc_model_pkg.sv",
      "tb/dtc_traffic_pkg.sv",
      "tb/dtc_hold_check.sv",
      "tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pauses",
      "+test=pauses +readies=after_reset",
      "+test=crossings",
      "+test=config_writes",
      "+test=long",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_config",
      "+test=reset_both",
      "+test=status_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtc_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "dtc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dtc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stubs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
