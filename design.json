{
  "top": "gconv_engine",
  "files": [
    "rtl/scan_gate.sv",
    "rtl/activation_bank.sv",
    "rtl/weight_bank.sv",
    "rtl/lane_rotator.sv",
    "rtl/gather_permute.sv",
    "rtl/operand_staging.sv",
    "rtl/mac_array.sv",
    "rtl/requant_lane.sv",
    "rtl/requantizer.sv",
    "rtl/assembly_buffer.sv",
    "rtl/bank_sequencer.sv",
    "rtl/load_port.sv",
    "rtl/group_bank.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_cell_free.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_gate.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_clock_divider.sv",
    "rtl/block_sizer.sv",
    "rtl/schedule_generator.sv",
    "rtl/gather_crossbar.sv",
    "rtl/command_queue.sv",
    "rtl/weight_overlap.sv",
    "rtl/bank_arbiter.sv",
    "rtl/swap_control.sv",
    "rtl/tile_in_port.sv",
    "rtl/weight_load_port.sv",
    "rtl/result_out_port.sv",
    "rtl/apb_registers.sv",
    "rtl/apb_core_bridge.sv",
    "rtl/core_registers.sv",
    "rtl/gconv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gconv_engine_tb",
    "files": [
      "tb/gconv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=short",
      "+test=longchain",
      "+test=backpressure",
      "+test=requant",
      "+test=core_reset",
      "+test=core_reset_sweep",
      "+test=apb_reset",
      "+test=apb",
      "+test=dispatch",
      "+test=scan_clocks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gconv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "group_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gconv_engine/config.mk",
    "sdc": [
      "constraints/gconv_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
