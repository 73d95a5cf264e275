{
  "top": "fetlar_pfu",
  "files": [
    "rtl/pfu_pkg.sv",
    "rtl/fetlar_pfu.sv",
    "rtl/pfu_apb_interface.sv",
    "rtl/pfu_bank_crossbar.sv",
    "rtl/pfu_buffer_bank.sv",
    "rtl/pfu_clock_gate.sv",
    "rtl/pfu_config_crossing.sv",
    "rtl/pfu_fill_unit.sv",
    "rtl/pfu_inflight_table.sv",
    "rtl/pfu_lookup_port.sv",
    "rtl/pfu_node_return_pipe.sv",
    "rtl/pfu_prefetch_lane.sv",
    "rtl/pfu_regfile_32x46.sv",
    "rtl/pfu_regfile_64x64.sv",
    "rtl/pfu_reset_synchronizer.sv",
    "rtl/pfu_sram_64x256.sv",
    "rtl/pfu_stream_allocator.sv",
    "rtl/pfu_stream_scheduler.sv",
    "rtl/pfu_synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fetlar_pfu_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeregfile_32x46.sv",
      "models/fakeregfile_64x64.sv",
      "tb/pfu_reference_model.sv",
      "tb/fetlar_pfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 7,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=3",
      "+test=phases,tag_bits +seed=1",
      "+test=collisions,line_pairs,stream_order +seed=2",
      "+test=full,enable_stall +seed=1",
      "+test=throttle,levels,distance_zero,stale_partner +seed=1",
      "+test=reset_mid +seed=4",
      "+test=reset_min +seed=5",
      "+test=apb,apb_core_reset +seed=1",
      "+test=node_return,review +seed=1",
      "+test=bad_leaf,level_steps +seed=6",
      "+test=fill_hammer,claim_race,claim_write,fill_repeat +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pfu_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fetlar_pfu_func.sdc",
      "constraints/fetlar_pfu_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
