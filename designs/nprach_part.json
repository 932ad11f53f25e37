{
  "top": "nprach_part",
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
    "rtl/part/store_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nprach_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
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
      "rtl/top/smp_port.sv",
      "tb/nprach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nprach_part/config.mk",
    "sdc": [
      "constraints/nprach_part.func.sdc"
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
