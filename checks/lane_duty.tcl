source [file join [file dirname [info script]] open_timing.tcl]

# LIMITS
# The functional constraints give every endpoint of a lane clock's falling-edge flops 175 ps
# of setup uncertainty, 50 ps of the clock and 125 ps for a duty of 45 to 55%.
set duty_uncertainty 175.0

proc ps {seconds} { expr {$seconds * 1e12} }

proc worst_uncertainty {path_end} {
  set start [$path_end startpoint]
  set end [[$path_end path] pin]
  with_output_to_variable text { report_checks -from $start -to $end -path_delay max -format full -digits 2 }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
    return ""
  }
  return [expr {-$value}]
}

set failures 0
foreach lane {0 1} {
  set clock [get_clocks tclk$lane]
  set launch [all_registers -fall_clock $clock]
  if {![llength $launch]} {
    puts "FAIL lane $lane has no falling-edge register on tclk$lane"
    incr failures
    continue
  }

  # SETUP
  set ends [find_timing_paths -from $launch -rise_to $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL lane $lane has no path from its falling-edge flops to a rising edge"
    incr failures
    continue
  }
  set worst [lindex $ends 0]
  set slack [ps [$worst slack]]
  set uncertainty [worst_uncertainty $worst]
  if {$uncertainty eq ""} {
    puts "FAIL lane $lane: the report of its worst path gives no clock uncertainty"
    incr failures
    continue
  }
  set passed [expr {$slack >= 0 && abs($uncertainty - $duty_uncertainty) < 0.01}]
  puts [format "%s lane %d falling to rising edge, setup: worst slack %6.1f ps over %d endpoints, %.1f ps uncertainty (%.0f ps required), at %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $lane $slack [llength $ends] $uncertainty $duty_uncertainty \
    [get_full_name [[$worst path] pin]]]
  if {!$passed} { incr failures }

  # HOLD
  set ends [find_timing_paths -from $launch -rise_to $clock -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  set slack [ps [[lindex $ends 0] slack]]
  set passed [expr {$slack >= 0}]
  puts [format "%s lane %d falling to rising edge, hold: worst slack %6.1f ps" \
    [expr {$passed ? "PASS" : "FAIL"}] $lane $slack]
  if {!$passed} { incr failures }
}

puts "lane duty $corner on [lmap file $design {file tail $file}] ($parasitics): [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
if {$failures} { exit 1 }
