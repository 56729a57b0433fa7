# DESIGN
# A netlist carries no placement, so it is timed on SPEF_FILE alone. Netlists keep their
# hierarchy, because read_spef -path takes the nets that leave an instance by a port only then.
if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set design $::env(DESIGN)
foreach file $design {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
switch -- [file extension [lindex $design 0]] {
  .odb { read_db $design }
  .def { read_def $design }
  .v {
    foreach file $design {
      read_verilog $file
    }
    link_design -hier $::env(DESIGN_TOP)
  }
  default {
    puts "FAIL $design is no database, DEF or Verilog netlist"
    exit 1
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# CONSTRAINTS AND PARASITICS
# The constraints propagate the clocks once a tree is built. The check judges the tree, so the
# clocks are propagated here whatever the stage.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Each block's SPEF in SPEF_BLOCKS is read for its instance, after the top's SPEF_FILE. The
# top's file must hold the nets that reach the instance, because they join the block's port nets
# to their drivers. Without them the port nets lose their wire resistance, which took 0.5 ps
# off the lane insertion in the chip wrapper test.
set spef_blocks [expr {[info exists ::env(SPEF_BLOCKS)] ? $::env(SPEF_BLOCKS) : ""}]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF"
  foreach {instance spef} $spef_blocks {
    read_spef -path $instance $spef
    append parasitics ", $instance from [file tail $spef]"
  }
} elseif {[file extension [lindex $design 0]] eq ".v"} {
  puts "FAIL a netlist needs SPEF_FILE"
  exit 1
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
