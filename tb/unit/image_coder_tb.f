rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_64x28.sv
rtl/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/sram_64x28.sv
rtl/sram_256x64.sv
rtl/color_convert.sv
rtl/dct_row.sv
rtl/transpose_buffer.sv
rtl/dct_column.sv
rtl/quantizer.sv
rtl/zigzag_buffer.sv
rtl/huffman_coder.sv
rtl/image_coder.sv
tb/unit/image_coder_tb.sv
