# Clocks, the worst slack of each kind of check by capturing clock, and the worst slack of every
# port that starts or ends a constrained path, late and early, at each corner. Only path end
# methods that both timers know are used.
proc timing_figures {corners} {
  set figures [dict create]
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    dict set figures "clock [get_name $clock]" \
      "[get_property $clock period] {[$clock waveform]} [get_property $clock is_propagated] $sources"
  }
  foreach corner $corners {
    foreach side {max min} {
      foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        keep_worst figures "group $corner $side [$end check_role] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]" $end
      }
      foreach port [all_inputs -no_clocks] {
        foreach end [find_timing_paths -scenes $corner -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          keep_worst figures "port $corner $side [get_full_name $port]" $end
        }
      }
      foreach port [all_outputs] {
        foreach end [find_timing_paths -scenes $corner -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          keep_worst figures "port $corner $side [get_full_name $port]" $end
        }
      }
    }
  }
  return $figures
}

proc keep_worst {name key end} {
  upvar $name figures
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
    dict set figures $key $slack
  }
}

proc write_figures {figures file} {
  set channel [open $file w]
  dict for {key value} $figures {
    if {[string match clock* $key]} {
      puts $channel "$key\t$value"
    } else {
      puts $channel [format "%s\t%.3f" $key $value]
    }
  }
  close $channel
}

proc read_figures {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  set figures [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    dict set figures [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  return $figures
}
