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
