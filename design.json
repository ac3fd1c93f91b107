{
  "top": "stowage_eq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/eq_delay_line.sv",
    "rtl/eq_fir.sv",
    "rtl/eq_weight_file.sv",
    "rtl/eq_lms.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_channel.sv",
    "rtl/rls_shift_round.sv",
    "rtl/pmatrix_bank.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_row_sum.sv",
    "rtl/rls_vector_file.sv",
    "rtl/rls_recip.sv",
    "rtl/rls_gain.sv",
    "rtl/rls_weight_unit.sv",
    "rtl/rls_sequencer.sv",
    "rtl/rls_engine.sv",
    "rtl/pilot_capture.sv",
    "rtl/crossfade.sv",
    "rtl/csr_block.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/stowage_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stowage_eq_tb",
    "files": [
      "tb/stowage_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=irregular",
      "+test=reset_core,reset_edges",
      "+test=reset_axi",
      "+test=axi",
      "+test=blocks_sparse,blocks_dense",
      "+test=saturation",
      "+test=orders",
      "+test=strobes,copy_overlap",
      "+test=slip,training_step,training_turn",
      "+test=pilot_amp",
      "+test=training_table,training_range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stowage_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "rls_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
