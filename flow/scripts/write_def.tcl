source flow/scripts/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
write_def $build/$stage.def

# the cell LEFs of the picture, block abstracts included
set channel [open $build/$stage.lefs w]
puts $channel [join [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $channel
