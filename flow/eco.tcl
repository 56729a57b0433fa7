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
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

global_route -start_incremental

# SRAM CLOCK BUFFERS
# An SRAM's clock pin on a register leaf loads that leaf with the pin and up to 15 um of wire,
# which slowed the edge at its registers past the 60 ps limit at the typical corner. Each SRAM
# gets its own copy of the leaf's buffer beside its clock pin, fed from the same net, so it
# keeps the latency of the leaf.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco: the clock of [$inst getName] has no buffer driver"
  }
  set name [string map {. _} [$inst getName]]_clock
  set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  lassign [centre $pin] x y
  set offset [expr {[$inst getOrient] eq "R0" ? -2 * [[$driver getMaster] getWidth] : [[$driver getMaster] getWidth]}]
  $copy setLocation [expr {$x + $offset}] $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  puts "eco: [$inst getName] clocked by its own [[$driver getMaster] getName] beside the pin"
}

# RESET DELAYS
# In shift every port is timed from the mean clock arrival, and a reset reaches its own
# domain's synchronizer well before the clock does, so removal failed there. Buffers on the
# reset ahead of those flops add the delay; the functional bound of 0.9 ns has room for it.
proc reset_pins {net pattern} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[reset_pins [[$inst findITerm Y] getNet] $pattern]
    } elseif {[[$iterm getMTerm] getName] eq "RESETN" && [string match $pattern [$inst getName]]} {
      lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/RESETN"]
    }
  }
  return $pins
}
foreach {port pattern count} $reset_delays {
  set pins [reset_pins [[$block findBTerm $port] getNet] $pattern]
  if {![llength $pins]} {
    error "eco: $port reaches no synchronizer named $pattern"
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $reset_delay_buffer -load_pins $pins -buffer_name ${port}_delay -net_name ${port}_delay
  }
  puts "eco: $count delay buffers from $port to [llength $pins] synchronizer flops"
}

# ROUTE THE EDITS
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
