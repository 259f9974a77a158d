{
  "top": "alvinella_lnc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_chain.sv",
    "rtl/coef_ram.sv",
    "rtl/snap_ram.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_align.sv",
    "rtl/pattern_check.sv",
    "rtl/gain_b.sv",
    "rtl/carry_save_multiply.sv",
    "rtl/frac_delay.sv",
    "rtl/coef_bank.sv",
    "rtl/a_match.sv",
    "rtl/balance.sv",
    "rtl/lms.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/halfband.sv",
    "rtl/east_port.sv",
    "rtl/snapshot.sv",
    "rtl/cfg.sv",
    "rtl/alvinella_lnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "fclk_a",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fclk_b",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fclk_a_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fclk_b_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alvinella_lnc_tb",
    "files": [
      "tb/alvinella_lnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lms_late",
      "+test=lms_early",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=fclk_stopped",
      "+test=delay_step",
      "+test=toggles",
      "+test=collisions",
      "+test=lane_skew",
      "+test=swap_snapshot",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lnc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
