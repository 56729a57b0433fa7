source flow/config.tcl
source flow/route_config.tcl
source flow/spares_config.tcl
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

# PLAN
# The spare cells with their places, found in the free sites of this database, and the tie
# of each of their inputs, the spare flops' clock pins among them.
source $::env(SPARE_PLAN)

set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]

global_route -start_incremental

# CELLS
# The plan gives places as DEF does, and orientations by their DEF names.
set def_orients {N R0 S R180 FN MY FS MX E R90 W R270 FE MYR90 FW MXR90}
set spares {}
foreach entry $spare_cells {
  lassign $entry name master x y def_orient
  set orient [dict get $def_orients $def_orient]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "spares: $master is not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}

# TIES
# Each tie cell drives a net of its own name with _net added.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  $iterm connect $net
}
foreach entry $spare_ties {
  lassign $entry name pin tie
  set net [$block findNet ${tie}_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${tie}_net]
    set tie_inst [$block findInst $tie]
    if {$tie_inst eq "NULL"} {
      error "spares: tie cell $tie is not in the plan"
    }
    set output [lindex [lmap iterm [$tie_inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    $output connect $net
    dict set touched ${tie}_net 1
  }
  connect_pin [$block findInst $name] $pin $net
}

# LEGALIZATION
# Every release cell is locked, so only spare cells could move; the plan puts them on free
# sites, and the stage stops if the legalizer moves one.
set spare_names [dict create]
foreach inst $spares { dict set spare_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set shifted 0
foreach entry $spare_cells {
  lassign $entry name master x y def_orient
  set orient [dict get $def_orients $def_orient]
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    puts "spares: the legalizer moved $name from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    incr shifted
  }
}

# ROUTING
# Only the tie nets are new; they are routed incrementally, and no wire of the release is
# taken out, though the router may move some aside (counted by the Makefile from the DEFs).
global_connect
set rerouted [dict size $touched]
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# RECORD
set added {}
set moved {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $start_cells] { if {[dict exists $present $name]} continue; set name }]
set channel [open ${report_prefix}cells.rpt w]
foreach name [lsort $added] {
  puts $channel "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $channel "removed $name [dict get $start_cells $name]"
}
foreach name [lsort $moved] {
  puts $channel "moved $name [dict get $start_places $name] [concat [[$block findInst $name] getLocation] [[$block findInst $name] getOrient]]"
}
foreach name [lsort $resized] {
  puts $channel "resized $name [dict get $start_cells $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel "tie net $name"
  }
}
close $channel
puts "spares: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, $rerouted tie nets routed"

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets
detailed_route -check_only -output_drc ${report_prefix}drc_check.rpt
set channel [open ${report_prefix}drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set open_nets [check_wiring]
puts "spares: $markers router markers, $open_nets wiring faults"

write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v
if {$markers || $open_nets || $shifted || [llength $removed] || [llength $moved] || [llength $resized]} {
  error "spares: $markers router markers, $open_nets wiring faults, $shifted spare cells off their planned sites, [llength $removed] release cells removed, [llength $moved] moved and [llength $resized] resized"
}
