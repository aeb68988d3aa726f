{
  "top": "wfs_top",
  "files": [
    "rtl/wfs_pkg.sv",
    "rtl/wfs_sync.sv",
    "rtl/wfs_clock_gate.sv",
    "rtl/wfs_ram_256x64.sv",
    "rtl/wfs_rf_128x64.sv",
    "rtl/wfs_bist_march.sv",
    "rtl/wfs_pipe_delay.sv",
    "rtl/wfs_geometry.sv",
    "rtl/wfs_interp.sv",
    "rtl/wfs_gain.sv",
    "rtl/wfs_accum.sv",
    "rtl/wfs_part_bist.sv",
    "rtl/wfs_part.sv",
    "rtl/wfs_decoder.sv",
    "rtl/wfs_column_select.sv",
    "rtl/wfs_merge_half.sv",
    "rtl/wfs_dl_writer.sv",
    "rtl/wfs_field.sv",
    "rtl/wfs_field_group.sv",
    "rtl/wfs_mbist_ctrl.sv",
    "rtl/wfs_motion.sv",
    "rtl/wfs_obj_state.sv",
    "rtl/wfs_out_merge.sv",
    "rtl/wfs_ram_256x256.sv",
    "rtl/wfs_ram_64x256.sv",
    "rtl/wfs_reset_pipe.sv",
    "rtl/wfs_reset_sync.sv",
    "rtl/wfs_tap.sv",
    "rtl/wfs_timebase.sv",
    "rtl/wfs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfs_tb",
    "files": [
      "tb/wfs_tb_pkg.sv",
      "tb/wfs_tb_source.sv",
      "tb/wfs_tb_sink.sv",
      "tb/wfs_tb_tap.sv",
      "tb/wfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=pattern +mem_word=u_obj_state +word_address=19 +word_bit=20",
      "+test=backpressure",
      "+test=updates",
      "+test=reset_clk",
      "+test=reset_tck",
      "+test=reset_both +seed=7",
      "+test=reset_xfer",
      "+test=tap +mem_fault0=u_part0.u_driver_table:u_part0.u_u_driver_table:u_part0.accumulator%1%:u_part0.u_accumulator%1%:g_group%7%.u_group.u_ram_odd +mem_couple=u_part2.accumulator%1%:u_part2.u_accumulator%1% +fault_map=10128000",
      "+test=mbist",
      "+test=mbist_fault +mem_fault=u_part0. +fault_bit=17 +fault_count=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wfs_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "wfs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wfs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
