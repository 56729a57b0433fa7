source [file join [file dirname [info script]] open_timing.tcl]

proc ps {seconds} { expr {$seconds * 1e12} }

# LANE NAMES
# At the chip level the lanes' pins and clocks may carry other names; %d stands for the lane.
set lane_ports [expr {[info exists ::env(LANE_PORTS)] ? $::env(LANE_PORTS) : "tile%d_data* tile%d_ctrl*"}]
set lane_clock [expr {[info exists ::env(LANE_CLOCK)] ? $::env(LANE_CLOCK) : "tclk%d"}]
proc lane_ports {lane} {
  get_ports [string map [list %d $lane] $::lane_ports]
}

# CAPTURE FLOPS
# Each path from a tile port ends at one capture flop. The delay from the pin counts from the
# path's start at the port, so the input delay drops out.
proc capture_paths {lane min_max} {
  set found [dict create]
  foreach port [lane_ports $lane] {
    set port_name [get_full_name $port]
    foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1] {
      if {![$path_end is_check]} continue
      set flop [get_full_name [get_cells -of_objects [$path_end pin]]]
      set data [ps [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]]
      set clock [ps [$path_end target_clk_delay]]
      set edge [expr {[sta::ClockEdge_transition [$path_end target_clk_edge]] eq "v" ? "fall" : "rise"}]
      set clock_name [get_name [$path_end target_clk]]
      if {[dict exists $found $flop] && [lindex [dict get $found $flop] 0] ne $port_name} {
        error "$flop is reached from [lindex [dict get $found $flop] 0] and $port_name"
      }
      dict set found $flop [list $port_name $edge $clock_name $data $clock]
    }
  }
  return $found
}

proc spread {values} {
  set sorted [lsort -real $values]
  expr {[lindex $sorted end] - [lindex $sorted 0]}
}

# LANES
set insertion_limit 120.0
set spread_limit 60.0
set failures 0
foreach lane {0 1} {
  if {![llength [lane_ports $lane]]} {
    puts "FAIL lane $lane has no ports that match [string map [list %d $lane] $lane_ports]"
    incr failures 2
    continue
  }
  set late [capture_paths $lane max]
  set early [capture_paths $lane min]
  set faults {}

  # Every port must reach one flop on each edge of its own lane clock.
  set edges [dict create]
  dict for {flop record} $late {
    lassign $record port edge clock_name
    if {$clock_name ne [string map [list %d $lane] $lane_clock]} { lappend faults "$flop is clocked by $clock_name" }
    dict lappend edges $port $edge
  }
  foreach port [lane_ports $lane] {
    set port_name [get_full_name $port]
    set port_edges [expr {[dict exists $edges $port_name] ? [lsort [dict get $edges $port_name]] : {}}]
    if {$port_edges ne {fall rise}} { lappend faults "$port_name reaches flops on edges {$port_edges}" }
  }
  if {[lsort [dict keys $late]] ne [lsort [dict keys $early]]} {
    lappend faults "the latest and earliest paths end at different flops"
  }
  if {[llength $faults]} {
    puts "FAIL lane $lane capture flops: [join [lrange $faults 0 4] {; }]"
    incr failures 2
    continue
  }

  # Late data against the early clock is the setup side of the window, early data against the
  # late clock the hold side. Each is judged on its own.
  set setup_skews {}
  set hold_skews {}
  set worst_flop ""
  set insertion -1e9
  dict for {flop record} $late {
    lassign $record port edge clock_name data clock
    lassign [dict get $early $flop] - - - early_data late_clock
    lappend setup_skews [expr {$data - $clock}]
    lappend hold_skews [expr {$early_data - $late_clock}]
    if {$late_clock > $insertion} {
      set insertion $late_clock
      set worst_flop $flop
    }
  }
  set setup_spread [spread $setup_skews]
  set hold_spread [spread $hold_skews]
  set window_spread [expr {max($setup_spread, $hold_spread)}]
  set flops [dict size $late]

  set passed [expr {$insertion <= $insertion_limit}]
  puts [format "%s lane %d insertion %6.1f ps, at most %.0f ps (%d capture flops, latest %s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $lane $insertion $insertion_limit $flops $worst_flop]
  if {!$passed} { incr failures }

  set passed [expr {$window_spread <= $spread_limit}]
  puts [format "%s lane %d spread    %6.1f ps, within %.0f ps (setup side %.1f ps, hold side %.1f ps)" \
    [expr {$passed ? "PASS" : "FAIL"}] $lane $window_spread $spread_limit $setup_spread $hold_spread]
  if {!$passed} { incr failures }
}

puts "lane window $corner on [lmap file $design {file tail $file}] ($parasitics): [expr {$failures ? "FAIL, $failures of 4 items" : "PASS"}]"
if {$failures} { exit 1 }
