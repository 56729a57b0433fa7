# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[sim]
models = ["rtl/models/ICGx1_ASAP7_75t_R.sv"]

# SUPPLY FEED
# The chip feeds the block from its bump array through the M9 straps, and a block's M9 is
# thin, so feeding every strap along its length would hide most of the drop. The bumps stand
# in two rows, a quarter and three quarters of the core height up, 43.2 um apart along each
# row, with VDD and VSS alternating both along a row and from row to row. Each rail's bumps are
# then 53 um apart, and each 16 um pad is centred on one strap of its own net, which it feeds
# at three points under the pad, 6 um apart.
[power]
sources.VDD = [
  ["M9", 39.96, 11.82], ["M9", 39.96, 17.82], ["M9", 39.96, 23.82],
  ["M9", 83.16, 43.14], ["M9", 83.16, 49.14], ["M9", 83.16, 55.14],
  ["M9", 126.36, 11.82], ["M9", 126.36, 17.82], ["M9", 126.36, 23.82],
  ["M9", 169.56, 43.14], ["M9", 169.56, 49.14], ["M9", 169.56, 55.14],
  ["M9", 212.76, 11.82], ["M9", 212.76, 17.82], ["M9", 212.76, 23.82],
  ["M9", 255.96, 43.14], ["M9", 255.96, 49.14], ["M9", 255.96, 55.14],
  ["M9", 299.16, 11.82], ["M9", 299.16, 17.82], ["M9", 299.16, 23.82],
]
sources.VSS = [
  ["M9", 29.16, 43.14], ["M9", 29.16, 49.14], ["M9", 29.16, 55.14],
  ["M9", 72.36, 11.82], ["M9", 72.36, 17.82], ["M9", 72.36, 23.82],
  ["M9", 115.56, 43.14], ["M9", 115.56, 49.14], ["M9", 115.56, 55.14],
  ["M9", 158.76, 11.82], ["M9", 158.76, 17.82], ["M9", 158.76, 23.82],
  ["M9", 201.96, 43.14], ["M9", 201.96, 49.14], ["M9", 201.96, 55.14],
  ["M9", 245.16, 11.82], ["M9", 245.16, 17.82], ["M9", 245.16, 23.82],
  ["M9", 288.36, 43.14], ["M9", 288.36, 49.14], ["M9", 288.36, 55.14],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_0.write_gray_q", "u_lane_rx_1.write_gray_q"]
reason = "lane FIFO write pointers in Gray code, tclkN into cclk through sync_2ff, cleared by the lane reset in cclk, which lane_hold_q holds until the tclk side has taken it"
gated_by = ["lane_hold_q"]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_0.drop_gray_q", "u_lane_rx_1.drop_gray_q"]
reason = "dropped-header counts, two-bit Gray counts from tclkN into cclk through sync_2ff, cleared by the lane reset in cclk, which lane_hold_q holds until the tclk side has taken it"
gated_by = ["lane_hold_q"]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_0.header_gray_q", "u_lane_rx_1.header_gray_q"]
reason = "written-header counts, two-bit Gray counts from tclkN into cclk through sync_2ff, cleared by the lane reset in cclk, which lane_hold_q holds until the tclk side has taken it"
gated_by = ["lane_hold_q"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q"]
reason = "register bridge request level, hclk into cclk through sync_2ff (four-phase handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge_q"]
reason = "register bridge acknowledge level, cclk into hclk through sync_2ff (four-phase handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_tclk0.stage2_q", "u_rst_tclk1.stage2_q"]
reason = "tclk copies of the lane resets into cclk through reset_sync, so that a lane's cclk side leaves reset only after its tclk side has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx_0.fifo_q", "u_lane_rx_1.fifo_q"]
reason = "lane FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.address_q", "u_reg_bridge.write_q", "u_reg_bridge.write_data_q"]
reason = "register bridge request payload, held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data_q", "u_reg_file.error_q"]
reason = "register read data and error, held stable while the acknowledge is up and taken by hclk after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, sampled on assertion and on release by reset_sync in cclk and by its copies in hclk and in each lane's tclk (rx_hold), so that each copy moves on an edge of its clock"

[[crossing]]
scheme = "reset"
from = ["tclk0_rst_n", "tclk1_rst_n"]
modes = ["func"]
reason = "asynchronous lane resets, sampled on assertion and on release by reset_sync in their tclk and by their copies in cclk (lane_rst, held until the tclk copy has been low and high again), so that each copy moves on an edge of its clock"

[[crossing]]
scheme = "reset"
from = ["hclk_rst_n"]
modes = ["func"]
reason = "asynchronous AHB reset (HRESETn), asserted at once by the clear of reset_sync in hclk, as the bus master leaves its transfer then, and released through it"

# The credit toggles drive tileN_credit straight from their cclk flops. The constraints time
# those outputs against cclk under the bound of one cclk period, so the search finds no crossing there for
# an entry to take.

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite HTRANS[0] only tells SEQ from NONSEQ, which this slave handles alike, so only HTRANS[1] is read"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
