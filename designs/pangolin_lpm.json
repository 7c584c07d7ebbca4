{
  "top": "pangolin_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/common/lpm_check_enable.sv",
    "rtl/common/lpm_clock_gate.sv",
    "rtl/common/lpm_frame_fifo.sv",
    "rtl/common/lpm_march_bist.sv",
    "rtl/common/lpm_regfile_128x64.sv",
    "rtl/common/lpm_sram_256x128.sv",
    "rtl/common/lpm_sram_256x32.sv",
    "rtl/common/lpm_sram_256x64.sv",
    "rtl/common/lpm_sync.sv",
    "rtl/slice/lpm_bist.sv",
    "rtl/slice/lpm_context_table.sv",
    "rtl/slice/lpm_decode_lane.sv",
    "rtl/slice/lpm_input_queue.sv",
    "rtl/slice/lpm_leaf_match.sv",
    "rtl/slice/lpm_memory_mux.sv",
    "rtl/slice/lpm_result_port.sv",
    "rtl/slice/lpm_root_stage.sv",
    "rtl/slice/lpm_scheduler.sv",
    "rtl/slice/lpm_slice.sv",
    "rtl/slice/lpm_table_port.sv",
    "rtl/top/lpm_bist_ctrl.sv",
    "rtl/top/lpm_config_engine.sv",
    "rtl/top/lpm_intake.sv",
    "rtl/top/lpm_request_queue.sv",
    "rtl/top/lpm_reset_ctrl.sv",
    "rtl/top/lpm_result_path.sv",
    "rtl/top/lpm_result_queue.sv",
    "rtl/top/lpm_ring_node.sv",
    "rtl/top/lpm_slice_port.sv",
    "rtl/top/lpm_slot_pool.sv",
    "rtl/top/lpm_tcam_pair.sv",
    "rtl/top/pangolin_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_pangolin_lpm",
    "files": [
      "tb/lpm_model_pkg.sv",
      "tb/tb_pangolin_lpm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=one_slice",
      "+test=two_slices",
      "+test=writes",
      "+test=bist",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=tables",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "lpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pangolin_lpm/config.mk",
    "sdc": [
      "constraints/pangolin_lpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}