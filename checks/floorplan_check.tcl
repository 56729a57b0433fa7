source flow/config.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc report {name passed detail} {
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}
proc microns {value} { expr {$value / double($::dbu)} }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
report outline [expr {abs($aspect - $core_aspect) <= 0.05 * $core_aspect}] \
  [format "core %.2f x %.2f um, aspect %.2f against %.1f" $core_width $core_height $aspect $core_aspect]

set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
report utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $max_placed_utilization}] \
  [format "%.1f%% placed, from %.0f%% at the floorplan, at most %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $max_placed_utilization}]]

# MACROS
set faults {}
foreach {role master_name pattern slots} $macro_plan {
  set found [lsort -dictionary [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $found] != [llength $slots]} {
    lappend faults "$role has [llength $found] macros, the plan [llength $slots]"
    continue
  }
  foreach name $found slot $slots {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign $slot column edge orientation
    if {[$inst getOrient] ne $orientation || [$inst getOrient] ni $macro_orientations} {
      lappend faults "$name is [$inst getOrient], planned $orientation"
    }
    set on_edge [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$core yMax] - [$box yMax] < round($outline_step * $dbu)}]
    if {!$on_edge} {
      lappend faults "$name is off the $edge edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
  }
}
report macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] in their planned slots and orientations"}]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      lappend intruders "[$cell getName] in the halo of [$inst getName]"
    }
  }
}
set pin_strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr pin_strips }
}
report keep_outs [expr {![llength $intruders] && $pin_strips >= [llength $macros]}] \
  "[llength $intruders] cells inside macro halos, $pin_strips soft strips at macro pin edges [lrange $intruders 0 2]"

# PINS
set faults {}
foreach {group edge centre patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    lappend ports {*}[lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
  }
  set previous ""
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {-$y}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {-$y}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
    }
    if {!$on_edge} { lappend faults "$port is off the $edge edge" }
    if {$previous ne "" && $along <= $previous} { lappend faults "$port is out of order" }
    set previous $along
  }
}
set clock_box [[lindex [[$block findBTerm cclk] getBPins] 0] getBBox]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2)}]]
if {[$clock_box yMin] != [$die yMin] || $clock_offset > 0.02 * $core_width} {
  lappend faults "cclk is [format %.1f $clock_offset] um from the middle of the south edge"
}
report pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "[llength [$block getBTerms]] ports on their edges in order" }]

# LANE CAPTURE FLOPS
set far {}
foreach bterm [$block getBTerms] {
  if {![string match tile* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set net [$bterm getNet]
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend reached $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} { lappend reached [$load getInst] }
      }
    }
  }
  foreach inst $reached {
    set distance [microns [expr {[[$inst getBBox] xMax] - [$die xMin]}]]
    if {$distance > $capture_column + $core_margin} {
      lappend far "[$inst getName] [format %.1f $distance] um"
    }
  }
}
report capture_flops [expr {![llength $far]}] "[llength $far] capture flops beyond the west column [lrange $far 0 2]"

# SCAN CHAINS
# Each chain is traced in the netlist from its scan input, through buffers, from each flop's QN
# to the next flop's SI, and must end at its scan output.
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc next_stage {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found {*}[next_stage [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
  }
  return ""
}
proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set faults {}
set on_chains 0
foreach {index clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set seen_rising 0
  set ended 0
  unset -nocomplain last
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend faults "chain $index branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { lappend faults "chain $index ends at $object" }
      set ended 1
      break
    }
    incr length
    set name [$object getName]
    if {[is_synchronizer $object]} { lappend faults "chain $index holds synchronizer flop $name" }
    set flop_clock [clock_port [[$object findITerm CLK] getNet]]
    if {$flop_clock ne $clock} { lappend faults "chain $index ($clock) holds $name on $flop_clock" }
    if {[string match SDFL* [[$object getMaster] getName]]} {
      if {$seen_rising} { lappend faults "chain $index has falling-edge $name after a rising-edge flop" }
    } else {
      set seen_rising 1
    }
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {$ended && [info exists last] && [string match *stage1_q* [$last getName]]} {
    lappend faults "chain $index ends on a synchronizer first stage"
  }
  incr on_chains $length
}
set scan_flops [llength [lmap inst $cells { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set plain_flops [lmap inst $cells {
  expr {[[$inst getMaster] isSequential] && ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![is_synchronizer $inst] ? [$inst getName] : [continue]}
}]
if {$on_chains != $scan_flops} { lappend faults "$on_chains flops on chains of $scan_flops scan flops" }
if {[llength $plain_flops]} { lappend faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" }
report scan_chains [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[expr {[llength $scan_chains] / 2}] chains hold all $scan_flops scan flops"}]

# ROUTING LAYERS
set faults {}
if {[lindex [split $signal_layers -] end] ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "signals on $signal_layers" }
if {[lindex [split $clock_layers -] end] ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "clocks on $clock_layers" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] in $power_only_layers} { lappend faults "[$net getName] has a special wire on [[$box getTechLayer] getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach layer $power_only_layers {
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { incr shapes }
      }
    }
  }
  if {!$shapes} { lappend faults "no supply straps on $layer" }
}
report routing_layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "signals on $signal_layers, $power_only_layers carry supplies only"}]

puts "floorplan check: [expr {$failures ? "FAIL, $failures of 8 items" : "PASS"}]"
if {$failures} { exit 1 }
