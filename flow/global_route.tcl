source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/repair.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
set clock_tree_built 1
source flow/open_corners.tcl
source flow/hold_repair.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)

# LAYERS
# Capacity is held back most on the low layers, which the cells' pins crowd.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The route stops with an error on any overflow that it can't remove. Its report is written
# only where congestion is left, so an old one goes first.
file delete -force ${report_prefix}congestion.rpt
global_route -congestion_report_file ${report_prefix}congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_nets $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
global_route -end_incremental

# ANTENNAS
# The kit's LEF has no antenna rules, so this count stays at zero and no diode is placed.
puts "antennas: [check_antennas -report_file ${report_prefix}antennas.rpt] nets over the ratio"

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets
estimate_parasitics -global_routing
check_constraints_routed $block ${report_prefix}check_setup.rpt

# TIMING
source flow/report_corners.tcl
source flow/report_timing.tcl

write_db $stage_output.odb
write_def $stage_output.def
