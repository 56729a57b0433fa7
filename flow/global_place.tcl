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

# The lane write-side regions only steer global placement. Legalization keeps other cells out
# of a region, which pushed the lane trees' buffers outside their own sinks, so they go here.
foreach lane {0 1} {
  odb::dbRegion_destroy [$block findRegion write_lane$lane]
}

# SCAN CHAINS
source flow/scan_stitch.tcl

write_db $stage_output.odb
write_def $stage_output.def
