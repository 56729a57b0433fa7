rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_64x28.sv
rtl/sram_256x64.sv
rtl/models/fakeram7_64x28.sv
rtl/models/fakeram_256x64.sv
rtl/ahb_slave.sv
rtl/reg_bridge.sv
rtl/reg_file.sv
tb/unit/reg_bridge_tb.sv
