source flow/scripts/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
write_def $build/$stage.def
puts "wrote $build/$stage.def"
