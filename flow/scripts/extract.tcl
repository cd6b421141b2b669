source flow/scripts/common.tcl

# parasitics of the routed database for the stages after it, which must not extract in their
# own session, or of the ECO's database for its reports
set from 5_2_route
set to 5_3_extract
if {[info exists ::env(EXTRACT_FROM)]} {
  set from $::env(EXTRACT_FROM)
  set to $from
}
set ::clock_tree_built 1
load_stage $build/$from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$to.spef
puts "wrote $build/$to.spef"
