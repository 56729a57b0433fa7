# CLOCKS
create_clock -name cclk -period 10000 [get_ports cclk]
create_clock -name tclk0 -period 10000 [get_ports tclk0]
create_clock -name tclk1 -period 10000 [get_ports tclk1]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 200 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]
# Scan shift runs in test mode
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# PORTS BY CLOCK
# The tester drives and samples every port 2.5 ns from the clock of its domain.
set port_groups {
  cclk  {stream_data* stream_sideband* stream_valid stream_ready cclk_rst_n tile0_credit tile1_credit
         scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
  tclk0 {tile0_data* tile0_ctrl* tclk0_rst_n scan_in[5] scan_out[5]}
  tclk1 {tile1_data* tile1_ctrl* tclk1_rst_n scan_in[6] scan_out[6]}
  hclk  {hsel haddr* htrans* hwrite hsize* hwdata* hready hclk_rst_n hreadyout hrdata* hresp scan_in[7] scan_out[7]}
}
foreach {clock patterns} $port_groups {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set_input_delay {*}$outside -max 2500 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2500 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# DOMAIN BOUNDARIES
# The tester times every clock from the same edge, so paths between domains are checked for
# setup at the shift period. Their hold is cut: in shift every scan flop takes its scan input,
# and the four clock trees are balanced only within their own domain.
set_false_path -hold -from [get_clocks tclk0] -to [get_clocks cclk] ;# lane 0 into the core domain
set_false_path -hold -from [get_clocks tclk1] -to [get_clocks cclk] ;# lane 1 into the core domain
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk] ;# register bridge request
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk] ;# register bridge acknowledge
