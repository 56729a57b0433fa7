# OUTLINE
# Fixed at RTL freeze, so that the block's edges and pins stay where the chip floorplan has them.
# The plan derives it from the starting utilization and aspect below.
set core_width 317.52              ;# um, 147 outline steps
set core_height 62.64              ;# um, 29 outline steps
set core_margin 2.16               ;# die edge to core, for the pins
set core_utilization 0.52          ;# cells and macros of the synthesized netlist over the core
set max_placed_utilization 0.65    ;# after scan, taps, port buffers and repair
set core_aspect 5.0                ;# core width over height
set outline_step 2.16              ;# 8 rows and 45 M4 tracks, so macro pins stay on track

# ROWS AND TAPS
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# MACROS
# Macros are found by master and name. Slots run in name order; x is a fraction of the core
# width (a column follows the one before it across a channel); y is the core edge it sits on.
set macro_halo 0.54                ;# hard keep-out round each macro, rows cut
set macro_pin_channel 2.16         ;# soft keep-out at the pin edge, about five buffers for hold repair
set buffer_channel 12.0            ;# between the two tile buffer columns
set staging_channel 12.0           ;# between the two staging SRAMs, for the stream output
set macro_orientations {R0 MY}     ;# pins on one vertical edge, so only these two keep them upright
set macro_plan {
  tile_buffer  fakeram7_128x64 *tile_buffer* {{0.060 north MY} {column north R0} {0.060 south MY} {column south R0}}
  quant_table  fakeram7_64x28  *quant*       {{0.390 south R0}}
  huffman      fakeram_256x64  *huffman*     {{0.720 south R0}}
  staging      fakeram_256x64  *staging*     {{0.810 south MY} {column south R0}}
}

# LANE CAPTURE FLOPS
set capture_column 6.0             ;# width of the column beside the west pins
set write_column 38.0              ;# width of each lane's write-side band, to the first buffer column

# PINS
# Each group is centred on its point of the edge (a fraction of the edge from its south or west
# end) and placed in the order written: north to south on the west and east edges, west to east
# on the south edge. The core clock is the middle pin of the test group.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.48               ;# 10 tracks of M4 and M5
set pin_groups {
  lane0  west  0.75  {tile0_credit tclk0_rst_n tile0_ctrl[1] tile0_ctrl[0]
                      tile0_data[15] tile0_data[14] tile0_data[13] tile0_data[12]
                      tile0_data[11] tile0_data[10] tile0_data[9] tile0_data[8] tclk0
                      tile0_data[7] tile0_data[6] tile0_data[5] tile0_data[4]
                      tile0_data[3] tile0_data[2] tile0_data[1] tile0_data[0]}
  lane1  west  0.25  {tile1_data[0] tile1_data[1] tile1_data[2] tile1_data[3]
                      tile1_data[4] tile1_data[5] tile1_data[6] tile1_data[7] tclk1
                      tile1_data[8] tile1_data[9] tile1_data[10] tile1_data[11]
                      tile1_data[12] tile1_data[13] tile1_data[14] tile1_data[15]
                      tile1_ctrl[0] tile1_ctrl[1] tclk1_rst_n tile1_credit}
  stream east  0.50  {stream_ready stream_valid stream_sideband[*] stream_data[*]}
  test   south 0.50  {scan_in[*] scan_enable cclk_rst_n cclk test_mode scan_out[*]}
  ahb    south 0.62  {hclk hclk_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hready
                      hwdata[*] hreadyout hresp hrdata[*]}
}

# ROUTING LAYERS
set signal_layers M1-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}

# POWER GRID
set supply_nets {VDD VSS}
set grid_pin_layer M9

# SCAN
set synchronizer_patterns {*stage1_q* *stage2_q*}   ;# both stages of sync_2ff and reset_sync
set scan_enable_port scan_enable
set case_ports {scan_enable test_mode}   ;# held at 0 by the functional constraints
set port_buffer_cell BUFx4_ASAP7_75t_R
set scan_chains {
  0 cclk  1 cclk  2 cclk  3 cclk  4 cclk
  5 tclk0 6 tclk1 7 hclk
}
set scan_column 2.16               ;# width of the serpentine columns a chain runs through

# PLACEMENT
set place_density 0.62
set slew_margin 10                 ;# percent below the slew limits, held in every repair_design
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
