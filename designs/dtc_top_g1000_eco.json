{
  "top": "dtc_top",
  "files": [
    "build/g1000/eco/src/rtl/dtc_allocator.v",
    "build/g1000/eco/src/rtl/dtc_clock_divider.v",
    "build/g1000/eco/src/rtl/dtc_clock_gate.v",
    "build/g1000/eco/src/rtl/dtc_config_register.v",
    "build/g1000/eco/src/rtl/dtc_converter.v",
    "build/g1000/eco/src/rtl/dtc_crossing_check.v",
    "build/g1000/eco/src/rtl/dtc_crossing_ends.v",
    "build/g1000/eco/src/rtl/dtc_fifo_ram.v",
    "build/g1000/eco/src/rtl/dtc_head_queue.v",
    "build/g1000/eco/src/rtl/dtc_input_slice.v",
    "build/g1000/eco/src/rtl/dtc_lane.v",
    "build/g1000/eco/src/rtl/dtc_lane_status.v",
    "build/g1000/eco/src/rtl/dtc_merge.v",
    "build/g1000/eco/src/rtl/dtc_output_lane.v",
    "build/g1000/eco/src/rtl/dtc_part.v",
    "build/g1000/eco/src/rtl/dtc_part_config.v",
    "build/g1000/eco/src/rtl/dtc_part_fifo.v",
    "build/g1000/eco/src/rtl/dtc_part_return.v",
    "build/g1000/eco/src/rtl/dtc_pull_arbiter.v",
    "build/g1000/eco/src/rtl/dtc_queue_ram.v",
    "build/g1000/eco/src/rtl/dtc_reg_bus.v",
    "build/g1000/eco/src/rtl/dtc_regfile.v",
    "build/g1000/eco/src/rtl/dtc_reset_sync.v",
    "build/g1000/eco/src/rtl/dtc_rotating_priority.v",
    "build/g1000/eco/src/rtl/dtc_table_lookup.v",
    "build/g1000/eco/src/rtl/dtc_table_ram.v",
    "build/g1000/eco/src/rtl/dtc_top.v",
    "build/g1000/eco/src/rtl/dtc_transport.v",
    "build/g1000/eco/src/rtl/dtc_window_test.v",
    "build/g1000/eco/src/macros/fakeregfile_32x46.v",
    "build/g1000/eco/src/macros/fakeregfile_64x64.v",
    "build/g1000/eco/src/macros/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/g1000/eco/src/model/dtc_model_pkg.sv",
      "build/g1000/eco/src/tb/dtc_traffic_pkg.sv",
      "build/g1000/eco/src/tb/dtc_hold_check.sv",
      "build/g1000/eco/src/tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pauses",
      "+test=crossings",
      "+test=config_writes",
      "+test=long",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_config",
      "+test=reset_both",
      "+test=status_reset",
      "+test=truncate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/g1000/eco/src/model/dtc_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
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
