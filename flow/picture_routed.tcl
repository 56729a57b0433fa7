foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Signal and clock wiring over the cells, without the power grid and the fill.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names {Instances/Physical/Fill cell}}
save_image -width 640 {*}[concat {*}[lmap option $hidden { list -display_option [list $option false] }]] $::env(IMAGE)
