{
  "top": "tra_part",
  "files": [
    "rtl/common/tra_config.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_rf64x64.sv",
    "rtl/common/sram_sp64x256.sv",
    "rtl/macro/fakeregfile_64x64.sv",
    "rtl/macro/fakeram7_64x256.sv",
    "rtl/part/beat_buffer.sv",
    "rtl/part/burst_check.sv",
    "rtl/part/burst_tap.sv",
    "rtl/part/capture_ctrl.sv",
    "rtl/part/chan_decode.sv",
    "rtl/part/chan_order.sv",
    "rtl/part/credit_ctrl.sv",
    "rtl/part/lane_out.sv",
    "rtl/part/latency_pipe.sv",
    "rtl/part/rec_build.sv",
    "rtl/part/row_tracker.sv",
    "rtl/part/time_base.sv",
    "rtl/part/tra_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tra_part_tb",
    "files": [
      "tb/part/tra_part_env.sv",
      "tb/tra_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maxlat",
      "+test=wrap",
      "+test=ratio +ratio=43",
      "+test=ratio +ratio=54",
      "+test=ratio +ratio=21",
      "+test=credit",
      "+test=start",
      "+test=stop",
      "+test=storm",
      "+test=tracker",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tra_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
