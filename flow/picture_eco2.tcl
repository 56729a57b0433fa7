foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Macros, the spare groups and the nets of release 1.3's change with the cells that they join.
# Every other cell and all other wiring are dropped from this session's copy.
set block [ord::get_db_block]
set channel [open $::env(NETS)]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set kept [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $::env(DEF)"
  }
  if {[string match spare_*_net $name]} continue
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] && ![string match spare_* $name] && ![dict exists $kept $name]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getName] ni $changed} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "picture: [llength $changed] changed nets, [dict size $kept] cells on them"
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
# AREA (x0 y0 x1 y1 in um) zooms in on a change too small to see on the whole die.
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image -width 1300 {*}$area {*}[concat {*}[lmap option $hidden { list -display_option [list $option false] }]] $::env(IMAGE)
