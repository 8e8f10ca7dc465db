{
  "top": "dtc_part",
  "files": [
    "build/g1000/eco/src/rtl/dtc_allocator.v",
    "build/g1000/eco/src/rtl/dtc_clock_gate.v",
    "build/g1000/eco/src/rtl/dtc_converter.v",
    "build/g1000/eco/src/rtl/dtc_crossing_check.v",
    "build/g1000/eco/src/rtl/dtc_fifo_ram.v",
    "build/g1000/eco/src/rtl/dtc_head_queue.v",
    "build/g1000/eco/src/rtl/dtc_input_slice.v",
    "build/g1000/eco/src/rtl/dtc_lane.v",
    "build/g1000/eco/src/rtl/dtc_lane_status.v",
    "build/g1000/eco/src/rtl/dtc_part.v",
    "build/g1000/eco/src/rtl/dtc_part_config.v",
    "build/g1000/eco/src/rtl/dtc_part_fifo.v",
    "build/g1000/eco/src/rtl/dtc_part_return.v",
    "build/g1000/eco/src/rtl/dtc_table_lookup.v",
    "build/g1000/eco/src/rtl/dtc_table_ram.v",
    "build/g1000/eco/src/rtl/dtc_window_test.v",
    "build/g1000/eco/src/macros/fakeregfile_32x46.v",
    "build/g1000/eco/src/macros/fakeregfile_64x64.v"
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
      "build/g1000/eco/src/model/dtc_model_pkg.sv",
      "build/g1000/eco/src/tb/dtc_traffic_pkg.sv",
      "build/g1000/eco/src/tb/dtc_part_tb.sv"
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
      "+test=long",
      "+test=truncate",
      "+test=truncate_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/g1000/eco/src/model/dtc_model_pkg.sv",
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
