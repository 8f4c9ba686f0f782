{
  "top": "dint",
  "files": [
    "rtl/dint_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/tdi_buffer_sram.sv",
    "rtl/cfg_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/core_regs.sv",
    "rtl/format_table.sv",
    "rtl/frame_slots.sv",
    "rtl/cell_input.sv",
    "rtl/column_crossbar.sv",
    "rtl/word_combiner.sv",
    "rtl/tdi_pointer_view.sv",
    "rtl/tdi_core.sv",
    "rtl/tdi_mem.sv",
    "rtl/bank_port.sv",
    "rtl/group_table.sv",
    "rtl/read_sequencer.sv",
    "rtl/beat_aligner.sv",
    "rtl/output_stage.sv",
    "rtl/dint.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "clk_cfg",
      "period_ns": 23.528,
      "target_ns": 23.528
    },
    {
      "port": "clk_mem",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dint_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/cfg_master.sv",
      "tb/dram_model.sv",
      "tb/east_checker.sv",
      "tb/dint_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats_long",
      "+test=formats_short",
      "+test=direct",
      "+test=stalls",
      "+test=tables",
      "+test=rate_change",
      "+test=tdi_stream",
      "+test=tdi_faults",
      "+test=tdi_latency",
      "+test=resets",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dint_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dint_setup.tcl",
    "sdc": [
      "constraints/dint_func.sdc"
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
