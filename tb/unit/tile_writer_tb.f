rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/tile_writer.sv
rtl/classifier.sv
tb/unit/tile_writer_tb.sv
