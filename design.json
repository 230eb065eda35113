{
  "top": "hillerod_sdm",
  "files": [
    "rtl/hillerod_sdm.sv",
    "rtl/sdm_acs.sv",
    "rtl/sdm_async_fifo.sv",
    "rtl/sdm_axis_point.sv",
    "rtl/sdm_backend.sv",
    "rtl/sdm_clock_and.sv",
    "rtl/sdm_clock_control.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_clock_mux.sv",
    "rtl/sdm_clock_or.sv",
    "rtl/sdm_coset_metrics.sv",
    "rtl/sdm_deinterleaver.sv",
    "rtl/sdm_demapper.sv",
    "rtl/sdm_gf_inv.sv",
    "rtl/sdm_gf_mul.sv",
    "rtl/sdm_gf_scale.sv",
    "rtl/sdm_input_fifo.sv",
    "rtl/sdm_output_fifo.sv",
    "rtl/sdm_packer.sv",
    "rtl/sdm_parser.sv",
    "rtl/sdm_ram_2048x39.sv",
    "rtl/sdm_ram_256x32.sv",
    "rtl/sdm_read_capture.sv",
    "rtl/sdm_regfile_128x64.sv",
    "rtl/sdm_regfile_64x64.sv",
    "rtl/sdm_reliability_registers.sv",
    "rtl/sdm_reorder.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_rs_berlekamp.sv",
    "rtl/sdm_rs_buffer.sv",
    "rtl/sdm_rs_chien_forney.sv",
    "rtl/sdm_rs_decoder.sv",
    "rtl/sdm_rs_output.sv",
    "rtl/sdm_rs_syndromes.sv",
    "rtl/sdm_slicer.sv",
    "rtl/sdm_sova_stage.sv",
    "rtl/sdm_step_control.sv",
    "rtl/sdm_subset_metrics.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_tone_table.sv",
    "rtl/sdm_tone_window.sv",
    "rtl/sdm_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 1.179423,
      "target_ns": 1.179423
    },
    {
      "port": "clk_sys",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_fe",
      "period_ns": 2.358846,
      "target_ns": 2.358846
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hillerod_sdm_tb",
    "files": [
      "tb/hillerod_sdm_tb_clock.sv",
      "tb/hillerod_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=lo_gaps",
      "+test=lo_gaps +seed=2",
      "+test=cfg_errors",
      "+test=late_rd",
      "+test=settings",
      "+test=max_depth",
      "+test=noisy",
      "+test=r_zero",
      "+test=resets",
      "+test=clkhi_stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hillerod_sdm_func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "tone_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}