source flow/config.tcl
source flow/checks.tcl
source flow/open_design.tcl
set stage_output $::env(STAGE_OUTPUT)

proc microns {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# OUTLINE
# The core and die are fixed. The synthesized cells and macros must fit under the placed
# utilization ceiling, since scan, taps, port buffers and repair only add to them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $max_placed_utilization} {
  error [format "outline: utilization %.1f%% is over the placed ceiling of %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# MACROS
set placed_macros {}
foreach {role master_name pattern slots} $macro_plan {
  set found [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] ? [$inst getName] : ""}
  }]]
  set found [lsearch -all -inline -not -exact $found ""]
  if {[llength $found] != [llength $slots]} {
    error "macros: $role expects [llength $slots] instances of $master_name matching $pattern, found [llength $found]"
  }
  set channel [expr {$role eq "staging" ? $staging_channel : $buffer_channel}]
  set previous_right 0
  foreach name $found slot $slots {
    lassign $slot column edge orientation
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$column eq "column"} {
      set x [snap_up [expr {$previous_right + $channel}] $outline_step]
    } else {
      set x [snap_down [expr {$core_left + $column * $core_width}] $outline_step]
    }
    if {$edge eq "north"} {
      set y [snap_down [expr {$core_top - $height}] $outline_step]
    } else {
      set y $core_bottom
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set previous_right [expr {$x + $width}]
    lappend placed_macros $inst
    puts [format "macro %-12s %-40s %-3s at %7.2f %6.2f" $role $name $orientation $x $y]
  }
}

# KEEP-OUTS
# The hard halo cuts the rows round each macro. The soft strip beyond it on the pin edge keeps
# other logic out during global placement, so hold buffers can still go right at the pins.
foreach inst $placed_macros {
  set box [$inst getBBox]
  set halo [microns $macro_halo]
  set strip [microns $macro_pin_channel]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $halo - $strip}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $halo}] $x2 [expr {[$box yMax] + $halo}]]
  $blockage setSoft
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc snap_to_track {value} { expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)} } ;# M4 and M5 tracks
proc expand_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : ""}
    }]]
    set matched [lsearch -all -inline -not -exact $matched ""]
    if {![llength $matched]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  return $names
}

set placed_ports {}
foreach {group edge centre patterns} $pin_groups {
  set ports [expand_ports $block $patterns]
  set middle [expr {[llength $ports] / 2}]
  foreach port $ports {
    set offset [expr {([lsearch -exact $ports $port] - $middle) * $pin_spacing}]
    switch $edge {
      west {
        set location [list 0 [snap_to_track [expr {$core_bottom + $centre * $core_height - $offset}]]]
        set layer $pin_layer_horizontal
      }
      east {
        set location [list $die_width [snap_to_track [expr {$core_bottom + $centre * $core_height - $offset}]]]
        set layer $pin_layer_horizontal
      }
      south {
        set location [list [snap_to_track [expr {$core_left + $centre * $core_width + $offset}]] 0]
        set layer $pin_layer_vertical
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
  }
}
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getName] in $placed_ports ? "" : [$bterm getName]} }]
set unplaced [lsearch -all -inline -not -exact $unplaced ""]
if {[llength $unplaced]} {
  error "pins: no group places [join $unplaced {, }]"
}

# LANE CAPTURE FLOPS
# The flops that the tile ports drive stay in a column at the west edge, each lane in its half.
foreach lane {0 1} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match tile${lane}_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
  }
  if {![llength $flops]} {
    error "capture: no flops read the ports of lane $lane"
  }
  set region [odb::dbRegion_create $block capture_lane$lane]
  $region setRegionType INCLUSIVE
  set half [expr {$lane == 0 ? 1 : 0}]
  odb::dbBox_create $region [microns $core_left] [microns [expr {$core_bottom + $half * $core_height / 2}]] \
    [microns [expr {$core_left + $capture_column}]] [microns [expr {$core_bottom + ($half + 1) * $core_height / 2}]]
  foreach inst [lsort -unique $flops] {
    $region addInst $inst
  }
  puts "capture: lane $lane keeps [llength [lsort -unique $flops]] flops at the west edge"
}

# LANE WRITE SIDES
# Every other register and clock gate on a lane clock stays in the west band of its half,
# behind the capture column. Left free, the placer drew lane 0's FIFO 190 um east, towards its
# cclk readers, and its gates then sat 37 ps later in the tree than lane 1's. The FIFO words
# cross to cclk under the one-period crossing bound, which has room for the distance.
foreach {lane port} {0 tclk0 1 tclk1} {
  set members {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend members $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential] && [$inst getRegion] eq "NULL"} {
        lappend members $inst
      }
    }
  }
  set region [odb::dbRegion_create $block write_lane$lane]
  $region setRegionType INCLUSIVE
  set half [expr {$lane == 0 ? 1 : 0}]
  odb::dbBox_create $region [microns $core_left] [microns [expr {$core_bottom + $half * $core_height / 2}]] \
    [microns [expr {$core_left + $write_column}]] [microns [expr {$core_bottom + ($half + 1) * $core_height / 2}]]
  foreach inst [lsort -unique $members] {
    $region addInst $inst
  }
  puts "lane: lane $lane keeps [llength [lsort -unique $members]] registers and gates of $port in the west [format %.0f $write_column] um"
}

# POWER GRID
source flow/pdn.tcl

# CHECKS
puts "macros: [check_macros $block $macro_orientations] placed and legal"
check_supplies $block $supply_nets

write_db $stage_output.odb
write_def $stage_output.def
