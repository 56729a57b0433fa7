# CLOCK ARRIVALS
# The active edge at each clock pin, midway between its early and late arrival, in each corner.
# Registers, SRAMs and clock gates are kept apart.
proc edge_arrivals {scene pin edge} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_early rise_late fall_early fall_late]} {
      if {$source ne $edge} continue
      dict set found $clock [expr {$edge eq "^" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    }
  }
  return $found
}

proc clock_latencies {scene} {
  set latencies {}
  foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set cell [get_property [get_property $pin instance] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "sram" : [string match ICG* $cell] ? "gate" : "register"}]
    set edge [expr {[regexp {^(SDFL|DFFL)} $cell] ? "v" : "^"}]
    dict for {clock times} [edge_arrivals $scene $pin $edge] {
      lassign $times early late
      if {$early eq "---"} continue
      set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2 : 0}]
      dict lappend latencies $clock [list $kind [get_full_name $pin] [expr {($early + $late) / 2 - $offset}]]
    }
  }
  return $latencies
}

set clock_report [open ${report_prefix}clocks.rpt w]
foreach scene {slow fast} {
  dict for {clock pins} [clock_latencies $scene] {
    foreach kind {register sram gate} {
      set times [lsort -real -index 2 [lsearch -all -inline -index 0 $pins $kind]]
      if {![llength $times]} continue
      set first [lindex $times 0]
      set last [lindex $times end]
      puts $clock_report [format "%-5s %-6s %-8s %5d  insertion %6.1f to %6.1f ps, spread %5.1f ps  (%s, %s)" \
        $scene $clock $kind [llength $times] [lindex $first 2] [lindex $last 2] \
        [expr {[lindex $last 2] - [lindex $first 2]}] [lindex $first 1] [lindex $last 1]]
    }
  }
}

# LANE CAPTURE WINDOW
# Data delay from the tile pins to each capture flop less the clock insertion at that flop,
# over the lane's capture flops: the spread eats into the 400 ps window at the pins.
foreach {lane port} $lane_clock_ports {
  foreach scene {slow fast} {
    set offsets {}
    set worst_insertion 0
    foreach inst [capture_flops $lane] {
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      set edge [expr {[string match SDFL* $cell] ? "v" : "^"}]
      set half [expr {$edge eq "v" ? [get_property [get_clocks $port] period] / 2 : 0}]
      lassign [dict get [edge_arrivals $scene [get_pins $name/CLK] $edge] $port] clock_early clock_late
      set insertion [expr {($clock_early + $clock_late) / 2 - $half}]
      set worst_insertion [expr {max($worst_insertion, $clock_late - $half)}]
      with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $name/D] }
      regexp "\\($port \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late
      set data [expr {(min($rise_early, $fall_early) - 200 + max($rise_late, $fall_late) - 1050) / 2}]
      lappend offsets [expr {$data - $insertion}]
    }
    set offsets [lsort -real $offsets]
    puts $clock_report [format "%-5s lane %d  %d capture flops, insertion at most %5.1f ps, data less clock %5.1f to %5.1f ps, spread %5.1f ps" \
      $scene $lane [llength $offsets] $worst_insertion [lindex $offsets 0] [lindex $offsets end] [expr {[lindex $offsets end] - [lindex $offsets 0]}]]
  }
}
close $clock_report
