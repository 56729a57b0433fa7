rtl/buffer_manager.sv
tb/unit/buffer_manager_tb.sv
