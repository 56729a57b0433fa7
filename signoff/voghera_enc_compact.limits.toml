# Level voghera_enc_compact: release 3.0, the block in the compact outline of the next chip's
# floorplan, at 1.11 GHz. The same layout is also signed off as level voghera_enc_compact_1250
# at 1.25 GHz. Everything but the outline is as at level voghera_enc.
kind = "block"
kit = "asap7"
cells = 96000                          # ceiling, twice the planned 48,000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.9                     # crossings and asynchronous ports, one cclk period

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.010, 0.018]

[[timing.clock]]
name = ["tclk0", "tclk1", "hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.050]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# TILE PORT
# Window of 200 ps either side of each edge, written against the opposite edge of tclkN.
[[timing.port]]
name = ["tile*_data*", "tile*_ctrl*"]
modes = ["func"]
input_ns = [0.2, 1.05]
both_edges = true
against = "pin"

# CODED STREAM
[[timing.port]]
name = ["stream_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["stream_data*", "stream_sideband*", "stream_valid"]
modes = ["func"]
output_ns = [0.0, 0.405]

# AHB
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hreadyout", "hrdata*", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.125]

# TEST PORTS
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# DRIVE AND LOAD
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAM POWER FOR IR DROP
# Power is taken over the whole workload run, in func at TT, for release 2.0 as for release 1.4.
[power]
macro_mw = { fakeram7_128x64 = 1.0, fakeram_256x64 = 1.5, fakeram7_64x28 = 0.4 }
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 0

[routing]
top_layer = "M7"

# THROUGHPUT
# Both lanes at full rate deliver 1061 Mpixel/s after header words.
[[goal]]
figure = "bench_mpixels_per_s"
min = 1055

# OUTLINE
# The same 5:1 strip with 15% less area than release 2.1's die of 321.84 x 66.96 um.
[[goal]]
figure = "die_area_um2"
max = 18300

# WORKLOAD POWER
# Release 1.4 took 47.1 mW on the workload: 33.9 mW in the SRAM macros, 23.9 mW of it in their
# clock pins at enable duties of 4 to 26%, and 13.3 mW in the cells, 11.7 mW of it in register
# clock pins and the clock tree. Release 2.0 takes at most 27 mW in all and 11.5 mW outside the
# macros, over the same whole run.
[[goal]]
figure = "power_mw"
max = 27.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.5

[[goal]]
figure = "workload_ns"
min = 32000
