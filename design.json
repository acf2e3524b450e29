{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_sync.v",
    "rtl/sf_clock_gate.v",
    "rtl/sf_oldest_pick.v",
    "rtl/sf_tag_ram.v",
    "rtl/sf_retry_ram.v",
    "rtl/sf_init_walk.v",
    "rtl/sf_input_queue.v",
    "rtl/sf_plru.v",
    "rtl/sf_tracker.v",
    "rtl/sf_retry_queue.v",
    "rtl/sf_issue.v",
    "rtl/sf_way_compare.v",
    "rtl/sf_update.v",
    "rtl/sf_slice.v",
    "rtl/sf_reset_sync.v",
    "rtl/sf_request_input.v",
    "rtl/sf_steering.v",
    "rtl/sf_credit_manager.v",
    "rtl/sf_response_merge.v",
    "rtl/sf_binv_merge.v",
    "rtl/sf_binv_router.v",
    "rtl/sf_register_port.v",
    "rtl/sf_register_file.v",
    "rtl/sf_register_block.v",
    "rtl/sf_pass_through.v",
    "rtl/snoop_filter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mesh_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "tb/sf_tb_pkg.sv",
      "tb/sf_ref_model.sv",
      "tb/snoop_filter_tb.sv"
    ],
    "inc": ["tb"],
    "defines": [
      "SF_SRAM_UPSET"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency,poison_neighbours",
      "+test=workload",
      "+test=retry_order,credit_burst,credit_bursts",
      "+test=full_trackers,plru",
      "+test=parity,tracker_sets,poison_second_fault,inject_rewrite,inject_rearm",
      "+test=backpressure,quiet_hits,credit_order,credit_two_held",
      "+test=mesh_reset,near_sets,credit_reset,coherence,tracker_wait_own,lone_waiter,wrapped_waiters",
      "+test=registers,register_reset,credit_recall,binv_merge_pair +link_credits=12",
      "+test=stress,binv_rate",
      "+test=binv_peak",
      "+test=protocol,credit_back_to_back,credit_return_race,credit_replay_hit",
      "+test=reset_skew,credit_slots,wake_slots,credit_flags,credit_depths,credit_starve,response_turn"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/snoop_filter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
