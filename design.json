{
  "top": "smj_top",
  "files": [
    "rtl/common/smj_clock_gate.v",
    "rtl/common/smj_reset_sync.v",
    "rtl/common/smj_rf_128x64.v",
    "rtl/common/smj_rf_64x64.v",
    "rtl/common/smj_sram_256x64.v",
    "rtl/common/smj_sync.v",
    "rtl/lane/smj_credit_fifo.v",
    "rtl/lane/smj_credit_sender.v",
    "rtl/lane/smj_group_buffer.v",
    "rtl/lane/smj_key_normalizer.v",
    "rtl/lane/smj_lane.v",
    "rtl/lane/smj_lane_reset.v",
    "rtl/lane/smj_merge_cell_ff.v",
    "rtl/lane/smj_merge_cell_shared.v",
    "rtl/lane/smj_merge_cell_shared128.v",
    "rtl/lane/smj_merge_cell_shared64.v",
    "rtl/lane/smj_merge_cell_split.v",
    "rtl/lane/smj_merge_control.v",
    "rtl/lane/smj_merge_index_queue.v",
    "rtl/lane/smj_merge_join.v",
    "rtl/lane/smj_merge_prefetch.v",
    "rtl/lane/smj_merge_sorter.v",
    "rtl/lane/smj_merge_subrun.v",
    "rtl/lane/smj_run_store.v",
    "rtl/top/smj_core_ctrl.v",
    "rtl/top/smj_ingest_dist.v",
    "rtl/top/smj_passthru.v",
    "rtl/top/smj_passthru_stage.v",
    "rtl/top/smj_reg_port.v",
    "rtl/top/smj_result_arb.v",
    "rtl/top/smj_run_read.v",
    "rtl/top/smj_run_read_lane.v",
    "rtl/top/smj_run_write.v",
    "rtl/top/smj_run_write_lane.v",
    "rtl/top/smj_sched.v",
    "rtl/top/smj_sched_arbiter.v",
    "rtl/top/smj_sched_ffz.v",
    "rtl/top/smj_sched_fresh_table.v",
    "rtl/top/smj_sched_run_flags.v",
    "rtl/top/smj_top.v",
    "rtl/top/smj_top_output_stage.v",
    "rtl/top/smj_top_credit_sender.v",
    "rtl/top/smj_top_round_robin.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smj_tb",
    "files": [
      "tb/smj_tb_pkg.sv",
      "tb/smj_fabric_model.sv",
      "tb/smj_tuple_source.sv",
      "tb/smj_pair_sink.sv",
      "tb/smj_csr_host.sv",
      "tb/smj_neighbor_bus.sv",
      "tb/smj_port_monitor.sv",
      "tb/smj_scoreboard.sv",
      "tb/smj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pairloop",
      "+test=stalls",
      "+test=groups",
      "+test=ranges",
      "+test=partial",
      "+test=formats",
      "+test=overflow",
      "+test=resets",
      "+test=stale",
      "+test=csr",
      "+test=backlog"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/smj_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "smj_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smj_top.cfg.tcl",
    "sdc": [
      "constraints/smj_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_peak_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Database Operation Processor: DBE"
    ]
  }
}
