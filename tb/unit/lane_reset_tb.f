rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram7_64x28.sv
rtl/models/fakeram_256x64.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_64x28.sv
rtl/sram_256x64.sv
rtl/lane_rx.sv
rtl/tile_writer.sv
rtl/classifier.sv
rtl/buffer_manager.sv
rtl/tile_reader.sv
rtl/palette_coder.sv
rtl/color_convert.sv
rtl/dct_row.sv
rtl/transpose_buffer.sv
rtl/dct_column.sv
rtl/quantizer.sv
rtl/zigzag_buffer.sv
rtl/huffman_coder.sv
rtl/image_coder.sv
rtl/bit_packer.sv
rtl/staging.sv
rtl/stream_out.sv
rtl/ahb_slave.sv
rtl/reg_bridge.sv
rtl/reg_file.sv
rtl/voghera_enc.sv
tb/unit/lane_reset_tb.sv
