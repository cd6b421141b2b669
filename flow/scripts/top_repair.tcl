source flow/scripts/common.tcl

load_stage $build/3_1_global_place.odb
routing_layers
estimate_parasitics -placement
report_worst_slack -max
report_tns

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
report_worst_slack -max
report_tns

# setup at the slow corner, with the clocks still ideal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
connect_supplies
report_worst_slack -max
report_tns

save_stage 3_3_repair
