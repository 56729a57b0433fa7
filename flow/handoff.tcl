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

read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_output.spef
read_spef $stage_output.spef

# CONSTRAINTS
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC_FILE)

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$view -cell_name $top $stage_output.lib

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
