rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/lane_rx.sv
tb/unit/lane_rx_tb.sv
