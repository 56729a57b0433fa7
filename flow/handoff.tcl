set top $::env(DESIGN_TOP)
set view $::env(HANDOFF_VIEW)
set stage_output $::env(STAGE_OUTPUT)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Timing views take the libraries of their own corner only. With several corners loaded, every
# view gets the slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# PARASITICS
# The SPEF is OpenROAD's extraction of the final DEF, as the sign-off's is, because the router's
# own extraction put some port paths up to 7 ps away from the sign-off. A DEF carries no via
# resistance, so the kit's values (setRC.tcl, in the libraries' units) are set on the cut layers
# first. The kit gives V9 none, and no signal net reaches V9.
if {$::env(HANDOFF_STEP) eq "parasitics"} {
  read_def $::env(STAGE_INPUT)
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  set channel [open $rc_file]
  set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
  close $channel
  if {![llength $vias]} {
    error "handoff: $rc_file gives no via resistance"
  }
  set tech [ord::get_db_tech]
  foreach {- layer resistance} $vias {
    set_layer_rc -via $layer -resistance $resistance
  }
  puts "handoff: via resistance [join [lmap {- layer -} $vias {
    format "%s %.1f" $layer [[$tech findLayer $layer] getResistance]
  }] {, }] ohm"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_output.spef
  exit
}

read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
read_spef $::env(SPEF_FILE)

# TIMER SETTINGS
# The tools' make include may name a script of the router's own settings for the views.
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
  source $::env(TIMER_SETUP)
  puts "handoff: timer settings from $::env(TIMER_SETUP)"
}

# CONSTRAINTS
# Ports under a set_max_delay -ignore_clock_latency are noted as the constraints are read.
set bounded_ports {}
rename ::set_max_delay ::views_set_max_delay
proc ::set_max_delay {args} {
  if {"-ignore_clock_latency" in $args} {
    foreach option {-from -to} {
      set at [lsearch -exact $args $option]
      if {$at < 0} continue
      foreach object [lindex $args $at+1] {
        if {[string match *_p_Port $object]} {
          lappend ::bounded_ports [get_full_name $object]
        }
      }
    }
  }
  uplevel 1 [list ::views_set_max_delay {*}$args]
}
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC_FILE)
rename ::set_max_delay {}
rename ::views_set_max_delay ::set_max_delay
set bounded_ports [lsort -unique $bounded_ports]

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$view -cell_name $top $stage_output.lib

# PORTS BOUNDED WITHOUT CLOCK LATENCY
# The writer counts the block's clock insertion into every arc, taking it off a check and adding
# it to a clock-to-output delay, also where a bound with -ignore_clock_latency counts none. The
# reset inputs then read up to the insertion optimistic at the level above, and the credit
# outputs that much tight. A second model is written with the clock pins of the registers on
# these ports' paths held at zero latency, and these ports' pin groups are taken from it. The
# held pins also shorten that model's clock tree and minimum period arcs, so nothing else is.
proc register_clock_pin {pin} {
  set clock_pins [lsearch -all -inline -not -exact [lmap cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    expr {[get_property $cell_pin is_register_clock] ? [get_full_name $cell_pin] : ""}
  }] ""]
  if {[llength $clock_pins] != 1} {
    error "handoff: [get_full_name $pin] is on no register with one clock pin"
  }
  return [lindex $clock_pins 0]
}

if {![llength $bounded_ports]} {
  error "handoff: $::env(SDC_FILE) bounds no port with set_max_delay -ignore_clock_latency"
}
set held_pins {}
foreach name $bounded_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set pins [lmap end $ends { [$end path] pin }]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint]
    set pins [lmap end $ends { $end startpoint }]
  }
  if {![llength $ends]} {
    error "handoff: no path of the bounded port $name"
  }
  foreach pin $pins {
    lappend held_pins [register_clock_pin $pin]
  }
}
set held_pins [get_pins [lsort -unique $held_pins]]
set_clock_latency 0 $held_pins
write_timing_model -library_name ${top}_$view -cell_name $top $stage_output.held.lib
unset_clock_latency $held_pins

proc liberty_lines {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Header lines outside the table templates, and the templates by name
proc liberty_header {lines} {
  set header {}
  set templates [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
      return [list $header $templates]
    }
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
      dict set templates $name {}
    } elseif {$name ne ""} {
      if {[regexp {^\s*\}} $line]} {
        set name ""
      } else {
        dict lappend templates $name [string trim $line]
      }
    } else {
      lappend header $line
    }
  }
  error "handoff: the model has no cell"
}

proc pin_span {lines name} {
  set first [lsearch -exact [lmap line $lines { string trim $line }] "pin(\"$name\") \{"]
  if {$first < 0} {
    error "handoff: the model has no pin $name"
  }
  set depth 0
  for {set last $first} {$last < [llength $lines]} {incr last} {
    foreach char [split [lindex $lines $last] ""] {
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
      }
    }
    if {$depth == 0} {
      return [list $first $last]
    }
  }
  error "handoff: the pin group of $name has no end"
}

# Template names and table values aside, a pin group must keep its timing groups and tables.
proc group_outline {lines} {
  lmap line [lsearch -all -inline -not -regexp $lines {^\s*(values\()?"}] {
    regsub {^(\s*\w+)\(\w+\) \{} $line {\1() \{}
  }
}

set lines [liberty_lines $stage_output.lib]
set held_lines [liberty_lines $stage_output.held.lib]
lassign [liberty_header $lines] header templates
lassign [liberty_header $held_lines] held_header held_templates
if {$header ne $held_header} {
  error "handoff: the model at zero latency has another library header"
}
set added_templates [dict create]
foreach name $bounded_ports {
  lassign [pin_span $held_lines $name] first last
  set group {}
  foreach line [lrange $held_lines $first $last] {
    if {[regexp {^(\s*\w+)\((\w+)\) \{} $line -> head template] && [dict exists $held_templates $template]} {
      set body [dict get $held_templates $template]
      if {![dict exists $templates $template] || [dict get $templates $template] ne $body} {
        set template ${template}_held
        dict set added_templates $template $body
      }
      set line "$head\($template\) \{"
    }
    lappend group $line
  }
  lassign [pin_span $lines $name] first last
  if {[group_outline [lrange $lines $first $last]] ne [group_outline $group]} {
    error "handoff: the arcs of $name differ in kind between the two models"
  }
  set lines [lreplace $lines $first $last {*}$group]
}
set cell_line [lsearch -regexp $lines {^\s*cell\s*\(}]
set definitions {}
dict for {template body} $added_templates {
  lappend definitions "  lu_table_template($template) \{" {*}[lmap line $body { format "    %s" $line }] "  \}"
}
set lines [linsert $lines $cell_line {*}$definitions]
set channel [open $stage_output.lib.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $stage_output.lib.tmp $stage_output.lib
file delete $stage_output.held.lib
puts "handoff: [llength $bounded_ports] ports bounded without clock latency ([join $bounded_ports {, }]), arcs taken at zero\
  latency on [llength $held_pins] register clock pins, [dict size $added_templates] templates added"

# DERATED DELAY ARCS
# The model writer leaves the derates out of the clock-to-output arcs, though its setup and hold
# checks carry them, so the chip would see every output about 5% early on the late side. Each
# output's delay tables are scaled by the ratio of its derated to its plain arrival: the late
# tables by the latest path's, the early ones (those with an sdf_cond) by the earliest path's.
# The clock port is ideal here and every output is launched on a rising edge at time zero, so the
# arrival is the arc itself.
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      set times [lmap end [find_timing_paths -to $port -path_delay $side -unconstrained \
        -group_path_count 1 -endpoint_path_count 1] { sta::time_sta_ui [$end data_arrival_time] }]
      if {![llength $times]} {
        error "handoff: no $side path reaches $name"
      }
      dict set arrivals $name $side [tcl::mathfunc::$side {*}$times]
    }
  }
  return $arrivals
}

set derated [output_arrivals]
unset_timing_derate
set plain [output_arrivals]
set factors [dict create]
dict for {name sides} $derated {
  dict for {side time} $sides {
    set base [dict get $plain $name $side]
    if {$base <= 0} {
      error "handoff: $name has a $side arrival of $base without derates"
    }
    dict set factors $name $side [expr {$time / $base}]
  }
}

set channel [open $stage_output.lib]
set lines [split [read -nonewline $channel] \n]
close $channel
set checks {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
  removal_rising removal_falling min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
set pin ""
set kind ""
set early 0
set delay_table 0
set scaled_tables 0
set output [open $stage_output.lib.tmp w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set kind ""
    set early 0
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
    if {$kind ni $checks && $kind ne "rising_edge"} {
      error "handoff: $pin has a $kind arc, which the derate scaling does not handle"
    }
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early 1
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    set delay_table [expr {$kind eq "rising_edge" && $table in {cell_rise cell_fall}}]
    if {$delay_table} {
      if {![dict exists $factors $pin]} {
        error "handoff: $pin has a delay arc but no measured derate"
      }
      set factor [dict get $factors $pin [expr {$early ? "min" : "max"}]]
      incr scaled_tables
    }
  } elseif {$delay_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] { format %.2f [expr {$value * $factor}] }]
    set line $head[join $values ,]$tail
  } elseif {[regexp {^\s*\}} $line]} {
    set delay_table 0
  }
  puts $output $line
}
close $output
file rename -force $stage_output.lib.tmp $stage_output.lib
set late_factors [lmap {name sides} $factors { dict get $sides max }]
set early_factors [lmap {name sides} $factors { dict get $sides min }]
puts [format "handoff: %d delay tables derated, late %.4f to %.4f, early %.4f to %.4f" $scaled_tables \
  [tcl::mathfunc::min {*}$late_factors] [tcl::mathfunc::max {*}$late_factors] \
  [tcl::mathfunc::min {*}$early_factors] [tcl::mathfunc::max {*}$early_factors]]
