# CORNERS
# The slow corner (SS, 0.63 V, 100 C) takes setup and the fast one (FF) hold. The SRAMs have a
# typical view only, which serves both.
define_corners slow fast
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $stage_input

# CONSTRAINTS AND WIRES
if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
read_constraints_strictly $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the grid.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire value is that of the thin layers, 51 ohm/um. The tree is routed on
# M5 and above, where it is 19.
set_wire_rc -clock -layer $clock_estimate_layer

set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
