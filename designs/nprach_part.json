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
    "top": "part_tb",
    "files": [
      "tb/part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=case +case=levels",
      "+test=case +case=doppler +hop=1",
      "+test=case +case=full_set",
      "+test=case +case=mixed",
      "+test=case +case=back_to_back +hop=3",
      "+test=stalls +case=mixed +seed=1",
      "+test=disturb +case=levels +seed=2",
      "+test=disturb +case=full_set +seed=3",
      "+test=reset_core +case=full_set +seed=4",
      "+test=reset_exit +seed=1",
      "+test=occasion_end +seed=1"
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
