source flow/scripts/common.tcl

set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
routing_layers

# detailed route, on the layers that routing_layers sets
set route_args [list -droute_end_iter $route_iterations -output_drc [report_file 5_2_route_drc.rpt] -verbose 1]
detailed_route {*}$route_args

# antennas
# The technology LEF of the kit carries no antenna rules, so this normally finds nothing.
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file [report_file 5_2_route_antennas.rpt]

report_design_area

save_stage 5_2_route
