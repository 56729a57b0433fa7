source checks/open_timing.tcl
set label $::env(LABEL)

# Worst setup and hold path through each net of the change, at this session's corner
set channel [open $::env(NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $nets]} {
  error "$label: no nets in $::env(NETS)"
}
puts "$label $corner: $parasitics, [llength $nets] nets"
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "$label: no net $name in $::env(DESIGN)"
  }
  # Length, and the driver's and the wire's delay to the latest load with its slew there. A
  # tied or case-held net has no arrival.
  set wire [[[ord::get_db_block] findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set row [format "net %s  length %.2f um" $name $length]
  set latest -1e30
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} {
      set arrival [get_property $load arrival_max_$edge]
      if {$arrival ne "" && abs($arrival) < 1e20 && $arrival > $latest} {
        set latest $arrival
        set far $load
        set far_edge $edge
      }
    }
  }
  if {$latest > -1e20 && [llength $driver] == 1} {
    set output [get_property $driver arrival_max_$far_edge]
    # A register's output is launched by its clock pin's rising edge.
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock == 1"]
    set input_edge rise
    if {![llength $inputs]} {
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set input_edge [expr {$far_edge eq "rise" ? "fall" : "rise"}]
    }
    set launch [lindex [lsort -real -decreasing [lmap pin $inputs {
      set value [get_property $pin arrival_max_$input_edge]
      expr {$value eq "" || abs($value) > 1e20 ? -1e30 : $value}
    }]] 0]
    set driver_delay [expr {$launch > -1e20 ? [format %.1f [expr {$output - $launch}]] : "-"}]
    append row [format "  driver %s ps  wire %.1f ps  slew %.1f ps at %s" $driver_delay \
      [expr {$latest - $output}] [get_property $far slew_max_$far_edge] [get_full_name $far]]
  } else {
    append row "  no arrival"
  }
  puts "$label $corner $row"

  # A clock leaf is judged by the paths that start or end at its registers.
  set sinks [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "is_clock == 1 && direction == input"]]
  set row "$name"
  foreach {check delay} {setup max hold min} {
    if {[llength $sinks]} {
      set paths [concat [find_timing_paths -from $sinks -path_delay $delay -group_path_count 1] \
        [find_timing_paths -to $sinks -path_delay $delay -group_path_count 1]]
      set path [lindex [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
      }}} $paths] 0]
    } else {
      set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
    }
    if {$path eq ""} {
      append row "  $check -"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    append row [format "  %s %.1f ps (%s to %s)" $check [get_property $path slack] $start $end]
  }
  puts "path $corner $row"
}

# Worst setup and hold at each pin that ENDPOINTS names, such as a moved scan input
if {[info exists ::env(ENDPOINTS)]} {
  foreach name $::env(ENDPOINTS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "$label: no pin $name in $::env(DESIGN)"
    }
    set row "$name"
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        append row "  $check -"
        continue
      }
      append row [format "  %s %.1f ps (from %s)" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
    puts "endpoint $corner $row"
  }
}
