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
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING ON EXTRACTED WIRES
# The routed wires are extracted, and only what still misses at either corner is repaired.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [electrical_misses]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing misses, the routed database is passed on unchanged"
  write_db $stage_output.odb
  write_def $stage_output.def
  exit
}

# REPAIR AND ROUTE THE EDITS
global_route -start_incremental
if {$electrical > 0} {
  repair_design_all_nets $slew_margin
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold < 0} {
  repair_hold 0
}
detailed_placement
global_connect
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets
detailed_route -check_only -output_drc ${report_prefix}drc_check.rpt
set channel [open ${report_prefix}drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set open_nets [check_wiring]
puts "eco: $markers router markers, $open_nets wiring faults"

write_db $stage_output.odb
write_def $stage_output.def
if {$markers || $open_nets} {
  error "eco: $markers router markers and $open_nets wiring faults, see ${report_prefix}drc_check.rpt"
}
