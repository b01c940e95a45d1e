{
  "top": "dme_pim",
  "files": [
    "rtl/pim_sync2.sv",
    "rtl/pim_rst_sync.sv",
    "rtl/pim_clkgate.sv",
    "rtl/pim_sram_512x32.sv",
    "rtl/pim_sram_256x32.sv",
    "rtl/smp_in.sv",
    "rtl/pulse_det.sv",
    "rtl/blank_clip.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_sixteenth_rotate.sv",
    "rtl/fft_eighth_rotate.sv",
    "rtl/fft_bfly.sv",
    "rtl/fft64.sv",
    "rtl/est_in.sv",
    "rtl/lane_seq.sv",
    "rtl/lane_sched.sv",
    "rtl/lane_phase_rom.sv",
    "rtl/lane_partial_product.sv",
    "rtl/bin_lane.sv",
    "rtl/out_stage.sv",
    "rtl/pim_regs.sv",
    "rtl/dme_pim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dme_pim_tb",
    "files": [
      "tb/dme_pim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=pulses",
      "+test=half_pulses",
      "+test=backpressure",
      "+test=estimates",
      "+test=detector",
      "+test=resets",
      "+test=reset_min",
      "+test=pair_zero",
      "+test=reliability",
      "+test=identity"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dme_pim_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/dme_pim_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Connecting High Level Models and RTL: an Ongoing Battle"
    ]
  }
}
