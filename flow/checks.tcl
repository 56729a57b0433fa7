# Every check here stops the stage with an error, so that make and CI fail with it.

proc read_constraints_strictly {sdc_file} {
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $messages]
  if {$unmatched} {
    error "constraints: $unmatched object patterns in $sdc_file match nothing"
  }
}

proc check_constraints {report_file} {
  with_output_to_variable findings { check_setup -verbose }
  set channel [open $report_file w]
  puts $channel $findings
  close $channel
  if {[regexp {Warning} $findings]} {
    puts $findings
    error "constraints: check_setup found gaps, see $report_file"
  }
}

proc check_macros {block allowed_orientations} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$macro getOrient] ni $allowed_orientations} {
      lappend faults "$name has orientation [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  return [llength $macros]
}

proc check_supplies {block supply_nets} {
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $supply_nets} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open_pins} {
    error "supplies: $open_pins supply pins are not on $supply_nets"
  }
  foreach net $supply_nets {
    check_power_grid -net $net
  }
}

proc check_legal_placement {report_file} {
  check_placement -verbose -report_file_name $report_file
}
