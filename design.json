{
  "top": "distinct_filter",
  "files": [
    "rtl/ddf_pkg.sv",
    "rtl/bank_busy_sets.sv",
    "rtl/bank_compare.sv",
    "rtl/bank_replay_queue.sv",
    "rtl/bank_result_queue.sv",
    "rtl/bank_row_fifo.sv",
    "rtl/bank_spill_flags.sv",
    "rtl/bank_verify_track.sv",
    "rtl/clock_gate.sv",
    "rtl/distinct_filter.sv",
    "rtl/fingerprint_bank.sv",
    "rtl/flop_fifo.sv",
    "rtl/handshake_sink.sv",
    "rtl/handshake_source.sv",
    "rtl/reg_counters.sv",
    "rtl/regfile_128x64.sv",
    "rtl/register_block.sv",
    "rtl/reset_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_adder64.sv",
    "rtl/top_carry_lookahead.sv",
    "rtl/top_count_ones.sv",
    "rtl/top_crossbar.sv",
    "rtl/top_event_count.sv",
    "rtl/top_hash_lane.sv",
    "rtl/top_hash_pipeline.sv",
    "rtl/top_hold_queue.sv",
    "rtl/top_input_stage.sv",
    "rtl/top_merge.sv",
    "rtl/top_partition_reset.sv",
    "rtl/top_receive_fifo.sv",
    "rtl/top_scan_control.sv",
    "rtl/top_skid_queue.sv",
    "rtl/top_spill_arbiter.sv",
    "rtl/verify_lane.sv",
    "rtl/verify_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "distinct_filter_tb",
    "files": [
      "tb/ddf_tb_pkg.sv",
      "tb/ddf_tb_source.sv",
      "tb/ddf_tb_ready.sv",
      "tb/ddf_tb_ahb.sv",
      "tb/distinct_filter_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=sameset",
      "+test=spill",
      "+test=replay",
      "+test=backpressure",
      "+test=clear",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=random +seed=7 +hclk_offset_ns=1.13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fingerprint_bank",
    "verify_store"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/distinct_filter/config.mk",
    "sdc": [
      "constraints/distinct_filter/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
