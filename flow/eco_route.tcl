source flow/route_config.tcl
source $::env(ECO_CONFIG)
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)
set_thread_count $::env(THREADS)

# ROUTING SESSION
# A session of its own, read from the start's DEF, in which every other net's wiring is made
# special. Only the changed nets' wiring leaves it.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONNECTIONS
set touched [dict create]
set new_nets {}
foreach {inst_name pin net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$eco_label: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$eco_label: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${eco_prefix}* $net_name]} {
      error "$eco_label: no net $net_name in $eco_start"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  } elseif {[string match ${eco_prefix}* $net_name] && $net_name ni $new_nets} {
    error "$eco_label: $net_name is already in $eco_start"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "$eco_label: net $net_name has fewer than two pins after the change"
  }
}

# WIRES
# A changed net is routed again as a whole, so its old wiring must lie on the layers that the
# change may use. Every other net keeps its wiring as special wires, which the router neither
# moves nor rips up.
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc shape_layer {shape} {
  if {[odb::dbShape_isVia $shape]} {
    set via [odb::dbShape_getTechVia $shape]
    if {$via eq "NULL"} {
      set via [odb::dbShape_getVia $shape]
    }
    return [$via getTopLayer]
  }
  return [odb::dbShape_getTechLayer $shape]
}
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    set layer [shape_layer $shape]
    if {[$layer getRoutingLevel] > $top_level} {
      error "$eco_label: $net_name has wiring on [$layer getName], above $eco_top_layer"
    }
  }
  odb::dbWire_destroy $wire
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [odb::dbShape_getBox $shape]
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "$eco_label: [dict size $touched] nets to route ([llength $new_nets] new), $held_nets nets held with $held_shapes shapes"

# ROUTING
# Only the changed nets are left to the router, between M2 and the change's top layer.
set layers $eco_bottom_layer-$eco_top_layer
set_routing_layers -signal $layers -clock $layers
global_route -allow_congestion -verbose
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer -verbose 1
set channel [open ${report_prefix}drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set open_nets 0
foreach net_name [dict keys $touched] {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    puts "$eco_label: $net_name has no wiring"
    incr open_nets
  }
}
set channel [open ${report_prefix}nets.rpt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $channel $net_name
}
close $channel
puts "$eco_label: $markers router markers, $open_nets nets without wiring"
write_def $stage_output.def
if {$markers || $open_nets} {
  error "$eco_label: $markers router markers and $open_nets nets without wiring"
}
