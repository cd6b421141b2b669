source flow/scripts/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
write_def $build/$stage.def

# GUI-0078 stops save_image without a display, so klayout draws the picture from the DEF
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) flow/fre_top/image.py $build/$stage.def $build/$stage.png {*}$lefs]
