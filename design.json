{
  "top": "saloum_sync",
  "files": [
    "rtl/sram_512x32_2p.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/input_stage.sv",
    "rtl/cordic_vector.sv",
    "rtl/symbol_buffer.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator.sv",
    "rtl/pilot_estimator.sv",
    "rtl/loop_filters.sv",
    "rtl/cordic_rotate.sv",
    "rtl/rotator.sv",
    "rtl/sequencer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/saloum_sync.sv"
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
      "tb/saloum_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_bursts +twin_sweep +then=one_carrier_rotation,start_behind_failed_slot,candidate_next_before_rejection",
      "+test=acquire_offset +then=slope_drm_plus,slope_drm_minus,slope_drm_between,false_candidate_drm,rule_copy_drm,candidate_failed_next",
      "+test=sram_windows +bank_threshold +then=candidate_next_in_list_write",
      "+test=timing_slope +then=restart_slope,slope_isdb_plus,slope_isdb_minus,slope_isdb_between,second_search_failed_estimate,failed_count_zero_frees_bank",
      "+test=three_bursts +abort_sweep +then=silent_context_rank,sixteen_without_station,cut_burst_frees_bank,rotating_bank_at_gap,abandon_in_bank_1,waiting_after_bank_taken",
      "+test=reset_reg +scan_clock +then=read_near_core_reset,later_burst_frees_bank",
      "+test=diversity_fade +then=same_context,frame_length_lowered,frame_lowered_in_abandon,passed_over_at_decision_start",
      "+test=reset_core +then=run_before_search,run_at_search_result,start_before_result,start_at_result_cycle,candidate_failed_after_core_reset",
      "+test=malformed +order_tail +then=gap_in_burst,start_one_cell_late,back_to_back,lost_pilot_frees_bank,lost_pilot_after_core_reset",
      "+test=isdb_frame +phase_mask +then=lost_start,lost_burst,false_word,ruled_out_at_end,restart_clears_mask",
      "+test=restart_at_start +period_ns=8.2 +then=restart_in_match,takes_bank_before_arm,confirming_burst_decides"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/saloum_model.py",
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
