{
  "top": "nprach_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/part/cordic.sv",
    "rtl/part/det_out.sv",
    "rtl/part/diff_corr.sv",
    "rtl/part/lane.sv",
    "rtl/part/mult_add.sv",
    "rtl/part/nprach_part.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/quarter_wave.sv",
    "rtl/part/sram_1024x64.sv",
    "rtl/part/sram_256x64.sv",
    "rtl/part/store_read.sv",
    "rtl/part/store_write.sv",
    "rtl/top/beam_pipe.sv",
    "rtl/top/csr.sv",
    "rtl/top/csr_front.sv",
    "rtl/top/csr_regs.sv",
    "rtl/top/floor_history.sv",
    "rtl/top/hop_gen.sv",
    "rtl/top/ingress.sv",
    "rtl/top/noise_est.sv",
    "rtl/top/nprach_top.sv",
    "rtl/top/occasion_frame.sv",
    "rtl/top/report_merge.sv",
    "rtl/top/report_queue.sv",
    "rtl/top/smp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "bus_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "reg_clk",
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
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nprach_tb",
    "files": [
      "tb/nprach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=doppler",
      "+test=full_set",
      "+test=stalls +seed=1",
      "+test=stalls +case=workload +seed=4",
      "+test=reset_core +seed=2",
      "+test=reset_core +case=full_set +seed=5",
      "+test=reset_reg +seed=3",
      "+test=mixed +case=levels",
      "+test=settings",
      "+test=mixed +case=back_to_back"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nprach_model.py",
  "macros": [
    "nprach_part",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nprach_top/config.mk",
    "sdc": [
      "constraints/nprach_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
