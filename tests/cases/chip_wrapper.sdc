# LANE CLOCKS
create_clock -name fwd_clk0 -period 2500 [get_ports fwd_clk0]
create_clock -name fwd_clk1 -period 2500 [get_ports fwd_clk1]
set_clock_uncertainty -setup 50 [get_clocks {fwd_clk0 fwd_clk1}]
set_clock_uncertainty -hold 10 [get_clocks {fwd_clk0 fwd_clk1}]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# DRIVE AND LOAD
# The chip's drivers are taken to be those of the block's own budgets, so the lane figures can
# be compared with the block's.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# LANE PORTS
foreach lane {0 1} {
  set lane_inputs [get_ports [list chip_lane${lane}_data* chip_lane${lane}_ctrl*]]
  set_input_delay -clock fwd_clk$lane -max 1050 $lane_inputs
  set_input_delay -clock fwd_clk$lane -min 200 $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -max 1050 -add_delay $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -min 200 -add_delay $lane_inputs
}
