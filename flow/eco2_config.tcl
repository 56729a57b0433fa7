# METAL-ONLY CHANGE OF RELEASE 1.3
# The LOSSLESS bit and its gates come from spare groups g32 (beside the register file) and g28
# (beside bit packer 1's result stage). The map, with each net's length and delay, is derived in
# the specification's Floorplan section.
set eco_label eco2
set eco_start "release 1.2"
set eco_prefix eco2_
set eco_bottom_layer M2
set eco_top_layer M4               ;# every metal and via layer above it is held

# Each line is an instance, its pin and the net that the pin joins. A net with the prefix is
# new; any other must exist in release 1.2. Every pin leaves the net that it was on.
set eco_connections {
  spare_g32_sdf_0  CLK clknet_leaf_27_cclk_tap_4
  spare_g32_sdf_0  D   eco2_lossless_next
  spare_g32_sdf_0  QN  eco2_lossless_n
  spare_g32_inv_0  A   eco2_lossless_n
  spare_g32_inv_0  Y   eco2_lossless
  spare_g32_inv_1  A   _00372_
  spare_g32_inv_1  Y   eco2_write_data
  spare_g32_and2_0 A   net2296
  spare_g32_and2_0 B   eco2_write_data
  spare_g32_and2_0 Y   eco2_write_value
  spare_g32_ao22_0 A1  _41423_
  spare_g32_ao22_0 A2  eco2_write_value
  spare_g32_ao22_0 B1  _41424_
  spare_g32_ao22_0 B2  eco2_lossless
  spare_g32_ao22_0 Y   eco2_lossless_next
  spare_g32_oa21_0 A1  eco1_net_eco1_281_Y
  spare_g32_oa21_0 A2  eco2_lossless_n
  spare_g32_oa21_0 B   eco1_net_eco1_380_Y
  spare_g32_oa21_0 Y   eco2_read_value
  eco1_381         A   eco2_read_value
  spare_g32_buf_0  A   eco2_lossless_n
  spare_g32_buf_0  Y   eco2_lossless_far
  spare_g28_and2_0 A   net3714
  spare_g28_and2_0 B   eco2_lossless_far
  spare_g28_and2_0 Y   eco2_packer_over_n
  remap3914        B   eco2_packer_over_n
}
