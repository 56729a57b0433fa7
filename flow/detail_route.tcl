source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
set clock_tree_built 1
source flow/open_corners.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# DETAILED ROUTE
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
# Every marker that the router leaves stops the flow here.
detailed_route -check_only -output_drc ${report_prefix}drc_check.rpt
set channel [open ${report_prefix}drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router markers"
set open_nets [check_wiring]
puts "route: $open_nets wiring faults"

write_db $stage_output.odb
write_def $stage_output.def
if {$markers || $open_nets} {
  error "route: $markers router markers and $open_nets wiring faults, see ${report_prefix}drc_check.rpt"
}
