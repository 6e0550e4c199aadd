{
  "top": "icefisher",
  "files": [
    "rtl/icefisher_pkg.sv",
    "rtl/adc_if.sv",
    "rtl/bank_slice.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clocks_resets.sv",
    "rtl/decim.sv",
    "rtl/icefisher.sv",
    "rtl/icefisher_core.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mem_slice.sv",
    "rtl/out_port.sv",
    "rtl/pps_gen.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sched.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/stack.sv",
    "rtl/steer.sv",
    "rtl/steer_engine.sv",
    "rtl/steer_multiplier.sv",
    "rtl/steer_sum.sv",
    "rtl/sync_2ff.sv",
    "rtl/track.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc_clk",
      "period_ns": 250,
      "target_ns": 250
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "icefisher_tb",
    "files": [
      "tb/icefisher_tb_pkg.sv",
      "tb/adc_source.sv",
      "tb/icefisher_tb.sv",
      "tb/out_monitor.sv",
      "tb/spi_master.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=spi",
      "+test=resets +seed=3",
      "+test=overlap9",
      "+test=drift",
      "+test=ninth_pulse",
      "+test=queue_race",
      "+test=cfg_midgroup",
      "+test=quadrature",
      "+test=offset_boundary"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/icefisher_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "station_pass_at_four",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}