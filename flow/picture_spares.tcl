foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Macros and the spare groups of release 1.2. Every other cell, and all wiring, are dropped
# from this session's copy, so the groups stand alone on the floorplan.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {$spares == 0} {
  error "picture: no spare cells in $::env(DEF)"
}
puts "picture: $spares spare cells"
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
save_image -width 1300 {*}[concat {*}[lmap option $hidden { list -display_option [list $option false] }]] $::env(IMAGE)
