source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/repair.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
source flow/open_corners.tcl
source flow/hold_repair.tcl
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

# SRAM CLOCK GATES
# Each SRAM is clocked through a clock gate of its own. The tree builder would put the gates on
# a tree of their own, clocked well before the flops round them, so their clock pins are taken
# off for the tree and hung on its leaves after it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "clock: [$inst getName] is not clocked by a clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne $core_clock_port} {
    error "clock: the clock gate of [$inst getName] is not clocked from $core_clock_port"
  }
  $gate_clock disconnect
  lappend sram_gates [list $inst $gate]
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
# A gate with few registers close together drives them itself: a tree of its own would add a
# buffer that runs whenever the gate is open and saves nothing. Registers spread wider need the
# tree's buffer for the clock slew.
set gated_nets {}
set small_gates 0
set sram_gate_names [lmap entry $sram_gates { [lindex $entry 1] getName }]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [clock_sinks $net]
  set xs {}
  set ys {}
  foreach sink [concat $sinks [list [$inst findITerm CLK]]] {
    lassign [centre [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $sinks] <= $gate_direct_sinks && $span <= $gate_direct_span} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $direct_gate_cell]
    incr small_gates
    continue
  }
  lappend gated_nets $net
}
puts "clock: [llength $gated_nets] gated branches of $core_clock_port with trees, $small_gates gates that drive their registers directly"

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
# The gated branches are built first, so that each tap's tree and each lane's tree reach their
# clock gates early by the insertion behind them and balance them against their own registers.
set bus_net [[$block findBTerm $bus_clock_port] getNet]
set first_nets [concat $gated_nets [list $bus_net]]
clock_tree_synthesis -clk_nets [lmap net $first_nets { $net getName }] \
  -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set second_nets [concat [dict values $taps] $lane_nets]
clock_tree_synthesis -clk_nets [lmap net $second_nets { $net getName }] \
  -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC_FILE)
estimate_parasitics -placement
source flow/report_clocks.tcl

# LANE TREE BOUND
set slow_latencies [clock_latencies slow]
foreach {lane port} $lane_clock_ports {
  set times [lmap entry [dict get $slow_latencies $port] { expr {[lindex $entry 0] eq "register" ? [lindex $entry 2] : [continue]} }]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$spread > $lane_spread_bound} {
    error [format "clock: %s reaches its registers over %.1f ps at the slow corner, above %.0f ps" $port $spread $lane_spread_bound]
  }
  puts [format "clock: %s reaches its %d registers over %.1f ps at the slow corner" $port [llength $times] $spread]
}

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

# SRAM CLOCKS
# Each SRAM's clock gate stands beside its clock pin, so the pin's 25 fF and its wire load no
# register leaf. Its latency is planned against its data partners (the registers that launch
# into its inputs and capture its read data): the gate is first fed from the input of the
# nearest leaf's driver, and then moved to the tree net, at that level or one above it among
# the nearest leaves, that brings the SRAM nearest the partners' mean arrival at the slow
# corner.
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

set latency {}
foreach entry [dict get [clock_latencies slow] $core_clock_port] {
  dict set latency [lindex $entry 1] [lindex $entry 2]
}
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    if {[dict exists $::latency $pin]} { lappend times [dict get $::latency $pin] }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc partner_arrival {inst} {
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk]
  set outputs [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { get_full_name $pin }]
  set pins {}
  foreach partner [concat [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells -flat] \
                          [get_fanout -from [get_pins $outputs] -endpoints_only -only_cells -flat]] {
    set pin "[get_full_name $partner]/CLK"
    if {[dict exists $::latency $pin]} { lappend pins $pin }
  }
  set pins [lsort -unique $pins]
  list [mean_arrival $pins] [llength $pins]
}

proc pin_arrival {pin} {
  set times [dict get [edge_arrivals slow [get_pins $pin] "^"] $::core_clock_port]
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc inst_name {inst} { string map {\\ {}} [$inst getName] }

set sram_clock_buffers {}
set sram_plan {}
foreach entry $sram_gates {
  lassign $entry inst copy
  set pin [$inst findITerm clk]
  lassign [partner_arrival $inst] target partners
  if {$target eq ""} {
    error "clock: no register exchanges data with [$inst getName]"
  }
  lassign [centre $pin] pin_x pin_y
  set nearest {}
  foreach net $register_leaves {
    set driver [driver_of $net]
    lassign [centre $driver] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$sram_leaf_choices - 1}]] { lindex $entry 1 }]
  set master [[ord::get_db] findMaster $sram_gate_cell]
  $copy setDoNotTouch 0
  $copy swapMaster $master
  set offset [expr {[$inst getOrient] eq "R0" ? -2 * [$master getWidth] : [$master getWidth]}]
  $copy setLocation [expr {$pin_x + $offset}] $pin_y
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect [[[lindex $nearest 0] findITerm A] getNet]
  lappend sram_clock_buffers [inst_name $copy]
  lappend sram_plan [list $inst $copy $target $partners $nearest]
}
detailed_placement
estimate_parasitics -placement

# The buffer's own stage, to the SRAM's pin, is measured once it is in place; each candidate
# net's arrival is that at the input of the buffer that it feeds. A move changes the wire to
# the buffer, so the choice is made a second time on the new stage.
foreach round {0 1} {
  foreach entry $sram_plan {
    lassign $entry inst copy target partners nearest
    set copy_name [inst_name $copy]
    set stage [expr {[pin_arrival "[inst_name $inst]/clk"] - [pin_arrival $copy_name/CLK]}]
    set best ""
    foreach driver $nearest {
      set parent [driver_of [[$driver findITerm A] getNet]]
      foreach feed [list $driver $parent] {
        if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} continue
        if {[[[$feed findITerm A] getNet] isDoNotTouch]} continue
        set arrival [expr {[pin_arrival "[inst_name $feed]/A"] + $stage}]
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
          set best $feed
          set best_arrival $arrival
        }
      }
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [[$best findITerm A] getNet]
    puts [format "clock: round %d, %s fed beside %s, planned at %.1f ps; its %d partners at %.1f ps" \
      $round [$inst getName] [$best getName] $best_arrival $partners $target]
  }
  estimate_parasitics -placement
}

# RESET DELAYS
# In shift every port is timed from the mean clock arrival, and a reset reaches its own
# domain's synchronizer well before the clock does. Hold at the first stage's D pin, or removal
# at the clear pins of the one synchronizer that keeps an asynchronous clear, starts short
# there. Buffers on the reset ahead of those pins add the delay; the functional bound of one
# cclk period has room for it.
proc reset_pins {net pattern} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[reset_pins [[$inst findITerm Y] getNet] $pattern]
    } elseif {[[$iterm getMTerm] getName] in {D RESETN} && [string match $pattern [$inst getName]]} {
      lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
set reset_delay_cells {}
foreach {port pattern count} $reset_delays {
  set pins [reset_pins [[$block findBTerm $port] getNet] $pattern]
  if {![llength $pins]} {
    error "reset: $port reaches no synchronizer named $pattern"
  }
  # Port buffers may have split the flops over several nets; each net gets its own delays.
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set group 0
  dict for {net group_pins} $groups {
    set suffix [expr {[dict size $groups] > 1 ? "_$group" : ""}]
    for {set index 0} {$index < $count} {incr index} {
      lappend reset_delay_cells [insert_buffer -buffer_cell $reset_delay_buffer -load_pins $group_pins \
        -buffer_name ${port}_delay$suffix -net_name ${port}_delay$suffix]
    }
    incr group
  }
  puts "reset: $count delay buffers from $port to [llength $pins] synchronizer flops on [dict size $groups] nets"
}

detailed_placement
set_dont_touch [get_cells [concat $sram_clock_buffers [lmap cell $reset_delay_cells { get_full_name $cell }]]]
estimate_parasitics -placement
foreach entry [lsearch -all -inline -index 0 [dict get [clock_latencies slow] $core_clock_port] sram] {
  puts [format "clock: %s arrives at %.1f ps at the slow corner" [lindex $entry 1] [lindex $entry 2]]
}
source flow/report_clocks.tcl
file rename -force ${report_prefix}clocks.rpt ${report_prefix}clocks_built.rpt

# REPAIR
repair_design_all_nets $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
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
