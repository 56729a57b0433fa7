source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
set clock_tree_built 1
source flow/open_corners.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)
set prefix $::env(ECO_PREFIX)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EDIT LIST
# Cones of the changed RTL's netlist, with their leaves named by register, port or cell.
source $::env(ECO_EDITS)

set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set touched [dict create]
set added {}

global_route -start_incremental

# REGISTERS BY NAME
# The database escapes the brackets of register names.
proc register_key {name} {
  regsub {\$_\w+_$} [string map {\\ ""} $name] "" key
  return $key
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc eco_net {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched [$net getName] 1
  return $net
}

proc pin_net {inst pin} {
  global block prefix touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}[$inst getName]_$pin"]
    $iterm connect $net
  }
  dict set touched [$net getName] 1
  return $net
}

# An input port's leaf is the output of its port buffer, where it has one.
proc leaf_net {reference} {
  global block registers touched
  lassign $reference kind name pin
  switch $kind {
    net {
      return [eco_net $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [pin_net $buffer Y]
        }
      }
      dict set touched [$net getName] 1
      return $net
    }
    register {
      if {![dict exists $registers $name]} {
        error "eco: register $name is not in the layout"
      }
      return [pin_net [dict get $registers $name] $pin]
    }
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name is not in the layout"
      }
      return [pin_net $inst $pin]
    }
  }
  error "eco: unknown leaf $reference"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  $iterm connect $net
}

# NEW REGISTERS
# Each becomes the scan flop of its edge, drive and threshold, as in the scan swap. Clock, scan
# input and scan enable are joined once the flop is placed.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    error "eco: register $name maps to $master, which has no scan twin"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix] $name]
  lappend added $name
  lappend new_flops $inst
  dict set registers [register_key $name] $inst
  foreach pair $pins {
    lassign $pair pin reference
    if {$pin in {CLK QN}} continue
    connect_pin $inst $pin [leaf_net $reference]
  }
}

# CONE GATES
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added $name
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach pair $pins {
    lassign $pair pin reference
    connect_pin $inst $pin [leaf_net $reference]
  }
}

# CHANGED ROOTS
# Each changed register input leaves its old cone for the new one.
set old_nets {}
foreach entry $eco_roots {
  lassign $entry target reference kind
  lassign $target target_kind target_name target_pin
  if {$kind eq "new"} continue
  switch $target_kind {
    register { set inst [dict get $registers $target_name] }
    cell { set inst [$block findInst $target_name] }
    default { error "eco: a changed root of kind $target_kind is not handled: $entry" }
  }
  set iterm [$inst findITerm $target_pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [leaf_net $reference]
}

# DEAD GATES
# Logic that now drives nothing goes, cone by cone back to the registers. Sequential cells,
# macros, clock gates, taps and ties of other nets stay.
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match TAP* [$master getName]]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} { set live 1 }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal]} { lappend inputs $input }
    dict set touched [$input getName] 1
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ni $pending} { lappend pending $input }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] dead cells removed"

# PLACEMENT
# New cells start at the mean place of the cells that they connect to, found by a few rounds of
# averaging over the new cells too, and are then legalized with every start cell locked.
# Nets of more than 32 pins pull nothing.
set added_insts [lmap name $added { $block findInst $name }]
set new_cell [dict create]
foreach inst $added_insts { dict set new_cell [$inst getName] 1 }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set neighbours [dict create]
foreach inst $added_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend list [[$other getInst] getName] }
    }
  }
  dict set neighbours [$inst getName] $list
}
set core [$block getCoreArea]
set position [dict create]
foreach inst $added_insts {
  dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $new_cell $other]} {
        if {$round == 0} continue
        lassign [dict get $position $other] ox oy
      } else {
        lassign [centre [$block findInst $other]] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cell [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCKS
# Each new flop takes the nearest leaf buffer of the core clock that drives ungated flops.
proc clock_port {net} {
  global clock_port_of_net
  if {[info exists clock_port_of_net($net)]} { return $clock_port_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_port_of_net($net) $port
  return $port
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_cell [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [clock_port $net] eq $core_clock_port} {
      dict set leaf_buffers [$driver getName] $net
    }
  }
}
if {![dict size $leaf_buffers]} {
  error "eco: no leaf buffer of $core_clock_port found"
}
set clock_report [open ${report_prefix}clocks.rpt w]
foreach flop $new_flops {
  lassign [centre $flop] fx fy
  set best ""
  dict for {name net} $leaf_buffers {
    lassign [centre [$block findInst $name]] bx by
    set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set net [dict get $leaf_buffers $best]
  connect_pin $flop CLK $net
  dict set touched [$net getName] 1
  puts $clock_report [format "%s %s %.2f" [$flop getName] $best [expr {$best_distance / $dbu}]]
}
close $clock_report

# SCAN CHAINS
# Each new flop goes into the core clock's chain just ahead of the nearest rising-edge flop of
# that clock, and takes that flop's scan enable.
set chains [dict create]
set chain_of [dict create]
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  lassign $line index clock edge name
  dict lappend chains $index [list $clock $edge $name]
  dict set chain_of $name [list $index $clock $edge]
}
close $channel

set scan_report [open ${report_prefix}scan.rpt w]
foreach flop $new_flops {
  lassign [centre $flop] fx fy
  set best ""
  dict for {name where} $chain_of {
    lassign $where index clock edge
    if {$clock ne $core_clock_port || $edge ne "rise"} continue
    lassign [centre [$block findInst $name]] nx ny
    set distance [expr {abs($nx - $fx) + abs($ny - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set next [$block findInst $best]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  connect_pin $flop SI $scan_net
  connect_pin $next SI [pin_net $flop QN]
  connect_pin $flop SE [[$next findITerm SE] getNet]
  dict set touched [$scan_net getName] 1
  dict set touched [[[$next findITerm SE] getNet] getName] 1

  lassign [dict get $chain_of $best] index clock edge
  set chain [dict get $chains $index]
  set at [lsearch -exact -index 2 $chain $best]
  dict set chains $index [linsert $chain $at [list $clock rise [$flop getName]]]
  dict set chain_of [$flop getName] [list $index $clock rise]
  puts $scan_report [format "%s chain %d before %s %.2f" [$flop getName] $index $best [expr {$best_distance / $dbu}]]
}
close $scan_report

set record [open ${stage_output}_scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  foreach entry [dict get $chains $index] {
    lassign $entry clock edge name
    puts $record [list $index $clock $edge $name]
  }
}
close $record

# REPAIR OF THE NEW LOGIC
# New loads on the leaf nets can break the slew, capacitance and fanout limits, and the new
# cones come from synthesis with its sizes. Setup is repaired on the placement as in the flow,
# with every release cell untouched. Buffers that the repair adds are placed with the start
# cells locked again.
estimate_parasitics -placement
set release_cells [lmap inst $locked { $inst getName }]
set_dont_touch [get_cells $release_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_touch [get_cells $release_cells]
foreach inst $locked {
  lassign [dict get $start_places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
global_connect
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc ${report_prefix}drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# RECORD
set added {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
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
foreach name [lsort $resized] {
  puts $channel "resized $name [dict get $start_cells $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel "rerouted $name"
  }
}
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, $rerouted nets rerouted"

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
write_verilog $stage_output.v
if {$markers || $open_nets} {
  error "eco: $markers router markers and $open_nets wiring faults, see ${report_prefix}drc_check.rpt"
}
