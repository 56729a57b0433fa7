# DESIGN
# The block is read as its Liberty model under a wrapper with the block's own port names, the
# way a chip sees it, at one corner.
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set figures_file $::env(FIGURES)

foreach input [list $::env(MODEL) $::env(WRAPPER) $sdc_file {*}$::env(LIB_FILES)] {
  if {![file readable $input]} {
    puts "FAIL $input is missing"
    exit 1
  }
}
define_corners $corner
foreach lib [concat $::env(LIB_FILES) [list $::env(MODEL)]] {
  read_liberty -corner $corner $lib
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set block [get_cells -quiet $::env(BLOCK_INSTANCE)]
if {[llength $block] != 1} {
  puts "FAIL $::env(WRAPPER_TOP) has no instance $::env(BLOCK_INSTANCE)"
  exit 1
}

# REFERENCE REGISTERS
# The model has no inner pins, so a budget that counts from a reference register counts from the
# clock's edge here, shifted by that register's arrival at this corner as the hand-off
# constraints list it: the late one for -max and the early one for -min.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set arrivals [dict create]
set table {^#[ \t]+\S+[ \t]+(\S+/\S+)\n#[ \t]+((?:[A-Z]+ [-0-9.]+:[-0-9.]+ \([-0-9.]+\)[ \t]*)+)$}
foreach {- pin figures} [regexp -all -inline -line -- $table $text] {
  foreach {name early_late mean} $figures {
    if {$name eq $corner} { dict set arrivals $pin [split $early_late :] }
  }
}
set pattern {-reference_pin \[get_pins \{([^\}]*)\}\]}
set referenced [lsort -unique [lmap {- pin} [regexp -all -inline -- $pattern $text] { set pin }]]
if {![llength $referenced]} {
  puts "FAIL $sdc_file has no budget with a reference register"
  exit 1
}
foreach pin $referenced {
  if {![dict exists $arrivals $pin]} {
    puts "FAIL $sdc_file gives no $corner arrival for the reference register $pin"
    exit 1
  }
}

# INNER UNCERTAINTY
# Clock uncertainty on inner pins (the lane clocks' duty) bears only on paths inside the block,
# which the model has no pins for, so those lines are left out here.
set inner_uncertainty {^set_clock_uncertainty [^\n]*\[get_pins [^\n]*\n}
set dropped [llength [regexp -all -inline -line -- $inner_uncertainty $text]]
set text [regsub -all -line -- $inner_uncertainty $text {}]
puts "handoff context: $dropped lines of clock uncertainty on inner pins left out for the model"

set translated [file rootname $figures_file].sdc
set channel [open $translated w]
puts -nonewline $channel [regsub -all -- $pattern $text {-reference_pin {\1}}]
close $channel

proc shifted {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list ::context_$command {*}$args]]
  }
  lassign [dict get $::arrivals [lindex $args $at+1]] early late
  set args [lreplace $args $at $at+1]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      break
    }
  }
  set delay [lindex $args $index]
  set rest [lsearch -all -inline -not -regexp [lreplace $args $index $index] {^-(max|min)$}]
  set sides [lmap side {-max -min} { expr {$side in $args ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set shift [expr {$side eq "-max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    uplevel 1 [list ::context_$command $side {*}[linsert $rest end-1 $value]]
  }
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::context_$command
  interp alias {} ::$command {} shifted $command
}

# CONSTRAINTS
# The model carries the block's derates, so the chip's own leave the block out.
with_output_to_variable messages { set status [catch { read_sdc $translated } error] }
puts -nonewline $messages
set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $messages]
if {$status || $unmatched} {
  puts "FAIL $translated does not read on the model: [expr {$status ? $error : "$unmatched unmatched patterns"}]"
  exit 1
}
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 $block
}

# FIGURES
source [file join [file dirname [info script]] handoff_figures.tcl]
set figures [timing_figures [list $corner]]
write_figures $figures $figures_file
set ports [llength [lsearch -all [dict keys $figures] port*]]
puts "handoff context $corner: [llength $referenced] reference registers shifted, $ports port figures in $figures_file"
