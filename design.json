{
  "top": "bf_top",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_adc_capture.sv",
    "rtl/bf_bist.sv",
    "rtl/bf_clamp.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_delay_gen.sv",
    "rtl/bf_fraction_table.sv",
    "rtl/bf_out.sv",
    "rtl/bf_part.sv",
    "rtl/bf_power_ctl.sv",
    "rtl/bf_regs.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_ring.sv",
    "rtl/bf_s1_ctrl.sv",
    "rtl/bf_s1_lane.sv",
    "rtl/bf_s1_pack.sv",
    "rtl/bf_s1_sum.sv",
    "rtl/bf_s2_seq.sv",
    "rtl/bf_s2_sum.sv",
    "rtl/bf_slot.sv",
    "rtl/bf_sram_256x48.sv",
    "rtl/bf_sram_256x64.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.88,
      "target_ns": 5.88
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
      "tb/bf_tb_activity.sv",
      "tb/bf_tb_axis_sink.sv",
      "tb/bf_tb_ring_device.sv",
      "tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=s1_lines",
      "+test=s2_l1",
      "+test=s2_l2",
      "+test=s2_l4",
      "+test=workload",
      "+test=backpressure",
      "+test=r4_lengths",
      "+test=power",
      "+test=resets",
      "+test=reset_all",
      "+test=bist",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bf_model.py",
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
