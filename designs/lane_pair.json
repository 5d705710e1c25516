{
  "top": "lane_pair",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/nco_quarter_table.sv",
    "rtl/pilot_sine_table.sv",
    "rtl/pilot_nco.sv",
    "rtl/iq_demodulator.sv",
    "rtl/pilot_notch.sv",
    "rtl/tap_alignment.sv",
    "rtl/farrow_branch.sv",
    "rtl/farrow_horner.sv",
    "rtl/farrow_filter.sv",
    "rtl/delay_registers.sv",
    "rtl/capture_controller.sv",
    "rtl/config_slave.sv",
    "rtl/lane_pair.sv"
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
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x32.sv",
      "rtl/adc_input.sv",
      "rtl/frame_counter.sv",
      "rtl/dump_reader.sv",
      "rtl/cordic.sv",
      "rtl/loop_estimator.sv",
      "rtl/shadow_delays.sv",
      "rtl/telemetry_logger.sv",
      "rtl/capture_control.sv",
      "rtl/config_master.sv",
      "rtl/register_bank.sv",
      "rtl/access_engine.sv",
      "rtl/apb_bridge.sv",
      "rtl/wrap_register.sv",
      "rtl/frame_bus.sv",
      "rtl/driggs_tsc.sv",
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