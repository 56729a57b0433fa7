set top $::env(DESIGN_TOP)
set source_sdc $::env(SDC_FILE)
set stage_output $::env(STAGE_OUTPUT)
set corners $::env(VIEW_CORNERS)

# DESIGN AND CORNERS
# The make rule loads one corner, so that each budget's reference register is the one nearest its
# clock's mean arrival at that corner, as the sign-off picks it there.
define_corners {*}$corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_INPUT)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
set_thread_count $::env(THREADS)

# COMMANDS OF THE SOURCE
# Every constraint command of the source is recorded with the words it was given. A command
# the recorder does not know would be lost from the written file, so the source may hold
# only these and plain Tcl.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_ideal_network
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate
  set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay
  set_min_delay group_path set_max_time_borrow set_min_pulse_width set_clock_gating_check
  set_units
}
set tcl_commands {set foreach if switch error source lappend unset}

proc command_words {script} {
  set words {}
  set command ""
  foreach line [split $script \n] {
    append command $line \n
    if {![info complete $command]} continue
    set parts {}
    set piece ""
    foreach fragment [split [string trim $command] \;] {
      append piece $fragment
      if {[info complete $piece]} {
        lappend parts [string trim $piece]
        set piece ""
      } else {
        append piece \;
      }
    }
    foreach part $parts {
      if {[string index $part 0] eq "#"} break
      if {![regexp {^(\S+)} $part -> word]} continue
      lappend words $word
      if {[catch {llength $part}]} continue
      if {$word eq "foreach"} {
        lappend words {*}[command_words [lindex $part end]]
      } elseif {$word eq "switch"} {
        set at 1
        while {[string index [lindex $part $at] 0] eq "-"} {
          incr at
          if {[lindex $part $at-1] eq "--"} break
        }
        set branches [lrange $part $at+1 end]
        if {[llength $branches] == 1} {
          set branches [lindex $branches 0]
        }
        foreach {pattern body} $branches {
          if {$body ne "-"} {
            lappend words {*}[command_words $body]
          }
        }
      } elseif {$word eq "if"} {
        set at 2
        while {$at < [llength $part]} {
          lappend words {*}[command_words [lindex $part $at]]
          switch [lindex $part $at+1] {
            elseif { incr at 3 }
            else { incr at 2 }
            default { break }
          }
        }
      }
    }
    set command ""
  }
  return $words
}

set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel

# A source that reads CCLK_GRADE is written at the grade that the environment names, never at its
# default, so that the head of every such file states its grade.
set grade_note ""
if {[regexp {\mCCLK_GRADE\M} [join $source_lines \n]]} {
  if {![info exists ::env(CCLK_GRADE)]} {
    error "handoff sdc: $source_sdc reads CCLK_GRADE, which is not set"
  }
  set grade_note " at CCLK_GRADE $::env(CCLK_GRADE)"
}
foreach word [lsort -unique [command_words [join $source_lines \n]]] {
  if {$word ni $constraint_commands && $word ni $tcl_commands} {
    error "handoff sdc: $source_sdc uses $word, which is neither a constraint command nor plain Tcl"
  }
}

# RECORDER
# A command whose text has no substitution is kept as written. One built from variables or
# from the helper's words is written from the values it received, with each object list
# turned back into a query.
set records {}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::source_sdc]} {
      lappend ::records [list %1$s [dict get $frame line] [dict get $frame cmd] $args]
    }
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}

set port_bits [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
    dict lappend port_bits $base $bit
  }
}

proc sorted_names {objects} {
  lsort [lmap object $objects { get_full_name $object }]
}

proc port_query {ports} {
  set names [lmap port $ports { get_full_name $port }]
  if {[lsort $names] eq [sorted_names [all_inputs]]} { return {[all_inputs]} }
  if {[lsort $names] eq [sorted_names [all_outputs]]} { return {[all_outputs]} }
  set groups {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend groups $base $bit
    } else {
      dict set groups $name {}
    }
  }
  set patterns {}
  dict for {base bits} $groups {
    if {![llength $bits]} {
      lappend patterns $base
    } elseif {[lsort -integer $bits] eq [lsort -integer [dict get $::port_bits $base]]} {
      lappend patterns "$base\[*\]"
    } else {
      foreach bit [lsort -integer $bits] { lappend patterns "$base\[$bit\]" }
    }
  }
  return "\[get_ports [list_text $patterns]\]"
}

proc list_text {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc query {objects} {
  regexp {_p_(\w+)$} [lindex $objects 0] -> type
  switch $type {
    Port { return [port_query $objects] }
    Clock {
      if {[sorted_names $objects] eq [sorted_names [all_clocks]]} { return {[all_clocks]} }
      return "\[get_clocks [list_text [lmap clock $objects { get_name $clock }]]\]"
    }
    Pin { return "\[get_pins [list_text [lmap pin $objects { get_full_name $pin }]]\]" }
    Instance { return "\[get_cells [list_text [lmap cell $objects { get_full_name $cell }]]\]" }
    Net { return "\[get_nets [list_text [lmap net $objects { get_full_name $net }]]\]" }
    LibertyCell { return "\[get_lib_cells [list_text [lmap cell $objects { format */%s [get_name $cell] }]]\]" }
    default { error "handoff sdc: no query for objects of type $type" }
  }
}

proc literal {text} {
  if {[string first "\$" $text] >= 0 || [string first "{*}" $text] >= 0} { return 0 }
  foreach {- word} [regexp -all -inline {\[\s*(\S+)} $text] {
    if {$word ni {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks
        all_registers}} {
      return 0
    }
  }
  return 1
}

proc written_word {word} {
  if {![catch {llength $word} count] && $count > 0 && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
    return [query $word]
  }
  if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
    return $word
  }
  return [list $word]
}

# SOURCE
# The source runs as the flow runs it after the tree, so its helper resolves every budget's
# clock and reference register here.
set ::clock_tree_built 1
with_output_to_variable messages { source $source_sdc }
puts -nonewline $messages
set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $messages]
if {$unmatched} {
  error "handoff sdc: $unmatched object patterns in $source_sdc match nothing"
}
if {![llength $records]} {
  error "handoff sdc: no constraint was recorded from $source_sdc"
}

# REFERENCE REGISTERS
# Each reference register is listed with its early and late clock arrival at every corner, and
# the mean arrival of its clock's registers beside them.
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff sdc: no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  list $early $late
}

set references [dict create]
foreach record $records {
  set words [lindex $record 3]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} continue
  set pin [lindex $words $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  dict set references [get_full_name $pin] [list $clock $pin]
}

set reference_lines {}
set worst_offset 0.0
dict for {name entry} $references {
  lassign $entry clock pin
  set figures {}
  foreach corner $corners {
    lassign [arrival $pin $clock $corner] early late
    set mean [mean_clock_arrival $clock $corner]
    set worst_offset [expr {max($worst_offset, abs(($early + $late) / 2 - $mean))}]
    lappend figures [format "%s %.2f:%.2f (%.2f)" $corner $early $late $mean]
  }
  lappend reference_lines [format "#   %-6s %s" $clock $name] [format "#          %s" [join $figures "  "]]
}
puts [format "handoff sdc: %d reference registers, midway at most %.2f ps from their clock's mean" \
  [dict size $references] $worst_offset]

# WRITING
proc unit_name {quantity names} {
  set scale [sta::unit_scale $quantity]
  dict for {name value} $names {
    if {abs($scale / $value - 1) < 1e-6} { return $name }
  }
  error "handoff sdc: no SDC name for the $quantity unit $scale"
}
set time_unit [unit_name time {ps 1e-12 ns 1e-9}]
set capacitance_unit [unit_name capacitance {fF 1e-15 pF 1e-12}]

set output [open $stage_output.sdc.tmp w]
puts $output "# [file rootname [file tail $source_sdc]] mode of $top$grade_note, written from $source_sdc on [file tail $::env(STAGE_INPUT)]"
puts $output "set_units -time $time_unit -capacitance $capacitance_unit"
if {[dict size $references]} {
  puts $output ""
  puts $output "# Port budgets count from the clock's arrival at the register that -reference_pin names,"
  puts $output "# the one whose arrival, midway between early and late, is nearest its clock's mean over all"
  puts $output "# registers at [join $corners {, }]. The file holds at [join $corners {, }] alone, since another corner may pick"
  puts $output "# another register. With the block's timing model in place of its netlist, a -max budget"
  puts $output "# counts from that register's late arrival below and a -min budget from its early one, as the"
  puts $output "# block's sign-off counts them ($time_unit, early:late, the clock's mean in parentheses)."
  foreach line $reference_lines {
    puts $output $line
  }
}

# A comment paragraph that heads plain Tcl alone, such as the choice of grade, describes code that
# this file holds resolved, so it is left out.
set recorded_lines [dict create]
foreach record $records {
  lassign $record - line text
  for {set number $line} {$number < $line + [llength [split $text \n]]} {incr number} {
    dict set recorded_lines $number 1
  }
}
set dropped_lines [dict create]
set last_number [llength $source_lines]
for {set number 1} {$number <= $last_number} {incr number} {
  if {[string index [string trim [lindex $source_lines $number-1]] 0] ne "#"} continue
  set first $number
  while {$number < $last_number && [string index [string trim [lindex $source_lines $number]] 0] eq "#"} {
    incr number
  }
  set code 0
  set heads_constraint 0
  for {set below [expr {$number + 1}]} {$below <= $last_number} {incr below} {
    set source_line [string trim [lindex $source_lines $below-1]]
    if {$source_line eq "" || [string index $source_line 0] eq "#"} break
    incr code
    if {[dict exists $recorded_lines $below]} {
      set heads_constraint 1
    }
  }
  if {$code && !$heads_constraint} {
    for {set dropped $first} {$dropped <= $number} {incr dropped} {
      dict set dropped_lines $dropped 1
    }
  }
}

set next_line 1
set blank_pending 1
set written {}
set count 0
foreach record $records {
  lassign $record command line text words

  # Comments of the source between the last command written and this one
  if {$line >= $next_line} {
    for {set number $next_line} {$number < $line} {incr number} {
      set source_line [string trim [lindex $source_lines $number-1]]
      if {$source_line eq ""} {
        set blank_pending 1
      } elseif {[string index $source_line 0] eq "#" && ![dict exists $dropped_lines $number]} {
        if {$blank_pending} { puts $output "" }
        set blank_pending 0
        puts $output $source_line
      }
    }
    set next_line [expr {$line + [llength [split $text \n]]}]
  }
  if {$blank_pending} {
    puts $output ""
    set blank_pending 0
  }

  if {[literal $text]} {
    set rendered [string trim $text]
  } else {
    set rendered [join [concat [list $command] [lmap word $words { written_word $word }]]]
  }
  set last_line [lindex $source_lines [expr {$line + [llength [split $text \n]] - 2}]]
  if {[regexp {;\s*#\s*(.*)$} $last_line -> remark]} {
    append rendered " ;# $remark"
  }
  if {[dict exists $written $line $rendered]} continue
  dict set written $line $rendered 1
  puts $output $rendered
  incr count
}
close $output
file rename -force $stage_output.sdc.tmp $stage_output.sdc
puts "handoff sdc: $count commands from [llength $records] calls written to $stage_output.sdc"
