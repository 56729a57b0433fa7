source flow/config.tcl
source flow/route_config.tcl
source flow/checks.tcl
source flow/back_end_checks.tcl
set stage_input $::env(STAGE_INPUT)
set clock_tree_built 1
source flow/open_corners.tcl
set stage_output $::env(STAGE_OUTPUT)
set report_prefix $::env(REPORT_PREFIX)

# FILL
# Every gap in the rows is filled; the taps stay where the floorplan put them.
filler_placement $filler_cells
global_connect
check_legal_placement ${report_prefix}placement_faults.rpt
check_supplies $block $supply_nets

# The extraction below drops the router's patches, so the layout is written first.
write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
check_constraints_routed $block ${report_prefix}check_setup.rpt
source flow/report_corners.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
