foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the core, without the power grid that would hide them.
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M8 Layers/M9 Misc/Instances/Names}
save_image -width 1300 {*}[concat {*}[lmap option $hidden { list -display_option [list $option false] }]] $::env(IMAGE)
