{
  "top": "ketou_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/ketou_tmu.sv",
    "rtl/thermal_sensor.sv",
    "rtl/tmu_apb_bridge_clk.sv",
    "rtl/tmu_apb_bridge_pclk.sv",
    "rtl/tmu_bilinear_filter.sv",
    "rtl/tmu_bit_pointer.sv",
    "rtl/tmu_chroma_banks.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_fill_engine.sv",
    "rtl/tmu_footprint.sv",
    "rtl/tmu_header_cache.sv",
    "rtl/tmu_issue_control.sv",
    "rtl/tmu_lookup_stage.sv",
    "rtl/tmu_luma_banks.sv",
    "rtl/tmu_output_fifo.sv",
    "rtl/tmu_payload_buffer.sv",
    "rtl/tmu_quad_select.sv",
    "rtl/tmu_read_tracker.sv",
    "rtl/tmu_register_bank.sv",
    "rtl/tmu_request_queue.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_residual_unpack.sv",
    "rtl/tmu_return_crossbar.sv",
    "rtl/tmu_sensor_interface.sv",
    "rtl/tmu_slice.sv",
    "rtl/tmu_sram_256x32.sv",
    "rtl/tmu_sram_64x64_2p.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_tag_store.sv",
    "rtl/tmu_tile_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ketou_tmu_tb",
    "files": [
      "tb/thermal_sensor_env.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/l2_memory.sv",
      "tb/reset_monitor.sv",
      "tb/sample_checker.sv",
      "tb/texture_source.sv",
      "tb/ketou_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fills +seed=2",
      "+test=footprint +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=11 +pressure=60",
      "+test=registers +seed=5",
      "+test=sensor +seed=6",
      "+test=invalidate +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=vectors +seed=10",
      "+test=reset_phases +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "thermal_sensor",
    "tmu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ketou_tmu.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
