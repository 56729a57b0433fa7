rtl/reg_file.sv
tb/unit/reg_file_tb.sv
