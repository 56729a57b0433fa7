# The spliced DEF becomes the stage's database, with the release's wiring and the change's.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v
