{
  "top": "voghera_enc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/tile_writer.sv",
    "rtl/classifier.sv",
    "rtl/buffer_manager.sv",
    "rtl/tile_reader.sv",
    "rtl/palette_coder.sv",
    "rtl/color_convert.sv",
    "rtl/dct_row.sv",
    "rtl/transpose_buffer.sv",
    "rtl/dct_column.sv",
    "rtl/quantizer.sv",
    "rtl/zigzag_buffer.sv",
    "rtl/huffman_coder.sv",
    "rtl/image_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/staging.sv",
    "rtl/stream_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/voghera_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "tclk0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tclk1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voghera_enc_tb",
    "files": [
      "tb/voghera_enc_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=library",
      "+test=backpressure",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=near_raw",
      "+test=dense_image",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/voghera_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The JPEG Still Picture Compression Standard"
    ]
  }
}
