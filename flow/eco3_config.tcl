# METAL-ONLY CHANGE OF RELEASE 1.4
# The LOSSLESS register (spare_g32_sdf_0) joins cclk scan chain 3 between the release's register
# file flops read_data_q[7] and read_data_q[5], whose link is cut, and takes its scan enable from
# the leaf that serves read_data_q[5]. The map, with each net's length and delay, is derived in
# the specification's Floorplan section.
set eco_label eco3
set eco_start "release 1.3"
set eco_prefix eco3_
set eco_bottom_layer M2
set eco_top_layer M4               ;# every metal and via layer above it is held

# Each line is an instance, its pin and the net that the pin joins. Every net exists in release
# 1.3, and every pin leaves the net that it was on.
set eco_connections {
  spare_g32_sdf_0                       SI  _00077_
  spare_g32_sdf_0                       SE  net176
  {u_reg_file.read_data_q\[5\]$_DFFE_PP_} SI  eco2_lossless_n
}
