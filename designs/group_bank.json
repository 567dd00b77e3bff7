{
  "top": "group_bank",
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
    "rtl/group_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gconv_engine_tb",
    "files": [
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
      "rtl/gconv_engine.sv",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/gconv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/group_bank/config.mk",
    "sdc": [
      "constraints/group_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
