{
  "top": "tmu_slice",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_bit_pointer.sv",
    "rtl/tmu_chroma_banks.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_luma_banks.sv",
    "rtl/tmu_payload_buffer.sv",
    "rtl/tmu_quad_select.sv",
    "rtl/tmu_residual_unpack.sv",
    "rtl/tmu_sram_256x32.sv",
    "rtl/tmu_sram_64x64_2p.sv",
    "rtl/tmu_tag_store.sv",
    "rtl/tmu_tile_decoder.sv",
    "rtl/tmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_slice_tb",
    "files": [
      "tb/tmu_slice_tb_pkg.sv",
      "tb/tmu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1",
      "+seed=2 +line_rate=100 +lookup_rate=100",
      "+seed=3 +line_rate=30 +lookup_rate=50",
      "+seed=4 +line_rate=100 +lookup_rate=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/tmu_slice.func.sdc"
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
