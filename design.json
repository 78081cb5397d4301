{
  "top": "dmt_encoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/payload_buffer.sv",
    "rtl/trellis_coder.sv",
    "rtl/qam_mapper.sv",
    "rtl/gain_scaler.sv",
    "rtl/encoder_lane.sv",
    "rtl/block_tracker.sv",
    "rtl/tone_reader.sv",
    "rtl/tone_reorder.sv",
    "rtl/precoder_port.sv",
    "rtl/order_table.sv",
    "rtl/revision_code.sv",
    "rtl/control_regs.sv",
    "rtl/dmt_encoder.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fabric_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmt_encoder_tb",
    "files": [
      "model/dmt_model_pkg.sv",
      "tb/bank_write_pkg.sv",
      "tb/dmt_encoder_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DUT_MODULE": "dmt_encoder",
      "DUT_LANES": "4"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=ready_gaps+payload_gaps+lag_off+off_reset_offered+off_reset_offered_lane1+apply_on_grant_steady",
      "+test=order_rewrite+order_lines+sent_take+short_block+lag_lead_latency+lag_latency+off_reset_block_control+apply_on_grant +verilator+rand+reset+2",
      "+test=first_join+off_reset_again+lane_off_skew+line_join+config+lane_rejoin+config_move",
      "+test=desc_errors+revision+lead_off+off_reset_words+off_reset_tlast+off_reset_block+apply_on_restart +id=444D5445 +revision=00000107",
      "+test=compute_reset+reset_skew+apply_after_start+early_apply+resync_apply+lost_once+lost_twice+lost_takeover+off_reset_takeover+active_reset_hold+active_reset_cut",
      "+test=fabric_reset+reset_edges+off_reset_first_take+wrong_low_number+early_join+held_join+first_takeover",
      "+test=single_line+odd_tones+symbol_wrap+wrong_zero_number+wrong_one_number+wrong_target_number+ahead_number+far_ahead_number+ahead_number_spare+behind_number+wrapped_number+behind_last_block+off_reset_owed+apply_on_first_start",
      "+test=error_phases+off_reset_lag_take+off_reset_fresh_takeover+off_reset_lag_take_lane0",
      "+test=flag_clear+late_apply+replaced+late_apply_flag+late_other+symbol_start_flag+held_start_flag+zero_symbol+zero_wrong_number+zero_wrong_exact+off_reset_wrap+off_reset_last_take"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
