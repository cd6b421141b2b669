source flow/scripts/common.tcl

load_stage $build/2_5_pins.odb
routing_layers

# synthesis buffers go, so that the placer's own estimates decide
remove_buffers

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
