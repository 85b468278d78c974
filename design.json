{
  "top": "louth_beq",
  "files": [
    "rtl/lib/beq_clock_gate.sv",
    "rtl/lib/beq_reset_sync.sv",
    "rtl/lib/beq_sram_512x32.sv",
    "rtl/lib/beq_sram_512x64.sv",
    "rtl/lib/beq_sync.sv",
    "rtl/core/beq_candidate_table.sv",
    "rtl/core/beq_cordic.sv",
    "rtl/core/beq_core.sv",
    "rtl/core/beq_decision_line.sv",
    "rtl/core/beq_derotator.sv",
    "rtl/core/beq_error_unit.sv",
    "rtl/core/beq_lane.sv",
    "rtl/core/beq_lane_array.sv",
    "rtl/core/beq_loop_filter.sv",
    "rtl/core/beq_mer.sv",
    "rtl/core/beq_phase_detector.sv",
    "rtl/core/beq_power_levels.sv",
    "rtl/core/beq_sample_line.sv",
    "rtl/core/beq_sample_scale.sv",
    "rtl/core/beq_scalar.sv",
    "rtl/core/beq_sincos.sv",
    "rtl/core/beq_sine_table.sv",
    "rtl/core/beq_slicer.sv",
    "rtl/core/beq_slot_seq.sv",
    "rtl/core/beq_snapshot_writer.sv",
    "rtl/core/beq_sweep_ctrl.sv",
    "rtl/core/beq_tap_add.sv",
    "rtl/core/beq_tap_bank.sv",
    "rtl/periph/beq_ahb_slave.sv",
    "rtl/periph/beq_capture.sv",
    "rtl/periph/beq_crossings.sv",
    "rtl/periph/beq_drain.sv",
    "rtl/periph/beq_job_control.sv",
    "rtl/periph/beq_memory_ports.sv",
    "rtl/periph/beq_window_reader.sv",
    "rtl/periph/beq_window_requester.sv",
    "rtl/louth_beq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "louth_beq_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/samp_source.sv",
      "tb/soft_sink.sv",
      "tb/louth_beq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qam256",
      "+test=echo16",
      "+test=echo64",
      "+test=saturate",
      "+test=freqoffset",
      "+test=ideal",
      "+test=lengths",
      "+test=stalls",
      "+test=ahb",
      "+test=core_reset",
      "+test=ahb_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/louth_beq/config.mk",
    "sdc": [
      "flow/constraints/louth_beq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}