rtl/bit_packer.sv
tb/unit/bit_packer_tb.sv
