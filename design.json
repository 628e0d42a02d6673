{
  "top": "grackler",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/adc_receiver.sv",
    "rtl/booth_multiplier.sv",
    "rtl/calibration_control.sv",
    "rtl/calibration_engine.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/carry_select_adder.sv",
    "rtl/dac_port.sv",
    "rtl/frame_builder.sv",
    "rtl/host_port.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/register_file.sv",
    "rtl/sample_capture.sv",
    "rtl/signed_width.sv",
    "rtl/spi_slave.sv",
    "rtl/tone_unit.sv",
    "rtl/grackler_core.sv",
    "rtl/grackler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "adc0_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "adc1_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grackler_tb",
    "files": [
      "tb/grackler_tb_pkg.sv",
      "tb/adc_source.sv",
      "tb/spi_master.sv",
      "tb/host_receiver.sv",
      "tb/dac_monitor.sv",
      "tb/grackler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adc_lag",
      "+test=adc_reset",
      "+test=phase_500k",
      "+test=sync_offsets",
      "+test=spi_cs_release",
      "+test=spi_read",
      "+test=cal_degenerate",
      "+test=cal_partial",
      "+test=stall_positions",
      "+test=unit_resets",
      "+test=chip_reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grackler_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_bytes_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Spielende Synthese, c't"
    ]
  }
}
