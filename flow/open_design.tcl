# TECHNOLOGY AND LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS AND WIRES
read_constraints_strictly $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the grid.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
