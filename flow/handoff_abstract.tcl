source flow/config.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PINS
# Every port of the layout becomes a pin of the same shapes. The signal pins are the pin
# placer's M4 and M5 shapes at the die edge. The supply pins are the grid's M9 straps, each
# over its full length (pdngen -pins), on which the chip's bumps and the feed points of the IR
# analysis sit.
foreach net_name $supply_nets {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "abstract: the layout has no $net_name port"
  }
  set straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
        error "abstract: $net_name has a pin shape on [[$box getTechLayer] getName], not $grid_pin_layer"
      }
      incr straps
    }
  }
  puts "abstract: $net_name pin of $straps $grid_pin_layer straps"
}

# PORTS ONLY
# The writer blocks every layer that a cell, wire or via of the block touches, which takes in
# the implant layers and M9 with its pins. The block in memory is therefore stripped to its
# ports and the blockages are drawn as obstructions. The database is never written back.
foreach net [$block getNets] {
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net destroySWires
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# BLOCKAGES
# M1 to M7 are blocked over the whole die and not the core alone, because the block's own
# wires cross the 2.16 um margin: the routes to the pins, the cclk M7 run from the south edge
# and the M7 straps from y = 1.96 um. The pins stay reachable from the die edge. M8 is blocked
# as well. It holds the block's east-west straps at a 5.4 um pitch, which a chip strap on the
# same layer would short, and the chip's grid reaches the block on M9 alone, which stays open.
set die [$block getDieArea]
set pin_level [[$tech findLayer $grid_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $pin_level} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "abstract: [$layer getName] blocked over the die"
}

write_abstract_lef $::env(STAGE_OUTPUT).lef

# PIN ORDER
# The writer lists the pins in the database's order, and a database read from DEF has them in the
# DEF's order, supplies first. They are put in one order for every release: signal pins by name,
# then supply pins by name, which is the order of the releases built in the flow.
set lef_file $::env(STAGE_OUTPUT).lef
set channel [open $lef_file]
set lines [split [read -nonewline $channel] \n]
close $channel
set head {}
set tail {}
set blocks [dict create]
set name ""
foreach line $lines {
  if {$name eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
    dict set blocks $name [list $line]
  } elseif {$name ne ""} {
    dict lappend blocks $name $line
    if {$line eq "  END $name"} {
      set name ""
    }
  } elseif {![dict size $blocks]} {
    lappend head $line
  } else {
    lappend tail $line
  }
}
if {$name ne "" || [dict size $blocks] != [llength [$block getBTerms]]} {
  error "abstract: [dict size $blocks] whole pins in $lef_file for [llength [$block getBTerms]] ports"
}
set signals {}
set supplies {}
dict for {name block_lines} $blocks {
  if {[lsearch -regexp $block_lines {^\s+USE (POWER|GROUND) ;$}] >= 0} {
    lappend supplies $name
  } else {
    lappend signals $name
  }
}
set channel [open $lef_file.tmp w]
puts $channel [join $head \n]
foreach name [concat [lsort $signals] [lsort $supplies]] {
  puts $channel [join [dict get $blocks $name] \n]
}
puts $channel [join $tail \n]
close $channel
file rename -force $lef_file.tmp $lef_file
puts "abstract: [llength $signals] signal pins, then [llength $supplies] supply pins, by name"
