# CLOCK TREES
set clock_estimate_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 60              ;# ps, the tree's own, under the 80 ps target
set core_clock_port cclk
set lane_clock_ports {0 tclk0 1 tclk1}
set lane_spread_bound 100         ;# ps at SS over a lane's registers, 25 ps under the port skew limit
set bus_clock_port hclk
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_buffer_step 20           ;# ps, one delay buffer at the slow corner
set tap_balance_rounds 3
set sram_leaf_choices 6            ;# nearest register leaves an SRAM clock may copy
set sram_gate_cell ICGx4_ASAP7_75t_L  ;# drives the SRAM's 25 fF clock pin like a tree buffer
set gate_direct_sinks 12           ;# registers that a clock gate drives without a tree
set gate_direct_span 20.0          ;# um, half perimeter of such a gate and its registers
set direct_gate_cell ICGx2_ASAP7_75t_L  ;# such a gate, sized for the clock slew at its registers

# RESET DELAYS
# Shift removal at the reset synchronizers missed by up to 45 ps at SS without them, when all
# of them had an asynchronous clear, and one BUFx2 adds about 15 ps there. The D pins that now
# take three of these resets get the same delays.
set reset_delay_buffer BUFx2_ASAP7_75t_R
set reset_delays {
  cclk_rst_n u_rst_cclk.* 4
  hclk_rst_n u_rst_hclk.* 3
  tclk0_rst_n u_rst_tclk0.* 3
  tclk1_rst_n u_rst_tclk1.* 3
}

# REPAIR
set setup_margin 5                 ;# ps
set hold_margin 15                 ;# ps, for the extraction after routing
set hold_uncertainty 10            ;# ps, the specification's, as in the constraints
set sram_hold_margin 15            ;# ps more at SRAM inputs, whose view has one flat hold time

# ROUTING
set route_signal_layers M2-M7      ;# M1 is left to the cells' pins
set route_clock_layers M4-M7
set layer_adjustments {M2 0.40 M3 0.35 M4 0.25 M5 0.2 M6 0.0 M7 0.2}

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
