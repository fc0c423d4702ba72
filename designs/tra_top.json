{
  "top": "tra_top",
  "files": [
    "rtl/common/tra_config.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_rf64x64.sv",
    "rtl/common/sram_sp256x128.sv",
    "rtl/common/sram_sp64x256.sv",
    "rtl/macro/fakeram7_64x256.sv",
    "rtl/macro/fakeram_256x128.sv",
    "rtl/macro/fakeregfile_64x64.sv",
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
    "rtl/part/tra_part.sv",
    "rtl/top/cfg_shadow.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/clock_mux.sv",
    "rtl/top/csr.sv",
    "rtl/top/merge_base.sv",
    "rtl/top/merge_compare.sv",
    "rtl/top/merge_crossbar.sv",
    "rtl/top/merge_queue.sv",
    "rtl/top/merge_rank.sv",
    "rtl/top/rec_stage.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/stat_counters.sv",
    "rtl/top/tra_top.sv",
    "rtl/top/trace_out.sv",
    "rtl/top/ts_merge.sv"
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
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tra_top_tb",
    "files": [
      "tb/tra_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=ratio43",
      "+test=ratio54",
      "+test=ratio21",
      "+test=loss,lane_stall,second_burst",
      "+test=reset_record",
      "+test=reset_data",
      "+test=capture,startup_stop,autoprecharge",
      "+test=ctrl_reset",
      "+test=mixed_phase,errors",
      "+test=csr,counter_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tra_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "tra_part"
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
