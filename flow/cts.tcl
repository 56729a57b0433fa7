source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
source flow/open_corners.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

proc microns {value} { expr {round($value * $::dbu)} }
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc clock_sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Places a clock buffer NAME_buffer with its centre at x y (um) behind the input net, and
# returns its output net NAME.
proc add_clock_buffer {name x y input_net {cell ""}} {
  global block clock_buffer
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $clock_buffer : $cell}]]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set middle_y [expr {$core_bottom + $core_height / 2}]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the flops
# round them, so their clock pins are taken off for the tree and hung on its leaves after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $core_clock_port} {
    error "clock: [$inst getName] is not clocked from $core_clock_port"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# CORE CLOCK TRUNK
# A balanced trunk from the middle of the core splits at its half, quarter and eighth points
# along mid-height, and each eighth point feeds a tap a quarter of the height above and below.
set clock_net [[$block findBTerm $core_clock_port] getNet]
set sinks [clock_sinks $clock_net]
set root_x [expr {$core_left + $core_width / 2}]
set trunk [add_clock_buffer ${core_clock_port}_trunk $root_x $middle_y $clock_net]
set trunk_cells [list ${core_clock_port}_trunk]
set taps {}
foreach side {0 1} {
  set side_x [expr {$core_left + (2 * $side + 1) * $core_width / 4}]
  set side_net [add_clock_buffer ${core_clock_port}_trunk_$side $side_x $middle_y $trunk]
  lappend trunk_cells ${core_clock_port}_trunk_$side
  foreach branch {0 1} {
    set column [expr {2 * $side + $branch}]
    set branch_x [expr {$core_left + (2 * $column + 1) * $core_width / 8}]
    set branch_net [add_clock_buffer ${core_clock_port}_trunk_${side}_$branch $branch_x $middle_y $side_net]
    lappend trunk_cells ${core_clock_port}_trunk_${side}_$branch
    foreach row {0 1} {
      set tap_y [expr {$core_bottom + (2 * $row + 1) * $core_height / 4}]
      set tap [expr {2 * $column + $row}]
      dict set taps $tap [add_clock_buffer ${core_clock_port}_tap_$tap $branch_x $tap_y $branch_net]
      lappend trunk_cells ${core_clock_port}_tap_$tap
    }
  }
}

# Each register and clock gate goes to the tap of its eighth of the core.
set tap_loads [dict create]
foreach sink $sinks {
  lassign [centre [$sink getInst]] x y
  set column [expr {min(3, max(0, int(($x / double($dbu) - $core_left) / ($core_width / 4))))}]
  set row [expr {$y / double($dbu) > $middle_y ? 1 : 0}]
  set tap [expr {2 * $column + $row}]
  $sink disconnect
  $sink connect [dict get $taps $tap]
  dict incr tap_loads $tap
}
dict for {tap count} [lsort -stride 2 -integer -index 0 $tap_loads] {
  puts "clock: tap $tap of $core_clock_port drives $count registers and clock gates"
}

# Branches behind the clock gates get trees of their own, balanced against the taps.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}
puts "clock: [llength $gated_nets] gated branches of $core_clock_port"

# LANE CLOCKS
# Each lane clock drives two buffers at its pin: one for the capture flops alone, so they see
# the shortest insertion, and one for the tree of the rest of the lane.
set lane_nets {}
foreach {lane port} $lane_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set capture [capture_flops $lane]
  if {![llength $capture]} {
    error "clock: lane $lane has no capture flops"
  }
  set lane_sinks [clock_sinks $port_net]
  set pin_y [expr {[lindex [centre [$block findBTerm $port]] 1] / double($dbu)}]
  foreach sink $lane_sinks { $sink disconnect }
  set capture_net [add_clock_buffer ${port}_capture [expr {$core_left + 1.0}] $pin_y $port_net]
  set tree_net [add_clock_buffer ${port}_tree [expr {$core_left + 1.0}] [expr {$pin_y + ($lane ? 2.0 : -2.0)}] $port_net]
  set captured 0
  foreach sink $lane_sinks {
    if {[$sink getInst] in $capture} {
      $sink connect $capture_net
      incr captured
    } else {
      $sink connect $tree_net
    }
  }
  if {$captured != [llength $capture]} {
    error "clock: lane $lane has [llength $capture] capture flops, $captured on $port"
  }
  lappend trunk_cells ${port}_capture
  lappend lane_nets $tree_net
  puts "clock: $port drives $captured capture flops on its own buffer and [expr {[llength $lane_sinks] - $captured}] registers by a tree"
}

# The trunk and the lane buffers are legalized ahead of the tree builder, which then leaves them
# as they are.
detailed_placement
set_dont_touch [get_cells [lmap name $trunk_cells { string cat $name _buffer }]]

# TREES
# The gated branches are built first, so that each tap's tree reaches its clock gates early
# by the insertion behind them and balances them against its own registers.
set bus_net [[$block findBTerm $bus_clock_port] getNet]
set first_nets [concat $gated_nets $lane_nets [list $bus_net]]
clock_tree_synthesis -clk_nets [lmap net $first_nets { $net getName }] \
  -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [lmap net [dict values $taps] { $net getName }] \
  -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM takes the ungated leaf whose driver is nearest its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set drives_registers 1
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$drives_registers} { lappend leaves $net }
  return $leaves
}
set register_leaves {}
foreach net [dict values $taps] {
  lappend register_leaves {*}[leaf_nets $net]
}
foreach pin $sram_clock_pins {
  lassign [centre $pin] pin_x pin_y
  set best ""
  foreach net $register_leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts [format "clock: %s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC_FILE)
estimate_parasitics -placement
source flow/report_clocks.tcl

# TAP BALANCE
# Each tap's tree is balanced on its own, so a tap with few or no gated registers ends early.
# Delay buffers ahead of its tap buffer bring its mean insertion at the slow corner up to
# that of the latest tap.
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[tap_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend pins {*}[tap_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
proc tap_insertions {} {
  global taps
  set latency {}
  foreach entry [dict get [clock_latencies slow] $::core_clock_port] {
    dict set latency [lindex $entry 1] [lindex $entry 2]
  }
  set means {}
  dict for {tap net} $taps {
    set times [lmap pin [tap_registers $net] { dict get $latency $pin }]
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
for {set round 0} {$round < $tap_balance_rounds} {incr round} {
  set means [tap_insertions]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {tap mean} $means {
    set count [expr {int(($latest - $mean) / $delay_buffer_step)}]
    puts [format "clock: round %d, tap %d at %.1f ps, %.1f ps behind, %d delay buffers" $round $tap $mean [expr {$latest - $mean}] $count]
    set tap_buffer [$block findInst ${core_clock_port}_tap_${tap}_buffer]
    $tap_buffer setDoNotTouch 0
    lassign [centre $tap_buffer] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [[$tap_buffer findITerm A] getNet]
      set name ${core_clock_port}_tap_${tap}_delay_[llength [lsearch -all -glob $trunk_cells ${core_clock_port}_tap_${tap}_delay_*]]
      set delayed [add_clock_buffer $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input $delay_buffer]
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect $delayed
      lappend trunk_cells $name
      incr added
    }
  }
  if {!$added} break
  detailed_placement
  set_dont_touch [get_cells [lmap name $trunk_cells { string cat $name _buffer }]]
  estimate_parasitics -placement
}
set_dont_touch [get_nets [lmap name $trunk_cells { expr {[regexp {_tap_\d+$} $name] ? [continue] : $name} }]]
source flow/report_clocks.tcl
file rename -force ${report_prefix}clocks.rpt ${report_prefix}clocks_built.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets
estimate_parasitics -placement
check_constraints_routed $block ${report_prefix}check_setup.rpt
report_clock_skew > ${report_prefix}skew.rpt
source flow/report_clocks.tcl

# TIMING
source flow/report_corners.tcl
source flow/report_timing.tcl

write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v
