foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Macros, placed cells and the cclk trunk from its pin to the eight taps. The rest of the clock
# wiring is dropped from this session's copy, and signal wiring, fill and the power grid are
# hidden, since they would cover the floorplan.
set trunk_patterns {cclk cclk_trunk* cclk_tap_*}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[llength [lmap pattern $trunk_patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  odb::dbWire_destroy [$net getWire]
}
set hidden {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Names {Instances/Physical/Fill cell}}
save_image -width 1300 {*}[concat {*}[lmap option $hidden { list -display_option [list $option false] }]] $::env(IMAGE)
