source [file join [file dirname [info script]] open_timing.tcl]

# TARGETS
set clock_name cclk
set skew_limit 80.0
set insertion_limit 350.0

# SINKS
# Every register and SRAM clock pin of the core clock, each at its active edge. The targets are
# the tree's own, so each arrival is the mean of its early and late one, which takes out the
# derates that the slack checks carry.
set sinks [all_registers -clock $clock_name -clock_pins]
set macros 0
set falling 0
set arrivals {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} { incr macros }
  # Falling-edge flops count from the middle of the period.
  set edge rise
  set offset 0.0
  if {[regexp {^S?DFFL} $master]} {
    incr falling
    set edge fall
    set offset [expr {[get_property [get_clocks $clock_name] period] / 2}]
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "FAIL $clock_name sink [get_full_name $pin] has no arrival"
    exit 1
  }
  set arrival [expr {($early + $late) / 2 - $offset}]
  lappend arrivals [list $arrival [get_full_name $cell]]
}
if {![llength $arrivals] || !$macros} {
  puts "FAIL $clock_name has [llength $arrivals] register clock pins, $macros of them on SRAMs"
  exit 1
}

# FIGURES
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_cell
lassign [lindex $arrivals end] latest latest_cell
set skew [expr {$latest - $earliest}]
set failures 0

set passed [expr {$skew <= $skew_limit}]
puts [format "%s %s skew      %6.1f ps, within %.0f ps (%d sinks, %d SRAMs, %d falling-edge flops)" \
  [expr {$passed ? "PASS" : "FAIL"}] $clock_name $skew $skew_limit [llength $arrivals] $macros $falling]
if {!$passed} { incr failures }

set passed [expr {$latest <= $insertion_limit}]
puts [format "%s %s insertion %6.1f ps, at most %.0f ps (earliest %.1f ps at %s, latest at %s)" \
  [expr {$passed ? "PASS" : "FAIL"}] $clock_name $latest $insertion_limit $earliest $earliest_cell $latest_cell]
if {!$passed} { incr failures }

puts "clock skew $corner on [file tail $design] ($parasitics): [expr {$failures ? "FAIL, $failures of 2 items" : "PASS"}]"
if {$failures} { exit 1 }
