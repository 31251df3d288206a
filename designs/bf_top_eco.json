{
  "top": "bf_top",
  "files": [
    "build/eco_src/rtl/bf_pkg.sv",
    "build/eco_src/rtl/bf_adc_capture.sv",
    "build/eco_src/rtl/bf_bist.sv",
    "build/eco_src/rtl/bf_clamp.sv",
    "build/eco_src/rtl/bf_clock_gate.sv",
    "build/eco_src/rtl/bf_delay_gen.sv",
    "build/eco_src/rtl/bf_fraction_table.sv",
    "build/eco_src/rtl/bf_out.sv",
    "build/eco_src/rtl/bf_part.sv",
    "build/eco_src/rtl/bf_power_ctl.sv",
    "build/eco_src/rtl/bf_regs.sv",
    "build/eco_src/rtl/bf_reset_sync.sv",
    "build/eco_src/rtl/bf_ring.sv",
    "build/eco_src/rtl/bf_s1_ctrl.sv",
    "build/eco_src/rtl/bf_s1_lane.sv",
    "build/eco_src/rtl/bf_s1_pack.sv",
    "build/eco_src/rtl/bf_s1_sum.sv",
    "build/eco_src/rtl/bf_s2_seq.sv",
    "build/eco_src/rtl/bf_s2_sum.sv",
    "build/eco_src/rtl/bf_slot.sv",
    "build/eco_src/rtl/bf_sram_256x48.sv",
    "build/eco_src/rtl/bf_sram_256x64.sv",
    "build/eco_src/rtl/bf_sync.sv",
    "build/eco_src/rtl/bf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "adc_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "build/eco_src/tb/bf_tb_activity.sv",
      "build/eco_src/tb/bf_tb_axis_sink.sv",
      "build/eco_src/tb/bf_tb_ring_device.sv",
      "build/eco_src/tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=s1_lines +cases=build/eco_src/tests/cases/",
      "+test=s2_l1 +cases=build/eco_src/tests/cases/",
      "+test=s2_l2 +cases=build/eco_src/tests/cases/",
      "+test=s2_l4 +cases=build/eco_src/tests/cases/",
      "+test=workload +cases=build/eco_src/tests/cases/",
      "+test=backpressure +cases=build/eco_src/tests/cases/",
      "+test=r4_lengths +cases=build/eco_src/tests/cases/",
      "+test=power +cases=build/eco_src/tests/cases/",
      "+test=resets +cases=build/eco_src/tests/cases/",
      "+test=reset_all +cases=build/eco_src/tests/cases/",
      "+test=bist +cases=build/eco_src/tests/cases/",
      "+test=ring +cases=build/eco_src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_src/model/bf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
