source flow/scripts/common.tcl

# constraints of one mode as plain SDC, with the port budgets resolved on the final parasitics
set mode $::env(MODE)
set ::clock_tree_built 1
load_stage $build/6_final.odb [set sdc_$mode]
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints [set sdc_$mode]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "wrote $::env(SDC_OUT)"
