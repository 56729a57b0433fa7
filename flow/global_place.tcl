source flow/config.tcl
source flow/checks.tcl
set stage_input $::env(STAGE_INPUT)
source flow/open_design.tcl
set stage_output $::env(STAGE_OUTPUT)

# CHECKS
puts "macros: [check_macros $block $macro_orientations] placed and legal"

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

write_db $stage_output.odb
write_def $stage_output.def
