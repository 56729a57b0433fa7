rtl/stream_out.sv
tb/unit/stream_out_tb.sv
