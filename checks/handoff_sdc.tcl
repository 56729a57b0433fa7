# DESIGN AND CORNERS
# The corners are loaded as when the hand-off constraints were written, one a session, so that the
# helper picks the same reference registers in the block's own run.
set corners $::env(VIEW_CORNERS)
set sdc_file $::env(SDC_FILE)
set figures_file $::env(FIGURES)
set reference_file [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
set tolerance 0.5 ;# ps

set inputs [list $::env(DESIGN) $sdc_file]
foreach corner $corners {
  lappend inputs $::env(VIEW_SPEF_$corner) {*}$::env(VIEW_LIBS_$corner)
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL $input is missing"
    exit 1
  }
}
define_corners {*}$corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# CONSTRAINTS
# The block's own run reads the committed constraints with the sign-off helper after the tree.
# A hand-off file must read alone: it may source nothing and call no helper.
set faults {}
if {$reference_file ne ""} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    regsub {(^|;)\s*#.*$} $line {} code
    if {[regexp {\m(source|include|read_sdc|at_mean_arrival|mean_clock_arrival|env)\M} $code -> word]} {
      lappend faults "$sdc_file reaches outside itself with $word: [string trim $line]"
    }
  }
} else {
  set ::clock_tree_built 1
}
with_output_to_variable messages { set status [catch { read_sdc $sdc_file } error] }
puts -nonewline $messages
if {$status} {
  lappend faults "$sdc_file does not read: $error"
}
foreach {line -} [regexp -all -inline -line {^.*(not found|matches nothing|no objects).*$} $messages] {
  lappend faults "unmatched: [string trim $line]"
}
if {$reference_file ne "" && [info commands at_mean_arrival] ne ""} {
  lappend faults "the sign-off helper was loaded"
}
if {[llength $faults]} {
  foreach fault $faults { puts "FAIL $fault" }
  puts "handoff sdc [file tail $sdc_file]: FAIL, the constraints do not read alone"
  exit 1
}

# FIGURES
source [file join [file dirname [info script]] handoff_figures.tcl]
set figures [timing_figures $corners]
write_figures $figures $figures_file
set groups [llength [lsearch -all [dict keys $figures] group*]]
set ports [llength [lsearch -all [dict keys $figures] port*]]
puts "handoff sdc [file tail $sdc_file]: [llength [all_clocks]] clocks, $groups group and $ports port figures"
if {$reference_file eq ""} {
  exit 0
}

# COMPARISON
# Clocks must be equal, and every group and port figure of the block's run must be there, its
# slack within the tolerance.
set reference [read_figures $reference_file]
if {![dict size $reference]} {
  puts "FAIL $reference_file holds no figures"
  exit 1
}

set differences {}
set largest 0.0
set largest_key ""
dict for {key value} $reference {
  if {![dict exists $figures $key]} {
    lappend differences "$key: $value in the block's run, absent here"
    continue
  }
  set own [dict get $figures $key]
  if {[string match clock* $key]} {
    if {$own ne $value} { lappend differences "$key: {$value} in the block's run, {$own} here" }
    continue
  }
  set difference [expr {abs($own - $value)}]
  if {$difference > $largest} {
    set largest $difference
    set largest_key $key
  }
  if {$difference > $tolerance} {
    lappend differences [format "%s: %.3f ps in the block's run, %.3f ps here" $key $value $own]
  }
}
dict for {key value} $figures {
  if {![dict exists $reference $key]} { lappend differences "$key: absent in the block's run, $value here" }
}

foreach difference [lrange $differences 0 19] {
  puts "FAIL $difference"
}
set compared [dict size $reference]
if {[llength $differences]} {
  puts [format "handoff sdc %s: FAIL, %d of %d figures differ (largest %.3f ps, %s)" \
    [file tail $sdc_file] [llength $differences] $compared $largest $largest_key]
  exit 1
}
puts [format "handoff sdc %s: PASS, %d figures at %s within %.1f ps of the block's run (largest %.3f ps, %s)" \
  [file tail $sdc_file] $compared [join $corners {, }] $tolerance $largest $largest_key]
