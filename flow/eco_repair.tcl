source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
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
# As in the release's routed ECO, only what misses at either corner after extraction is
# repaired. Cells that were placed before this stage stay where they are.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco repair: routed setup %.1f ps, hold %.1f ps" $setup $hold]

if {$setup >= 0 && $hold >= 0} {
  puts "eco repair: nothing misses, the database is passed on unchanged"
  close [open ${report_prefix}cells.rpt w]
  write_db $stage_output.odb
  write_def $stage_output.def
  exit
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

# The release's cells and its clock trees are not touched. Only the cells that the functional
# edit added are sized, and buffers go on their nets.
set eco_cells [dict create]
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set eco_cells [lindex $line 1] 1
  }
}
close $channel
if {![dict size $eco_cells]} {
  error "eco repair: no added cells in $::env(ECO_CELLS)"
}
set release_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    lappend release_cells [$inst getName]
  }
}
set_dont_touch [get_cells $release_cells]

# REPAIR AND ROUTE THE EDITS
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold < 0} {
  repair_hold 0
}
unset_dont_touch [get_cells $release_cells]

# Sizing can push neighbours aside. Every release cell goes back to its place and is locked, and
# only the new cells are legalized around them.
set locked {}
foreach name $release_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $placed $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# RECORD
set moved 0
set channel [open ${report_prefix}cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    puts $channel "added $name [[$inst getMaster] getName]"
  } elseif {![dict exists $eco_cells $name] && [dict get $placed $name] ne [$inst getLocation]} {
    puts $channel "moved $name"
    incr moved
  }
}
close $channel

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets
detailed_route -check_only -output_drc ${report_prefix}drc_check.rpt
set channel [open ${report_prefix}drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set open_nets [check_wiring]
puts "eco repair: $markers router markers, $open_nets wiring faults, $moved cells moved"

write_db $stage_output.odb
write_def $stage_output.def
if {$markers || $open_nets || $moved} {
  error "eco repair: $markers router markers, $open_nets wiring faults and $moved moved cells, see ${report_prefix}drc_check.rpt"
}
