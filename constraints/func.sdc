# GRADE
# One layout is signed off at two grades of cclk, 1.11 GHz and 1.25 GHz. CCLK_GRADE, as a Tcl
# variable or in the environment, chooses the grade (1110 unless set). The grade sets cclk's
# period, its setup uncertainty (2% of the period) and the bound on crossings and asynchronous
# ports (one cclk period); all else is the same at both grades.
if {[info exists ::CCLK_GRADE]} {
  set cclk_grade $::CCLK_GRADE
} elseif {[info exists ::env(CCLK_GRADE)]} {
  set cclk_grade $::env(CCLK_GRADE)
} else {
  set cclk_grade 1110
}
switch -- $cclk_grade {
  1110 { set cclk_period 900.9; set cclk_setup_uncertainty 18; set crossing_bound 900 }
  1250 { set cclk_period 800; set cclk_setup_uncertainty 16; set crossing_bound 800 }
  default { error "CCLK_GRADE is $cclk_grade, not 1110 or 1250" }
}

# CLOCKS
create_clock -name cclk -period $cclk_period [get_ports cclk]
create_clock -name tclk0 -period 2500 [get_ports tclk0]
create_clock -name tclk1 -period 2500 [get_ports tclk1]
create_clock -name hclk -period 2500 [get_ports hclk]

set hold_uncertainty 10
set_clock_uncertainty -setup $cclk_setup_uncertainty [get_clocks cclk]
set_clock_uncertainty -setup 50 [get_clocks {tclk0 tclk1 hclk}]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan flops take their data input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]
# Functional mode: the test mode is off
set_case_analysis 0 [get_ports test_mode]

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

# TILE PORT
# Each half word is valid 200 ps either side of the edge that captures it. Against the opposite
# edge at the pin that is 1050 ps late at most and 200 ps early at least, on both edges of tclkN.
foreach lane {0 1} {
  set lane_inputs [get_ports [list tile${lane}_data* tile${lane}_ctrl*]]
  set_input_delay -clock tclk$lane -max 1050 $lane_inputs
  set_input_delay -clock tclk$lane -min 200 $lane_inputs
  set_input_delay -clock tclk$lane -clock_fall -max 1050 -add_delay $lane_inputs
  set_input_delay -clock tclk$lane -clock_fall -min 200 -add_delay $lane_inputs
}

# LANE CLOCK DUTY
# tclkN may run at 45 to 55% duty while its clock is created at 50%, so a path from its falling
# edge to its rising edge may have 125 ps less than the half period. The registers and clock
# gates that the falling-edge flops feed therefore take 125 ps more setup uncertainty. The port's
# capture flops keep the window above, because each half word is valid about the edge that takes
# it at any duty. No register path runs from a rising edge to a falling one, and hold between the
# two edges keeps over 1 ns at any duty, so neither needs more. These pins are given the clocks'
# hold uncertainty as well, so that every pin uncertainty states both sides and no timer has to
# choose what a pin with a setup value alone takes for hold.
set duty_setup_uncertainty 175
foreach lane {0 1} {
  set port_flops [get_fanout -from [get_ports [list tile${lane}_data* tile${lane}_ctrl*]] \
    -endpoints_only -only_cells -flat]
  set half_cycle_ends {}
  foreach cell [get_fanout -from [all_registers -fall_clock tclk$lane -output_pins] \
      -endpoints_only -only_cells -flat] {
    if {$cell ni $port_flops} {
      lappend half_cycle_ends $cell
    }
  }
  set half_cycle_clocks [get_pins -of_objects $half_cycle_ends -filter is_clock]
  set_clock_uncertainty -setup $duty_setup_uncertainty $half_cycle_clocks
  set_clock_uncertainty -hold $hold_uncertainty $half_cycle_clocks
}

# CODED STREAM
set cclk_outside [at_mean_arrival cclk]
set_input_delay {*}$cclk_outside -max 450 [get_ports stream_ready]
set_input_delay {*}$cclk_outside -min 0 [get_ports stream_ready]
set stream_outputs [get_ports {stream_data* stream_sideband* stream_valid}]
set_output_delay {*}$cclk_outside -max 405 $stream_outputs
set_output_delay {*}$cclk_outside -min 0 $stream_outputs

# AHB
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$hclk_outside -max 1125 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# TEST PORTS
# Scan ports carry the clock of their chain (0 to 4 cclk, 5 tclk0, 6 tclk1, 7 hclk).
# Their budgets count from the mean arrival at the chain's registers, as the other ports'.
foreach {bits clock} {{0 1 2 3 4} cclk {5} tclk0 {6} tclk1 {7} hclk} {
  set scan_outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]]
  set scan_outputs [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
  set_input_delay {*}$scan_outside -max 450 $scan_inputs
  set_input_delay {*}$scan_outside -min 0 $scan_inputs
  set_output_delay {*}$scan_outside -max 450 $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs
}

# Scan outputs carry nothing in functional mode and are timed in shift only
set_false_path -to [get_ports scan_out*]

# CROSSINGS
# Every path between two clocks is bounded to one cclk period and has no hold check. The
# bounds are set by clock pair rather than on the synchronizers' first stages, because those
# stages also take their own domain's synchronous reset, which must keep its ordinary check.

# Lane 0 Gray pointer and drop count into their synchronizers, and the FIFO words that the
# synchronized pointer qualifies
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tclk0] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks tclk0] -to [get_clocks cclk] ;# asynchronous clocks, no hold relation

# Lane 1 Gray pointer and drop count into their synchronizers, and the FIFO words that the
# synchronized pointer qualifies
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tclk1] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks tclk1] -to [get_clocks cclk] ;# asynchronous clocks, no hold relation

# Register bridge request into its synchronizer, and the address and data held stable while
# the request is up
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk] ;# asynchronous clocks, no hold relation

# Register bridge acknowledge into its synchronizer, and the read data held stable while the
# acknowledge is up
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk] ;# asynchronous clocks, no hold relation

# ASYNCHRONOUS PORTS
# Each reset and credit port carries the clock of its own domain, so no port is left without a
# delay. The bounds below replace that clocked check.
set_input_delay -clock cclk 0 [get_ports cclk_rst_n]
set_input_delay -clock tclk0 0 [get_ports tclk0_rst_n]
set_input_delay -clock tclk1 0 [get_ports tclk1_rst_n]
set_input_delay -clock hclk 0 [get_ports hclk_rst_n]
set_output_delay -clock cclk 0 [get_ports {tile0_credit tile1_credit}]

set reset_inputs [get_ports {cclk_rst_n tclk0_rst_n tclk1_rst_n hclk_rst_n}]
# Resets are asserted asynchronously and released through reset synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# asynchronous input, no hold relation

set credit_outputs [get_ports {tile0_credit tile1_credit}]
# Credit toggles are sampled by the front end through its own synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -to $credit_outputs
set_false_path -hold -to $credit_outputs ;# asynchronous output, no hold relation
