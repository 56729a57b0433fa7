# Inputs that the RTL leaves unread show up as unconstrained endpoints once the clocks are
# propagated in two corners. They are named in the report and left out of the verdict.
proc unread_inputs {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc check_constraints_routed {block report_file} {
  with_output_to_variable findings { check_setup -verbose }
  set unread [unread_inputs $block]
  set kept {}
  set block_lines {}
  foreach line [concat [split $findings "\n"] [list ""]] {
    if {[regexp {^\s+\S} $line] && [llength $block_lines]} {
      if {[string trim $line] ni $unread} { lappend block_lines $line }
      continue
    }
    if {[llength $block_lines] > 1} { lappend kept {*}$block_lines }
    set block_lines {}
    if {[regexp {unconstrained endpoint} $line]} {
      set block_lines [list $line]
    } else {
      lappend kept $line
    }
  }
  set kept [join $kept "\n"]
  set channel [open $report_file w]
  puts $channel $findings
  puts $channel "unread inputs, not judged: $unread"
  close $channel
  if {[regexp {Warning} $kept]} {
    puts $kept
    error "constraints: check_setup found gaps, see $report_file"
  }
}

# The flops that the tile ports of a lane drive, through their port buffers.
proc capture_flops {lane} {
  global block
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match tile${lane}_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  lsort -unique $flops
}
