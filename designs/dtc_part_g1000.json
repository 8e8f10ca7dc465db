{
  "top": "dtc_part",
  "files": [
    "rtl/dtc_allocator.v",
    "rtl/dtc_clock_gate.v",
    "rtl/dtc_converter.v",
    "rtl/dtc_crossing_check.v",
    "rtl/dtc_fifo_ram.v",
    "rtl/dtc_head_queue.v",
    "rtl/dtc_input_slice.v",
    "rtl/dtc_lane.v",
    "rtl/dtc_lane_status.v",
    "rtl/dtc_part.v",
    "rtl/dtc_part_config.v",
    "rtl/dtc_part_fifo.v",
    "rtl/dtc_part_return.v",
    "rtl/dtc_table_lookup.v",
    "rtl/dtc_table_ram.v",
    "rtl/dtc_window_test.v",
    "macros/fakeregfile_32x46.v",
    "macros/fakeregfile_64x64.v"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtc_part_tb",
    "files": [
      "model/dtc_model_pkg.sv",
      "tb/dtc_traffic_pkg.sv",
      "tb/dtc_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=full",
      "+test=markers",
      "+test=contention",
      "+test=unmatched",
      "+test=resets",
      "+test=enables",
      "+test=long"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtc_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dtc_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
