{
  "top": "lane_pair",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x16.sv",
    "build/eco/rtl/nco_quarter_table.sv",
    "build/eco/rtl/pilot_sine_table.sv",
    "build/eco/rtl/pilot_nco.sv",
    "build/eco/rtl/iq_demodulator.sv",
    "build/eco/rtl/pilot_notch.sv",
    "build/eco/rtl/tap_alignment.sv",
    "build/eco/rtl/farrow_branch.sv",
    "build/eco/rtl/farrow_horner.sv",
    "build/eco/rtl/farrow_filter.sv",
    "build/eco/rtl/delay_registers.sv",
    "build/eco/rtl/capture_controller.sv",
    "build/eco/rtl/config_slave.sv",
    "build/eco/rtl/lane_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "driggs_tsc_tb",
    "files": [
      "build/eco/rtl/sync_2ff.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/reset_sync_edge.sv",
      "build/eco/rtl/sram_256x32.sv",
      "build/eco/rtl/adc_input.sv",
      "build/eco/rtl/frame_counter.sv",
      "build/eco/rtl/dump_reader.sv",
      "build/eco/rtl/cordic.sv",
      "build/eco/rtl/loop_estimator.sv",
      "build/eco/rtl/shadow_delays.sv",
      "build/eco/rtl/telemetry_logger.sv",
      "build/eco/rtl/capture_control.sv",
      "build/eco/rtl/config_master.sv",
      "build/eco/rtl/register_bank.sv",
      "build/eco/rtl/access_engine.sv",
      "build/eco/rtl/apb_bridge.sv",
      "build/eco/rtl/wrap_register.sv",
      "build/eco/rtl/frame_bus.sv",
      "build/eco/rtl/driggs_tsc.sv",
      "tb/driggs_tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=lane0",
      "+test=apply",
      "+test=tune",
      "+test=registers",
      "+test=resets",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/driggs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane_pair/config.mk",
    "sdc": [
      "constraints/lane_pair.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
