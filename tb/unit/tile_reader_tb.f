rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/models/fakeram7_128x64.sv
rtl/sram_128x64.sv
rtl/tile_reader.sv
tb/unit/tile_reader_tb.sv
