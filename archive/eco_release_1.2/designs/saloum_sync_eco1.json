{
  "top": "saloum_sync",
  "files": [
    "build/eco1/src/rtl/sram_512x32_2p.sv",
    "build/eco1/src/rtl/sram_512x32.sv",
    "build/eco1/src/rtl/sram_512x16.sv",
    "build/eco1/src/rtl/sram_64x64.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/sync_cell.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/input_stage.sv",
    "build/eco1/src/rtl/cordic_vector.sv",
    "build/eco1/src/rtl/symbol_buffer.sv",
    "build/eco1/src/rtl/correlator_lane.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/pilot_estimator.sv",
    "build/eco1/src/rtl/loop_filters.sv",
    "build/eco1/src/rtl/cordic_rotate.sv",
    "build/eco1/src/rtl/rotator.sv",
    "build/eco1/src/rtl/sequencer.sv",
    "build/eco1/src/rtl/reg_port.sv",
    "build/eco1/src/rtl/reg_file.sv",
    "build/eco1/src/rtl/saloum_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.203,
      "target_ns": 8.203
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "saloum_sync_tb",
    "files": [
      "build/eco1/src/tb/saloum_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/*"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=idle_bursts +twin_sweep +cases=build/eco1/src/tests/cases",
      "+test=acquire_offset +cases=build/eco1/src/tests/cases",
      "+test=sram_windows +bank_threshold +cases=build/eco1/src/tests/cases",
      "+test=timing_slope +then=restart_slope +cases=build/eco1/src/tests/cases",
      "+test=three_bursts +abort_sweep +cases=build/eco1/src/tests/cases",
      "+test=reset_reg +scan_clock +cases=build/eco1/src/tests/cases",
      "+test=diversity_fade +cases=build/eco1/src/tests/cases",
      "+test=same_context +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=malformed +order_tail +then=gap_in_burst,start_one_cell_late,back_to_back +cases=build/eco1/src/tests/cases",
      "+test=isdb_frame +phase_mask +then=lost_start,lost_burst,false_word +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/saloum_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pilot_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
