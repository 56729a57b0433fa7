source flow/config.tcl
source flow/checks.tcl
source flow/repair.tcl
set stage_input $::env(STAGE_INPUT)
source flow/open_design.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Checked ahead of the detailed placer, which stops on an overlap with a less useful message.
puts "macros: [check_macros $block $macro_orientations] placed and legal"

# PORT BUFFERS
# buffer_ports passes over the ports that case analysis holds, so those get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port $case_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
# The scan enable is held by case analysis in the functional mode, so its tree comes from a
# repair that lifts it (flow/repair.tcl).
estimate_parasitics -placement
repair_design_all_nets $slew_margin

# LEGAL PLACEMENT
detailed_placement
global_connect
optimize_mirroring

# CHECKS
check_legal_placement ${report_prefix}placement_faults.rpt
puts "macros: [check_macros $block $macro_orientations] placed and legal"
check_supplies $block $supply_nets
estimate_parasitics -placement
check_constraints ${report_prefix}check_setup.rpt

# TIMING
source flow/report_timing.tcl

write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v
