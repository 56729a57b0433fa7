rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/models/fakeram_256x64.sv
rtl/sram_256x64.sv
rtl/staging.sv
rtl/bit_packer.sv
rtl/palette_coder.sv
tb/unit/palette_coder_tb.sv
