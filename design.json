{
  "top": "sae_top",
  "files": [
    "rtl/sae_backend.sv",
    "rtl/sae_clock_gate.sv",
    "rtl/sae_corr_ctrl.sv",
    "rtl/sae_csr.sv",
    "rtl/sae_frame_ctrl.sv",
    "rtl/sae_intake.sv",
    "rtl/sae_lane.sv",
    "rtl/sae_map_out.sv",
    "rtl/sae_median9.sv",
    "rtl/sae_normalize.sv",
    "rtl/sae_peak_fit.sv",
    "rtl/sae_profile_filter.sv",
    "rtl/sae_reset_sync.sv",
    "rtl/sae_smooth_solve.sv",
    "rtl/sae_sram_256x32.sv",
    "rtl/sae_sram_256x64.sv",
    "rtl/sae_strip_banks.sv",
    "rtl/sae_sync.sv",
    "rtl/sae_template_stats.sv",
    "rtl/sae_top.sv",
    "rtl/sae_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sae_tb",
    "files": [
      "tb/sae_stream_driver.sv",
      "tb/sae_map_checker.sv",
      "tb/sae_csr_driver.sv",
      "tb/sae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=framing",
      "+test=limits",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sae_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sector_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a General Purpose Median Filter Unit in VLSI"
    ]
  }
}
