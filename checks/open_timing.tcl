# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "FAIL $design is missing"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# CONSTRAINTS AND PARASITICS
# The constraints propagate the clocks once a tree is built. The check judges the tree, so the
# clocks are propagated here whatever the stage.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF"
} else {
  # The estimate takes the flow's routing layers and clock wire layer, which neither a DEF nor
  # the database brings with it.
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach settings {flow/config.tcl flow/route_config.tcl} {
    if {[file exists $settings]} { source $settings }
  }
  if {[info exists route_signal_layers]} {
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  } elseif {[info exists signal_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  if {[info exists clock_estimate_layer]} {
    set_wire_rc -clock -layer $clock_estimate_layer
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

